# Checks of the targets that sign-off does not measure

# Inputs: the final views of each level under CHECK_FLOW (after its ECO
# round, where one was run), or the placed databases
# with CHECK_STAGE=placed, whose netlists and parasitics are written here

CHECK_BUILD := $(BUILD)/checks
CHECK_FLOW ?= $(BUILD)/flow
CHECK_STAGE ?= final
CHECK_WORK = $(CHECK_BUILD)/$(CHECK_STAGE)

# Logs and results. A bad-input case writes into a folder of its own, so
# that the real checks' logs survive it, and shares the placed views.
CHECK_OUT ?= $(CHECK_BUILD)
CHECK_LOGS = $(CHECK_OUT)/$(CHECK_STAGE)

CHECK_PART_BASE = $(CHECK_FLOW)/emt_part/results/asap7/emt_part/base
CHECK_POOL_BASE = $(CHECK_FLOW)/emt_pool/results/asap7/emt_pool/base
CHECK_PART_CHAINS = $(CHECK_FLOW)/emt_part/reports/asap7/emt_part/base/scan_chains.tsv
CHECK_POOL_CHAINS = $(CHECK_FLOW)/emt_pool/reports/asap7/emt_pool/base/scan_chains.tsv

ifeq ($(CHECK_STAGE),final)
CHECK_PART_ODB = $(CHECK_FLOW)/emt_part/final/emt_part.odb
CHECK_POOL_ODB = $(CHECK_FLOW)/emt_pool/final/emt_pool.odb
CHECK_PART_NETLIST = $(CHECK_FLOW)/emt_part/final/emt_part.v
CHECK_POOL_NETLIST = $(CHECK_FLOW)/emt_pool/final/emt_pool.v
# Sign-off's own extraction of each corner, from its runs of the final layouts
CHECK_SIGNOFF ?= $(BUILD)/signoff
CHECK_PART_PARASITICS ?= $(CHECK_SIGNOFF)/emt_part/parasitics
CHECK_POOL_PARASITICS ?= $(CHECK_SIGNOFF)/emt_pool/parasitics
CHECK_PART_SPEF = $(CHECK_PART_PARASITICS)/SS.spef
CHECK_POOL_SPEF = $(CHECK_POOL_PARASITICS)/SS.spef
CHECK_PART_SPEF_FAST = $(CHECK_PART_PARASITICS)/FF.spef
CHECK_POOL_SPEF_FAST = $(CHECK_POOL_PARASITICS)/FF.spef
CHECK_TREE_BUILT = 1
else ifeq ($(CHECK_STAGE),placed)
CHECK_PART_ODB = $(CHECK_PART_BASE)/3_place.odb
CHECK_POOL_ODB = $(CHECK_POOL_BASE)/3_place.odb
CHECK_PART_NETLIST = $(CHECK_WORK)/views/emt_part.v
CHECK_POOL_NETLIST = $(CHECK_WORK)/views/emt_pool.v
CHECK_PART_SPEF = $(CHECK_WORK)/views/emt_part.spef
CHECK_POOL_SPEF = $(CHECK_WORK)/views/emt_pool.spef
CHECK_PART_SPEF_FAST = $(CHECK_PART_SPEF)
CHECK_POOL_SPEF_FAST = $(CHECK_POOL_SPEF)
CHECK_TREE_BUILT = 0
else
$(error CHECK_STAGE is final or placed)
endif

HELP_TARGETS += check-flat-timing check-clock-tree check-ring-select check-cells check-scan-shift \
  check-four-state check-four-state-rtl check-four-state-netlist check-shift-ir check-pool-ir check-cases
.PHONY: check-flat-timing check-clock-tree check-ring-select check-cells check-scan-shift \
  check-four-state check-four-state-rtl check-four-state-netlist check-shift-ir check-pool-ir check-cases

# Libraries. The kit's ICGx1 passes no rising edge in the timer while its SE
# or ENA is held at 1, because of a condition on its falling arc, so the
# sequential libraries are read from copies without that condition.
CHECK_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
check-libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(patsubst \
  $(ASAP7_LIB_DIR)/%,$(CHECK_BUILD)/lib/%,$(lib)),$(lib))) $(CHECK_MACRO_LIBS)
