# Sign-off of both levels, outside CI: each level to GDS with its ECO round,
# sign-off's whole run on each, the project's own checks and the hand-off
# views. Every step runs, and the summary lists those that failed.

SIGNOFF_BUILD := $(BUILD)/signoff
SIGNOFF_PART_JOBS ?= 8
SIGNOFF_POOL_JOBS ?= 4
SIGNOFF_RECORD ?= --record
SIGNOFF_CHECKS := ci-place check-pool check-flat-timing check-clock-tree check-ring-select check-cells check-scan-shift \
  check-four-state check-shift-ir check-pool-ir check-cases

HELP_TARGETS += signoff signoff-part signoff-pool
.PHONY: signoff signoff-part signoff-pool

# ECO rounds. Each repairs against sign-off's own extraction of the routed
# level, so its parasitics are taken first, in a folder of their own.
$(PART_ECO_STAMP): $(PART_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(PART_FINAL)/emt_part.gds
	signoff run signoff/emt_part.toml --only parasitics -j $(SIGNOFF_PART_JOBS) \
	  --out $(PART_BUILD)/eco-parasitics > $(PART_BUILD)/eco-parasitics.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/eco-parasitics.log; exit 1; }
	$(MAKE) --no-print-directory eco-part ECO_SIGNOFF=$(PART_BUILD)/eco-parasitics
	touch $@

$(POOL_ECO_STAMP): $(POOL_RESULTS)/6_final.gds $(PART_ECO_STAMP)
	$(MAKE) --no-print-directory $(POOL_FINAL)/emt_pool.gds
	signoff run signoff/emt_pool.toml --only parasitics -j $(SIGNOFF_POOL_JOBS) \
	  --out $(POOL_BUILD)/eco-parasitics > $(POOL_BUILD)/eco-parasitics.log 2>&1 \
	  || { tail -20 $(POOL_BUILD)/eco-parasitics.log; exit 1; }
	$(MAKE) --no-print-directory eco-pool ECO_SIGNOFF=$(POOL_BUILD)/eco-parasitics
	touch $@

# Whole runs, one at a time, each recorded in runs/signoff.csv
signoff-part: $(PART_ECO_STAMP)
	signoff run signoff/emt_part.toml -j $(SIGNOFF_PART_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_BUILD)/emt_part

signoff-pool: $(POOL_ECO_STAMP)
	signoff run signoff/emt_pool.toml -j $(SIGNOFF_POOL_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_BUILD)/emt_pool

SIGNOFF_STEPS := signoff-part signoff-pool $(SIGNOFF_CHECKS) handoff picture-routed

signoff:
	@mkdir -p $(SIGNOFF_BUILD)
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  log=$(SIGNOFF_BUILD)/$$step.log; \
	  if $(MAKE) --no-print-directory $$step > $$log 2>&1; then \
	    echo "$$step: pass"; \
	  else \
	    echo "$$step: FAIL ($$log)"; tail -5 $$log; failed="$$failed $$step"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: PASS"
