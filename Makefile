# Jubail-EMT build: every result is rebuilt here from committed files.
# Tool commands live in tools/*.mk; each area adds its targets in mk/*.mk.

.DEFAULT_GOAL := help
BUILD ?= build

include $(wildcard tools/*.mk)
include $(wildcard mk/*.mk)

help:
	@echo "targets: $(sort $(HELP_TARGETS))"

.PHONY: help