CHECK_SLOW_LIBS = $(call check-libs,$(SS_LIBS))
CHECK_FAST_LIBS = $(call check-libs,$(subst _SS_,_FF_,$(SS_LIBS)))

$(CHECK_BUILD)/lib/%.lib: $(ASAP7_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	@test $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $<) -gt 0

# Netlists and estimated parasitics of the placed levels
$(CHECK_WORK)/views.stamp: FORCE
	$(call content-stamp,$(CHECK_PART_ODB) $(CHECK_POOL_ODB) scripts/checks/placed_views.tcl,$(CHECK_FLOW))

$(CHECK_WORK)/views/emt_part.v $(CHECK_WORK)/views/emt_part.spef &: $(CHECK_WORK)/views.stamp
	@mkdir -p $(@D)
	$(call run-layout-script,scripts/checks/placed_views.tcl,$(CHECK_WORK)/views/emt_part.log,\
	  CHECK_LIBS='$(SS_LIBS) $(CHECK_MACRO_LIBS)' CHECK_ODB=$(CHECK_PART_ODB) \
	  CHECK_NETLIST=$(CHECK_WORK)/views/emt_part.v CHECK_SPEF=$(CHECK_WORK)/views/emt_part.spef)

$(CHECK_WORK)/views/emt_pool.v $(CHECK_WORK)/views/emt_pool.spef &: $(CHECK_WORK)/views.stamp
	@mkdir -p $(@D)
	$(call run-layout-script,scripts/checks/placed_views.tcl,$(CHECK_WORK)/views/emt_pool.log,\
	  CHECK_LIBS='$(SS_LIBS) $(CHECK_MACRO_LIBS) $(CHECK_FLOW)/emt_part/abstract/emt_part_slow.lib' \
	  CHECK_ODB=$(CHECK_POOL_ODB) CHECK_NETLIST=$(CHECK_WORK)/views/emt_pool.v \
	  CHECK_SPEF=$(CHECK_WORK)/views/emt_pool.spef)

CHECK_FLAT_INPUTS = $(CHECK_PART_NETLIST) $(CHECK_POOL_NETLIST) $(CHECK_PART_SPEF) $(CHECK_POOL_SPEF) \
  $(CHECK_PART_SPEF_FAST) $(CHECK_POOL_SPEF_FAST) \
  $(CHECK_SLOW_LIBS) $(CHECK_FAST_LIBS)
CHECK_FLAT_ENV = CHECK_PART_NETLIST=$(CHECK_PART_NETLIST) CHECK_POOL_NETLIST=$(CHECK_POOL_NETLIST) \
  CHECK_PART_SPEF=$(CHECK_PART_SPEF) CHECK_POOL_SPEF=$(CHECK_POOL_SPEF) \
  CHECK_CLOCK_TREE_BUILT=$(CHECK_TREE_BUILT) CHECK_PART_DERATES=constraints/emt_part/derates.tcl \
  CHECK_EXTRA_SDC='$(CHECK_EXTRA_SDC)' CHECK_SOURCE_REGISTERS='$(CHECK_SOURCE_REGISTERS)'

# The clock controller's registers on the unpadded roots at the clock pins
CHECK_SOURCE_REGISTERS = u_clock_ctrl.scan_request_q* u_clock_ctrl.running_q* u_clock_ctrl.count_q* \
  u_clock_ctrl.phase_q* u_clock_ctrl.tail_q* u_clock_ctrl.scan_enable_q* u_clock_ctrl.shift_select_q* \
  u_clock_ctrl.ring_sequence_q*

# A case adds constraints after the mode's own (CHECK_EXTRA_SDC) and must fail
CHECK_MODES = func shift capture
CHECK_EXTRA_SDC ?=

# Libraries and extraction of the corner in the shell variable corner
CHECK_CORNER_INPUTS = \
  if [ $$corner = slow ]; then libs='$(CHECK_SLOW_LIBS)'; part_spef=$(CHECK_PART_SPEF); pool_spef=$(CHECK_POOL_SPEF); \
  else libs='$(CHECK_FAST_LIBS)'; part_spef=$(CHECK_PART_SPEF_FAST); pool_spef=$(CHECK_POOL_SPEF_FAST); fi

