# Continuous integration: the function checks at both levels, the partition's
# flow through global placement with its checks, equivalence of that netlist,
# and the early constraint checks of both levels. Every step runs; the target
# fails when any step fails.

CI_BUILD := $(BUILD)/ci
CI_JOBS ?= 8

CI_STEPS := \
  function-pool \
  function-part \
  place-part \
  eqcheck-part \
  early-part \
  early-pool

HELP_TARGETS += ci
.PHONY: ci $(addprefix ci-step-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_BUILD)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory ci-step-$$step > $(CI_BUILD)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; tail -25 $(CI_BUILD)/$$step.log; \
	  fi; \
	  grep -E '^SIGNOFF ' $(CI_BUILD)/$$step.log | tail -1 || true; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Function checks: the testbench on the RTL, and mutants
ci-step-function-pool:
	signoff run signoff/emt_pool.toml --only $(CI_FUNCTION_POOL) -j $(CI_JOBS) --out $(CI_BUILD)/function-pool

ci-step-function-part:
	signoff run signoff/emt_part.toml --only $(CI_FUNCTION_PART) -j $(CI_JOBS) --out $(CI_BUILD)/function-part

CI_FUNCTION_POOL ?= lock,design,bench
CI_FUNCTION_PART ?= lock,design,bench

# Partition layout through global placement, with the tool and floorplan checks
ci-step-place-part:
	$(MAKE) --no-print-directory ci-place

ci-step-eqcheck-part:
	$(MAKE) --no-print-directory eqcheck-part

# Constraints of each level against its placed or synthesized netlist
ci-step-early-part:
	$(MAKE) --no-print-directory early-part
	signoff run signoff/emt_part.toml --early $(PART_BUILD)/views/emt_part.def -j $(CI_JOBS) --out $(CI_BUILD)/early-part

ci-step-early-pool:
	$(MAKE) --no-print-directory synth-pool
	signoff run signoff/emt_pool.toml --early $(POOL_BUILD)/synth/emt_pool.v -j $(CI_JOBS) --out $(CI_BUILD)/early-pool
