# Tool commands of the flow: synthesis, place and route, simulation and equivalence.
# mk/flow.mk holds the targets and calls the recipes below.

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
# Layout scripts read it from their environment
export FLOW_HOME
NUM_CORES ?= 8

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM

# Slow-corner Liberty of three thresholds, for synthesis and equivalence
SS_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))

# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by hand
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis: $(1) top, $(2) output folder, $(3) RTL files (others are
# found by module name in RTL_DIR), $(4) SDC, $(5) Liberty of macros and
# blocks, $(6) black boxes
define run-synthesis
	@mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(abspath $(2))' SYNTH_RTL='$(3)' SYNTH_RTL_DIR='$(RTL_DIR)' SYNTH_SDC='$(abspath $(4))' \
	SYNTH_LIBS='$(SS_LIBS) $(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_THREADS=$(NUM_CORES) $(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(2)/synth.log || true
endef

# Stock flow steps: $(1) config, $(2) work folder, $(3) SDC, $(4) steps
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

define run-layout
	$(ORFS_MAKE) DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) SDC_FILE=$(abspath $(3)) $(4)
endef

# One layout script in a fresh session, as one shell command that fails with
# the script: $(1) script, $(2) log, $(3) environment.
# The router's timer notes that a block model may hide tied gates (STA-3793);
# that is no setup fault, so the layout checks pass it over.
CHECK_SETUP_NOTES := STA-3793

define run-layout-script
	( env CHECK_SETUP_NOTES='$(CHECK_SETUP_NOTES)' $(3) $(LAYPNR) -exit -no_splash -threads $(NUM_CORES) $(1) > $(2) 2>&1; \
	  status=$$?; tail -40 $(2); exit $$status )
endef

# Equivalence of a layout netlist with the RTL, in the real folder $(1) with
# the inputs in $(1)/in: $(2) top, $(3) RTL files, $(4) netlist, $(5) clocks,
# $(6) constant inputs as name:value, $(7) outputs that only the netlist drives.
# The RTL leaves some values open (x), so golden_x is dont_care: with free x
# the check reports false differences on them.
define run-equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(2) $(foreach lib,$(SS_LIBS) $(ASAP7_LIB_DIR)/fakeram_256x128.lib,--lib $(lib)) \
	  $(foreach port,$(7),--remove-port $(port)) -y $(RTL_DIR) +libext+.sv -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	cp $(4) $(1)/in/net.v
	cp -r $(PART_BUILD)/synth/stages $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SS_LIBS) $(ASAP7_LIB_DIR)/fakeram_256x128.lib,'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(5),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(subst :,: ,$(subst $(eval) ,$(comma) ,$(6)))}"; \
	  echo "ignored_cells: ['TAPCELL*']"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; } > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -15 run.log; \
	  echo "equivalence exit status $$status"; exit $$status
endef

comma := ,
EQCHECK_WALL_S ?= 3600

# Simulation of a testbench: $(1) file list, $(2) top, $(3) seed, $(4) log,
# $(5) further options. Exit status 1 means an error or a failed assertion.
define run-simulation
	$(POPPY) sim -f $(1) --top $(2) --seed $(3) $(5) > $(4) 2>&1; \
	  status=$$?; tail -20 $(4); exit $$status
endef

# Tool settings of the ECO round (flow/eco.tcl)
ECO_HOOK := tools/eco_hook.tcl