# 1. Flat timing in every mode at both corners
check-flat-timing: $(CHECK_FLAT_INPUTS)
	@mkdir -p $(CHECK_LOGS)
	@failed=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in slow fast; do \
	    $(CHECK_CORNER_INPUTS); \
	    log=$(CHECK_LOGS)/flat_$${mode}_$$corner.log; \
	    $(call run-layout-script,scripts/checks/flat_timing.tcl,$$log,\
	      $(CHECK_FLAT_ENV) CHECK_PART_SPEF=$$part_spef CHECK_POOL_SPEF=$$pool_spef CHECK_LIBS="$$libs" \
	      CHECK_SDC=constraints/emt_pool/$$mode.sdc CHECK_MODE=$$mode CHECK_CORNER=$$corner) > /dev/null || failed=1; \
	    grep -q "^FLAT $$mode $$corner " $$log || { echo "no result in $$log"; failed=1; }; \
	  done; \
	done; \
	grep -h '^FLAT ' $(CHECK_LOGS)/flat_*.log; \
	grep -h '^FLAT .*FAIL' $(CHECK_LOGS)/flat_*.log > /dev/null && failed=1; \
	if [ $$failed -ne 0 ]; then echo "check-flat-timing: FAIL"; exit 1; fi; \
	echo "check-flat-timing: PASS"

# 2. Clock insertion delay and skew in every mode at both corners
check-clock-tree: $(CHECK_FLAT_INPUTS)
	@mkdir -p $(CHECK_LOGS)
	@failed=0; logs=; \
	for mode in $(CHECK_MODES); do \
	  for corner in slow fast; do \
	    $(CHECK_CORNER_INPUTS); \
	    log=$(CHECK_LOGS)/tree_$${mode}_$$corner.log; logs="$$logs $$log"; \
	    $(call run-layout-script,scripts/checks/clock_tree.tcl,$$log,\
	      $(CHECK_FLAT_ENV) CHECK_PART_SPEF=$$part_spef CHECK_POOL_SPEF=$$pool_spef CHECK_LIBS="$$libs" \
	      CHECK_SDC=constraints/emt_pool/$$mode.sdc CHECK_MODE=$$mode CHECK_CORNER=$$corner) > /dev/null || failed=1; \
	    grep -q "^TREE $$mode $$corner clk " $$log || { echo "no result in $$log"; failed=1; }; \
	  done; \
	done; \
	grep -h '^TREE ' $$logs; \
	grep -h '^TREE .* FAIL ' $$logs > /dev/null && failed=1; \
	if [ $$failed -ne 0 ]; then echo "check-clock-tree: FAIL"; exit 1; fi; \
	echo "check-clock-tree: PASS"

# 2a. Flight of the shift select to the ring mux and the ring gate, which
# case analysis hides in every mode, against the tester's ring_clk rule
CHECK_RING_EDGE ?= 6
CHECK_RING_MARGIN ?= 909

check-ring-select: $(CHECK_FLAT_INPUTS)
	@mkdir -p $(CHECK_LOGS)
	@failed=0; logs=; mode=capture; \
	for corner in slow fast; do \
	  $(CHECK_CORNER_INPUTS); \
	  log=$(CHECK_LOGS)/ring_select_$$corner.log; logs="$$logs $$log"; \
	  $(call run-layout-script,scripts/checks/ring_select.tcl,$$log,\
	    $(CHECK_FLAT_ENV) CHECK_PART_SPEF=$$part_spef CHECK_POOL_SPEF=$$pool_spef CHECK_LIBS="$$libs" \
	    CHECK_SDC=constraints/emt_pool/$$mode.sdc CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECK_RING_EDGE=$(CHECK_RING_EDGE) CHECK_RING_MARGIN=$(CHECK_RING_MARGIN)) > /dev/null || failed=1; \
	  grep -q "^RING $$mode $$corner flight " $$log || { echo "no result in $$log"; failed=1; }; \
	done; \
	grep -h '^RING ' $$logs; \
	grep -h '^SELECT .* \(clock\|flight\) ' $$logs; \
	grep -h '^\(RING\|SELECT\) .* FAIL$$' $$logs > /dev/null && failed=1; \
	if [ $$failed -ne 0 ]; then echo "check-ring-select: FAIL"; exit 1; fi; \
	echo "check-ring-select: PASS"

