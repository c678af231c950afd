# Continuous integration: the function checks at both levels (testbench,
# coverage and mutants), the partition's flow through global placement with
# its checks, equivalence of that netlist, and the early constraint checks of
# both levels. The function checks and the layout steps run side by side in
# two lanes; every step runs, and the target fails when any step fails.

CI_BUILD := $(BUILD)/ci
CI_JOBS ?= 10

CI_FUNCTION_STEPS := function-pool function-part
CI_LAYOUT_STEPS := place-part equiv-part early-part early-pool
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

HELP_TARGETS += ci
.PHONY: ci ci-lane $(addprefix ci-step-,$(CI_FUNCTION_STEPS) $(CI_LAYOUT_STEPS))

# One lane: its steps in order, a line per step in LANE.result
ci-lane:
	@: > $(CI_BUILD)/$(LANE).result
	@for step in $(STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-step-$$step > $(CI_BUILD)/$$step.log 2>&1; then \
	    verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $$step $$(( $$(date +%s) - start )) s" >> $(CI_BUILD)/$(LANE).result; \
	done

ci:
	@rm -rf $(CI_BUILD) && mkdir -p $(CI_BUILD)
	@$(MAKE) --no-print-directory ci-lane LANE=function STEPS='$(CI_FUNCTION_STEPS)' & \
	  $(MAKE) --no-print-directory ci-lane LANE=layout STEPS='$(CI_LAYOUT_STEPS)' & \
	  wait
	@passed=0; failed=0; \
	for step in $(CI_FUNCTION_STEPS) $(CI_LAYOUT_STEPS); do \
	  line=$$(grep -h " $$step " $(CI_BUILD)/*.result); \
	  echo "$${line:-FAIL $$step (no result)}"; \
	  case "$$line" in \
	    PASS*) passed=$$((passed + 1));; \
	    *) failed=$$((failed + 1)); tail -30 $(CI_BUILD)/$$step.log;; \
	  esac; \
	  grep -E '^SIGNOFF ' $(CI_BUILD)/$$step.log | tail -1 || true; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Function checks: the testbench on the RTL, coverage and mutants
ci-step-function-pool:
	signoff run signoff/emt_pool.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_JOBS) --out $(CI_BUILD)/function-pool

ci-step-function-part:
	signoff run signoff/emt_part.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_JOBS) --out $(CI_BUILD)/function-part

# Partition layout through global placement, with the tool and floorplan checks
ci-step-place-part:
	$(MAKE) --no-print-directory ci-place NUM_CORES=4

ci-step-equiv-part:
	$(MAKE) --no-print-directory equiv-part NUM_CORES=4

# Constraints of each level against its placed or synthesized netlist
ci-step-early-part:
	$(MAKE) --no-print-directory early-part NUM_CORES=4
	signoff run signoff/emt_part.toml --early $(PART_BUILD)/views/emt_part.def -j 4 --out $(CI_BUILD)/early-part

# The pool's early run reads the placed partition's views, so CI routes no level
ci-step-early-pool:
	$(MAKE) --no-print-directory synth-pool NUM_CORES=4 PART_ABSTRACT_STAGE=place
	signoff run signoff/emt_pool.toml --early $(POOL_BUILD)/synth/emt_pool.v -j 4 --out $(CI_BUILD)/early-pool