# 3. Cell mix of each level; a case edits the database first (CHECK_EDIT)
CHECK_EDIT ?=

check-cells: $(CHECK_PART_ODB) $(CHECK_POOL_ODB)
	@mkdir -p $(CHECK_LOGS)
	@failed=0; \
	$(call run-layout-script,scripts/checks/cells.tcl,$(CHECK_LOGS)/cells_part.log,\
	  CHECK_ODB=$(CHECK_PART_ODB) CHECK_EDIT='$(CHECK_EDIT)') > /dev/null || failed=1; \
	$(call run-layout-script,scripts/checks/cells.tcl,$(CHECK_LOGS)/cells_pool.log,\
	  CHECK_ODB=$(CHECK_POOL_ODB) CHECK_PART_LOG=$(CHECK_LOGS)/cells_part.log) > /dev/null || failed=1; \
	grep -h '^CELLS \|^SPLIT \|^POOL ' $(CHECK_LOGS)/cells_part.log $(CHECK_LOGS)/cells_pool.log; \
	grep -q '^POOL ' $(CHECK_LOGS)/cells_pool.log || failed=1; \
	if [ $$failed -ne 0 ]; then echo "check-cells: FAIL"; exit 1; fi; \
	echo "check-cells: PASS"

# 4. Scan shift of the netlists through every chain. A case edits the
# partition's database (CHECK_SCAN_EDIT), whose netlist is then rewritten.
CHECK_SCAN_ROUNDS = 348
# scan_en falls inside the last round, at the earliest sample that
# doc/clocking.rst allows
CHECK_SCAN_LATE ?= -5
CHECK_SCAN_EDIT ?=
CHECK_SCAN_WORK = $(CHECK_LOGS)/scan$(if $(CHECK_SCAN_EDIT),_$(basename $(notdir $(CHECK_SCAN_EDIT))))$(if \
  $(filter-out -5,$(CHECK_SCAN_LATE)),_late$(CHECK_SCAN_LATE))
CHECK_SCAN_PART = $(if $(CHECK_SCAN_EDIT),$(CHECK_SCAN_WORK)/emt_part.v,$(CHECK_PART_NETLIST))
CHECK_CELL_MODELS = $(CHECK_BUILD)/cells.v
CHECK_KIT_MODELS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_2*.v))

$(CHECK_CELL_MODELS): scripts/checks/cell_models.py $(CHECK_KIT_MODELS)
	@mkdir -p $(@D)
	python3 scripts/checks/cell_models.py $@ $(CHECK_KIT_MODELS)

$(CHECK_SCAN_WORK)/emt_part.v: $(CHECK_PART_ODB) $(CHECK_SCAN_EDIT)
	@mkdir -p $(@D)
	$(call run-layout-script,scripts/checks/placed_views.tcl,$(CHECK_SCAN_WORK)/views.log,\
	  CHECK_LIBS='$(SS_LIBS) $(CHECK_MACRO_LIBS)' CHECK_ODB=$(CHECK_PART_ODB) CHECK_EDIT=$(CHECK_SCAN_EDIT) \
	  CHECK_NETLIST=$@ CHECK_SPEF=$(CHECK_SCAN_WORK)/emt_part.spef)

check-scan-shift: $(CHECK_CELL_MODELS) $(CHECK_SCAN_PART) $(CHECK_POOL_NETLIST) $(CHECK_PART_CHAINS) $(CHECK_POOL_CHAINS)
	@mkdir -p $(CHECK_SCAN_WORK)
	python3 scripts/checks/scan_shift.py pattern $(CHECK_SCAN_WORK)/pattern.txt $(CHECK_SCAN_ROUNDS)
	printf '%s\n' $(CHECK_CELL_MODELS) sim/fakeram_256x128.v sim/fakeregfile_64x64.v \
	  $(CHECK_SCAN_PART) $(CHECK_POOL_NETLIST) scripts/checks/scan_shift_tb.sv > $(CHECK_SCAN_WORK)/files.f
	$(call run-simulation,$(CHECK_SCAN_WORK)/files.f,checks_scan_tb,1,$(CHECK_SCAN_WORK)/sim.log,\
	  +rounds=$(CHECK_SCAN_ROUNDS) +pattern=$(CHECK_SCAN_WORK)/pattern.txt +late=$(CHECK_SCAN_LATE))
	python3 scripts/checks/scan_shift.py judge $(CHECK_SCAN_WORK)/sim.log $(CHECK_SCAN_WORK)/pattern.txt \
	  $(CHECK_PART_CHAINS) $(CHECK_POOL_CHAINS) > $(CHECK_SCAN_WORK)/judge.log; \
	  status=$$?; grep -v -e '^CHAIN .* pass$$' -e '^scan shift:' $(CHECK_SCAN_WORK)/judge.log | head -40; \
	  grep '^scan shift:' $(CHECK_SCAN_WORK)/judge.log; exit $$status

# 5. Four-state runs of the pool from an unknown start, on the RTL and on
# the netlists of both levels, with the same bench. A case patches a copy of
# the RTL (CHECK_RTL_PATCH), or writes an edited copy of the pool netlist
# with a script that takes the netlist and the copy (CHECK_NETLIST_EDIT).
CHECK_RTL_PATCH ?=
CHECK_NETLIST_EDIT ?=
CHECK_FOUR_WORK = $(CHECK_OUT)/four_state$(foreach case,$(CHECK_RTL_PATCH) $(CHECK_NETLIST_EDIT),_$(basename $(notdir $(case))))
CHECK_FOUR_POOL = $(if $(CHECK_NETLIST_EDIT),$(CHECK_FOUR_WORK)/emt_pool.v,$(CHECK_POOL_NETLIST))
CHECK_FOUR_VIEWS = $(if $(filter placed,$(CHECK_STAGE)),$(CHECK_PART_NETLIST) $(CHECK_POOL_NETLIST))

# One run, $(1) rtl or netlist, from the file list $(1).f into $(1).log. It
# fails without the bench's own PASS line and a clean exit.
define four-state-run
rm -f $(CHECK_FOUR_WORK)/$(1).log; \
( $(call run-simulation,$(CHECK_FOUR_WORK)/$(1).f,checks_four_state_tb,1,$(CHECK_FOUR_WORK)/$(1).log,+run=$(1)) ) \
  > /dev/null; status=$$?; \
grep '^FOUR-STATE $(1) ' $(CHECK_FOUR_WORK)/$(1).log; \
if [ $$status -eq 0 ] && grep -q '^FOUR-STATE $(1) PASS$$' $(CHECK_FOUR_WORK)/$(1).log; then :; \
elif grep -q '^FOUR-STATE $(1) FAIL$$' $(CHECK_FOUR_WORK)/$(1).log; then \
  echo "FOUR-STATE $(1) log $(CHECK_FOUR_WORK)/$(1).log"; false; \
else echo "FOUR-STATE $(1) FAIL (simulator exit status $$status, $(CHECK_FOUR_WORK)/$(1).log)"; false; fi
endef

define four-state-rtl
( rm -rf $(CHECK_FOUR_WORK)/rtl && cp -r $(RTL_DIR) $(CHECK_FOUR_WORK)/rtl \
  $(if $(CHECK_RTL_PATCH),&& patch -d $(CHECK_FOUR_WORK) -p1 < $(CHECK_RTL_PATCH)) \
  || { echo "FOUR-STATE rtl FAIL (no copy of the RTL)"; exit 1; }; \
{ echo $(CHECK_CELL_MODELS); \
  python3 -c 'import json; print("\n".join(json.load(open("designs/emt_pool.json"))["files"]))' \
    | sed 's#^rtl/#$(CHECK_FOUR_WORK)/rtl/#'; \
  echo sim/fakeram_256x128.v; echo sim/fakeregfile_64x64.v; \
  echo scripts/checks/four_state_tb.sv; } > $(CHECK_FOUR_WORK)/rtl.f; \
$(call four-state-run,rtl) )
endef

define four-state-netlist
( for netlist in $(CHECK_PART_NETLIST) $(CHECK_POOL_NETLIST); do \
  test -f $$netlist || { echo "FOUR-STATE netlist FAIL (no netlist $$netlist)"; exit 1; }; \
done; \
$(if $(CHECK_NETLIST_EDIT),python3 $(CHECK_NETLIST_EDIT) $(CHECK_POOL_NETLIST) $(CHECK_FOUR_POOL) \
  || { echo "FOUR-STATE netlist FAIL (no edited netlist)"; exit 1; };) \
printf '%s\n' $(CHECK_CELL_MODELS) sim/fakeram_256x128.v sim/fakeregfile_64x64.v \
  $(CHECK_PART_NETLIST) $(CHECK_FOUR_POOL) scripts/checks/four_state_tb.sv > $(CHECK_FOUR_WORK)/netlist.f; \
$(call four-state-run,netlist) )
endef

check-four-state: $(CHECK_CELL_MODELS) $(CHECK_FOUR_VIEWS)
	@mkdir -p $(CHECK_FOUR_WORK)
	@failed=0; \
	$(four-state-rtl) || failed=1; \
	$(four-state-netlist) || failed=1; \
	test $$failed -eq 0

check-four-state-rtl: $(CHECK_CELL_MODELS)
	@mkdir -p $(CHECK_FOUR_WORK)
	@$(four-state-rtl)

check-four-state-netlist: $(CHECK_CELL_MODELS) $(CHECK_FOUR_VIEWS)
	@mkdir -p $(CHECK_FOUR_WORK)
	@$(four-state-netlist)

# 6. Static IR drop in shift, by sign-off's power and ir checks on a variant
# of each level's configuration with a shift workload
CHECK_IR_LEVELS = emt_part emt_pool
CHECK_IR_ARGS ?=

check-shift-ir:
	@failed=0; \
	for level in $(CHECK_IR_LEVELS); do \
	  signoff run signoff/$$level-shift-ir.toml --only power,ir -j 4 $(CHECK_IR_ARGS) \
	    --out $(CHECK_BUILD)/shift-ir-$$level > $(CHECK_BUILD)/shift-ir-$$level.log 2>&1 || failed=1; \
	  tail -3 $(CHECK_BUILD)/shift-ir-$$level.log; \
	  grep -q '^SIGNOFF PARTIAL' $(CHECK_BUILD)/shift-ir-$$level.log || failed=1; \
	done; \
	test $$failed -eq 0

# 7. Static IR drop of the pool with each partition's current spread over
# its supply pins. Sign-off's ir check puts a partition's whole current at
# one point of its M6 pins, and its worst drop lies there, inside the
# partition's pin shapes (signoff/pending); this own solve stands in. It
# takes the pool's grid off the final database, builds it again from
# CHECK_POOL_IR_PDN and solves each net at the power of the pool's sign-off
# run, with 1.5 mW for each register file and each partition's own 53.47 mW.
CHECK_POOL_IR_PDN ?= flow/emt_pool/pdn.tcl
CHECK_POOL_POWER ?= $(BUILD)/signoff/emt_pool/power/instances.tsv
CHECK_POOL_MACRO_MW = fakeregfile_64x64 1.5 emt_part 53.47
CHECK_POOL_IR_LIMIT = 1.8

check-pool-ir: $(CHECK_POOL_ODB)
	@mkdir -p $(CHECK_OUT)/pool-ir
	@test -f $(CHECK_POOL_POWER) || { echo "POOL-IR no power report $(CHECK_POOL_POWER) FAIL"; exit 1; }
	@failed=0; \
	for net in VDD VSS; do \
	  log=$(CHECK_OUT)/pool-ir/$$net.log; \
	  $(call run-layout-script,scripts/ir_trial.tcl,$$log,TRIAL_ODB=$(CHECK_POOL_ODB) TRIAL_PDN=$(CHECK_POOL_IR_PDN) \
	    TRIAL_POWER=$(CHECK_POOL_POWER) TRIAL_MACRO='$(CHECK_POOL_MACRO_MW)' TRIAL_NET=$$net \
	    TRIAL_OUT=$(CHECK_OUT)/pool-ir/trial) > /dev/null; \
	  drop=$$(sed -n 's/^Percentage drop *: *\([0-9.]*\) %$$/\1/p' $$log); \
	  if [ -z "$$drop" ]; then echo "POOL-IR $$net no result ($$log) FAIL"; failed=1; \
	  elif awk "BEGIN{exit !($$drop <= $(CHECK_POOL_IR_LIMIT))}"; then echo "POOL-IR $$net $$drop% (at most $(CHECK_POOL_IR_LIMIT)%) PASS"; \
	  else echo "POOL-IR $$net $$drop% (at most $(CHECK_POOL_IR_LIMIT)%) FAIL"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# Each check must fail on its bad input
CHECK_CASES = \
  check-pool-ir:CHECK_POOL_IR_PDN=tests/cases/checks_pool_ir_sparse_grid.tcl \
  check-pool-ir:CHECK_POOL_POWER=tests/cases/checks_pool_ir_short_power.tsv \
  check-flat-timing:CHECK_EXTRA_SDC=tests/cases/checks_flat_timing_uncertainty.sdc \
  check-clock-tree:CHECK_EXTRA_SDC=tests/cases/checks_clock_tree_latency.sdc \
  check-ring-select:CHECK_RING_EDGE=4 \
  check-cells:CHECK_EDIT=tests/cases/checks_cells_lost_macro.tcl \
  check-scan-shift:CHECK_SCAN_EDIT=tests/cases/checks_scan_broken_chain.tcl \
  check-scan-shift:CHECK_SCAN_LATE=-6 \
  check-four-state-rtl:CHECK_RTL_PATCH=tests/cases/checks_four_state_no_reset.patch \
  check-four-state-netlist:CHECK_NETLIST_EDIT=tests/cases/checks_four_state_ring_up_high.py

check-cases:
	@failed=0; number=0; \
	for case in $(CHECK_CASES); do \
	  target=$${case%%:*}; setting=$${case#*:}; number=$$((number + 1)); \
	  out=$(CHECK_BUILD)/cases/case$${number}_$${target#check-}; log=$$out/case.log; \
	  rm -rf $$out && mkdir -p $$out; \
	  if $(MAKE) --no-print-directory $$target $$setting CHECK_OUT=$$out > $$log 2>&1; then \
	    echo "$$setting: not caught by $$target"; failed=1; \
	  elif grep -Eq '^(FLAT|TREE|RING|SELECT|CELLS|POOL|FAIL|FOUR-STATE|scan shift:).*FAIL' $$log; then \
	    echo "$$setting: caught by $$target"; \
	    grep -E -m3 '^(FLAT|TREE|RING|SELECT|CELLS|POOL|FAIL|FOUR-STATE|scan shift:).*FAIL' $$log | cut -c1-160; \
	  else \
	    echo "$$setting: $$target failed without a verdict"; tail -5 $$log; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# Trunk wire figures of the specification: extraction of each wire option on
# the kit's rules, the repeated-wire formula, and buffer chains in the timer
TRUNK_RC_WORK := $(BUILD)/trunk_rc
trunk-rc:
	@mkdir -p $(TRUNK_RC_WORK)
	cd $(TRUNK_RC_WORK) && export TRUNK_RC_WORK=$(abspath $(TRUNK_RC_WORK)) FLOW_HOME=$(FLOW_HOME) && \
	  python3 $(abspath scripts/trunk_rc/wire_rc.py) > wire_rc.txt && \
	  python3 $(abspath scripts/trunk_rc/repeater_formula.py) M7_1w1s_rcx M7_1w2s_rcx M6_1w2s_rcx M7_setrc > formula.txt && \
	  python3 $(abspath scripts/trunk_rc/chain_sta.py) > chains.txt && \
	  python3 $(abspath scripts/trunk_rc/chain_sta.py) --wires M7_1w1s_rcx M7_1w2s_rcx M6_1w2s_rcx \
	    --spacings 80 90 100 110 120 130 140 150 --via-ohm 83.4 > chains_via.txt
	@echo "trunk-rc: results in $(TRUNK_RC_WORK)"
HELP_TARGETS += trunk-rc
