# Implementation flow through placement, for the partition and the pool

FLOW_BUILD := $(BUILD)/flow
PART_BUILD := $(FLOW_BUILD)/emt_part
POOL_BUILD := $(FLOW_BUILD)/emt_pool
PART_RESULTS := $(PART_BUILD)/results/asap7/emt_part/base
PART_REPORTS := $(PART_BUILD)/reports/asap7/emt_part/base
POOL_RESULTS := $(POOL_BUILD)/results/asap7/emt_pool/base

# Each level names its package and top; synthesis finds the other modules
# in rtl/ by name. Every RTL file counts for a stage's content stamp.
RTL_DIR := rtl
RTL_ALL := $(sort $(wildcard $(RTL_DIR)/*.sv))
PART_RTL ?= $(RTL_DIR)/emt_pkg.sv $(RTL_DIR)/emt_part.sv
POOL_RTL ?= $(RTL_DIR)/emt_pkg.sv $(RTL_DIR)/emt_pool.sv
PART_SDC ?= constraints/emt_part/flow.sdc
POOL_SDC ?= constraints/emt_pool/flow.sdc

HELP_TARGETS += synth-part ci-place place-part eqcheck-part early-part picture-part \
  synth-pool place-pool early-pool check-floorplan-fault abstract-part check-pool

.PHONY: synth-part ci-place place-part eqcheck-part early-part picture-part \
  synth-pool place-pool early-pool check-floorplan-fault abstract-part check-pool
FORCE:

# A level's SDC sources its neighbours, so all files beside it count
sdc-files = $(shell find $(dir $(1)) -maxdepth 1 -type f | sort)

# A stamp is rewritten only when the content of its inputs changes, so a
# stage is redone for a real change and never for a touched file.
define content-stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(1)) > $@.list
	@echo '$(2)' >> $@.list
	@sha256sum < $@.list > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Partition synthesis
synth-part: $(PART_BUILD)/synth/emt_part.v

$(PART_BUILD)/synth.stamp: FORCE
	$(call content-stamp,$(RTL_ALL) $(PART_RTL) $(call sdc-files,$(PART_SDC)) tools/synth.tcl,$(SS_LIBS) $(SYNTH_DONT_USE))

$(PART_BUILD)/synth/emt_part.v: $(PART_BUILD)/synth.stamp
	$(call run-synthesis,emt_part,$(PART_BUILD)/synth,$(PART_RTL),$(PART_SDC),$(ASAP7_LIB_DIR)/fakeram_256x128.lib,)

# Partition floorplan and global placement, with the scan chains stitched
PART_LAYOUT_FILES = $(wildcard flow/emt_part/*) scripts/scan_swap.tcl scripts/scan_stitch.tcl

$(PART_BUILD)/global_place.stamp: $(PART_BUILD)/synth/emt_part.v FORCE
	$(call content-stamp,$< $(call sdc-files,$(PART_SDC)) $(PART_LAYOUT_FILES),$(FLOW_DONT_USE) $(NUM_CORES))

$(PART_RESULTS)/3_3_place_gp.odb: $(PART_BUILD)/global_place.stamp
	rm -rf $(PART_RESULTS) $(PART_REPORTS)
	mkdir -p $(PART_RESULTS)
	cp $(PART_BUILD)/synth/emt_part.v $(PART_RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(PART_SDC))' > $(PART_RESULTS)/1_2_yosys.sdc
	$(call run-layout,flow/emt_part/config.mk,$(PART_BUILD),$(PART_SDC),\
	  do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# CI: the flow through global placement, then the tool's own checks and the
# floorplan targets. All three run, and any one fails the target.
PART_CHECK_ENV = CHECK_ODB=$(PART_RESULTS)/3_3_place_gp.odb \
  CHECK_FLOORPLAN_ODB=$(PART_RESULTS)/2_floorplan.odb \
  CHECK_SDC=$(PART_RESULTS)/2_floorplan.sdc \
  CHECK_LIBS='$(SS_LIBS) $(ASAP7_LIB_DIR)/fakeram_256x128.lib'

ci-place: $(PART_RESULTS)/3_3_place_gp.odb
	@failed=0; \
	$(call run-layout-script,flow/ci_checks.tcl,$(PART_BUILD)/ci_floorplan.log,$(PART_CHECK_ENV) CHECK_STAGE=floorplan) || failed=1; \
	$(call run-layout-script,flow/ci_checks.tcl,$(PART_BUILD)/ci_placed.log,$(PART_CHECK_ENV) CHECK_STAGE=placed) || failed=1; \
	$(call run-layout-script,scripts/check_floorplan.tcl,$(PART_BUILD)/check_floorplan.log,\
	  $(PART_CHECK_ENV) CHECK_SETTINGS=flow/emt_part/config.mk) || failed=1; \
	test $$failed -eq 0

# The checks must fail on a bad input: each case under tests/cases adds
# settings (.mk) for the floorplan check, constraints (.sdc) for the CI
# checks, an edit of the floorplan (.tcl) for the CI checks or an edit of
# the placed design (placed_*.tcl) for the floorplan check, and must be caught
FAULT_CASES = $(sort $(wildcard tests/cases/floorplan_*.mk tests/cases/floorplan_*.sdc tests/cases/floorplan_*.tcl))

check-floorplan-fault: $(PART_RESULTS)/3_3_place_gp.odb
	@for case in $(FAULT_CASES); do \
	  log=$(PART_BUILD)/fault_$$(basename $$case).log; \
	  if $(MAKE) --no-print-directory -s check-fault-case CASE=$$case > $$log 2>&1; then \
	    echo "$$case: not caught"; exit 1; \
	  fi; \
	  if ! grep -q '^FAIL' $$log; then \
	    echo "$$case: the check did not run"; tail -5 $$log; exit 1; \
	  fi; \
	  echo "$$case: caught"; grep '^FAIL' $$log | head -3; \
	done

.PHONY: check-fault-case
check-fault-case:
ifneq ($(filter %.mk,$(CASE)),)
	$(call run-layout-script,scripts/check_floorplan.tcl,$(PART_BUILD)/case.log,\
	  $(PART_CHECK_ENV) CHECK_SETTINGS='flow/emt_part/config.mk $(CASE)')
else ifneq ($(filter tests/cases/floorplan_placed_%.tcl,$(CASE)),)
	$(call run-layout-script,scripts/check_floorplan.tcl,$(PART_BUILD)/case.log,\
	  $(PART_CHECK_ENV) CHECK_SETTINGS=flow/emt_part/config.mk CHECK_EDIT=$(CASE))
else ifneq ($(filter %.tcl,$(CASE)),)
	$(call run-layout-script,flow/ci_checks.tcl,$(PART_BUILD)/case.log,\
	  $(PART_CHECK_ENV) CHECK_STAGE=floorplan CHECK_EDIT=$(CASE))
else
	cat $(PART_RESULTS)/2_floorplan.sdc $(CASE) > $(PART_BUILD)/case.sdc
	$(call run-layout-script,flow/ci_checks.tcl,$(PART_BUILD)/case.log,\
	  $(PART_CHECK_ENV) CHECK_STAGE=placed CHECK_SDC=$(PART_BUILD)/case.sdc)
endif

# Netlist and DEF of the CI placement
$(PART_BUILD)/views/emt_part.v: $(PART_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(@D)
	$(call run-layout-script,flow/write_views.tcl,$(PART_BUILD)/views/write_views.log,\
	  VIEW_ODB=$< VIEW_DEF=$(PART_BUILD)/views/emt_part.def VIEW_NETLIST=$@ VIEW_DROP_PORTS=scan_out)

early-part: $(PART_BUILD)/views/emt_part.v
	@echo "early view: $(PART_BUILD)/views/emt_part.def"

# The equivalence check runs in the real folder, never through the build link
eqcheck-part: $(PART_BUILD)/views/emt_part.v
	$(call run-equivalence,$(abspath $(shell readlink -f $(BUILD)))/flow/emt_part/equivalence,emt_part,$(PART_RTL),\
	  $(abspath $<),clk,scan_en:0,scan_out)

# Partition placement: resizing, detailed placement and the flow's timing
# repair after CI's global placement, as for the pool
place-part: $(PART_RESULTS)/3_place.odb

PART_PLACE_STEPS = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing

$(PART_BUILD)/place.stamp: $(PART_RESULTS)/3_3_place_gp.odb FORCE
	$(call content-stamp,$(PART_BUILD)/global_place.stamp $(PART_LAYOUT_FILES),$(PART_PLACE_STEPS))

$(PART_RESULTS)/3_place.odb: $(PART_BUILD)/place.stamp
	$(call run-layout,flow/emt_part/config.mk,$(PART_BUILD),$(PART_SDC),$(PART_PLACE_STEPS))
	cp $(PART_RESULTS)/3_6_place_repair_timing.odb $(PART_RESULTS)/3_place.odb

$(PART_BUILD)/placed/emt_part.def: $(PART_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	$(call run-layout-script,flow/write_views.tcl,$(PART_BUILD)/placed/write_views.log,\
	  VIEW_ODB=$< VIEW_DEF=$@ VIEW_NETLIST=$(PART_BUILD)/placed/emt_part.v VIEW_DROP_PORTS=)

# Picture of the placed partition, drawn by OpenROAD from the DEF
picture-part: $(PART_BUILD)/placed/emt_part.def
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=runs/emt_part_placed.png \
	  PICTURE_LEFS='$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7_DIR)/lef/fakeram_256x128.lef' \
	  openroad -exit -no_splash flow/picture.tcl > $(PART_BUILD)/picture.log 2>&1 || { tail -20 $(PART_BUILD)/picture.log; exit 1; }

# Abstract of the placed partition for the pool: one session per corner,
# slow and fast for the flow, and typical too for sign-off
PART_VIEW_SDC ?= constraints/emt_part/view.sdc
PART_ABSTRACT := $(PART_BUILD)/abstract
PART_SLOW_LIBS = $(SS_LIBS) $(ASAP7_LIB_DIR)/fakeram_256x128.lib
PART_FAST_LIBS = $(subst _SS_,_FF_,$(SS_LIBS)) $(ASAP7_LIB_DIR)/fakeram_256x128.lib
PART_TYPICAL_LIBS = $(subst _SS_,_TT_,$(SS_LIBS)) $(ASAP7_LIB_DIR)/fakeram_256x128.lib

PART_VIEWS = $(addprefix $(PART_ABSTRACT)/emt_part,.lef _slow.lib _fast.lib _typical.lib)

$(PART_VIEWS) &: $(PART_RESULTS)/3_place.odb $(PART_VIEW_SDC) flow/write_abstract.tcl
	@mkdir -p $(PART_ABSTRACT)
	$(call run-layout-script,flow/write_abstract.tcl,$(PART_ABSTRACT)/slow.log,\
	  ABSTRACT_ODB=$< ABSTRACT_SDC=$(PART_VIEW_SDC) ABSTRACT_CORNER=slow ABSTRACT_LIBS='$(PART_SLOW_LIBS)' \
	  ABSTRACT_LIB=$(PART_ABSTRACT)/emt_part_slow.lib ABSTRACT_LEF=$(PART_ABSTRACT)/emt_part.lef)
	$(call run-layout-script,flow/write_abstract.tcl,$(PART_ABSTRACT)/fast.log,\
	  ABSTRACT_ODB=$< ABSTRACT_SDC=$(PART_VIEW_SDC) ABSTRACT_CORNER=fast ABSTRACT_LIBS='$(PART_FAST_LIBS)' \
	  ABSTRACT_LIB=$(PART_ABSTRACT)/emt_part_fast.lib)
	$(call run-layout-script,flow/write_abstract.tcl,$(PART_ABSTRACT)/typical.log,\
	  ABSTRACT_ODB=$< ABSTRACT_SDC=$(PART_VIEW_SDC) ABSTRACT_CORNER=typical ABSTRACT_LIBS='$(PART_TYPICAL_LIBS)' \
	  ABSTRACT_LIB=$(PART_ABSTRACT)/emt_part_typical.lib)

abstract-part: $(PART_VIEWS)

# Pool synthesis, with the partition as a black box read through its abstract
synth-pool: $(POOL_BUILD)/synth/emt_pool.v

POOL_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib $(PART_ABSTRACT)/emt_part_slow.lib

$(POOL_BUILD)/synth.stamp: $(PART_VIEWS) FORCE
	$(call content-stamp,$(RTL_ALL) $(POOL_RTL) $(call sdc-files,$(POOL_SDC)) tools/synth.tcl $(PART_ABSTRACT)/emt_part_slow.lib,$(SS_LIBS) $(SYNTH_DONT_USE))

$(POOL_BUILD)/synth/emt_pool.v: $(POOL_BUILD)/synth.stamp
	$(call run-synthesis,emt_pool,$(POOL_BUILD)/synth,$(POOL_RTL),$(POOL_SDC),$(POOL_MACRO_LIBS),emt_part)

# Pool floorplan and placement, through the abstract of the placed partition.
# The crossings to the far partitions need repeaters before they can be
# judged, so the pool also runs the flow's timing repair after placement.
POOL_LAYOUT_FILES = $(wildcard flow/emt_pool/*) scripts/scan_swap.tcl scripts/scan_stitch.tcl
POOL_STEPS = do-1_synth do-floorplan do-place do-3_6_place_repair_timing

$(POOL_BUILD)/place.stamp: $(POOL_BUILD)/synth/emt_pool.v FORCE
	$(call content-stamp,$< $(call sdc-files,$(POOL_SDC)) $(POOL_LAYOUT_FILES) $(wildcard $(PART_ABSTRACT)/*.l*),$(FLOW_DONT_USE) $(NUM_CORES) $(POOL_STEPS))

place-pool: $(POOL_RESULTS)/3_place.odb

$(POOL_RESULTS)/3_place.odb: $(POOL_BUILD)/place.stamp
	rm -rf $(POOL_RESULTS) $(POOL_BUILD)/reports
	mkdir -p $(POOL_RESULTS)
	cp $(POOL_BUILD)/synth/emt_pool.v $(POOL_RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(POOL_SDC))' > $(POOL_RESULTS)/1_2_yosys.sdc
	$(call run-layout,flow/emt_pool/config.mk,$(POOL_BUILD),$(POOL_SDC),\
	  PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) $(POOL_STEPS))
	cp $(POOL_RESULTS)/3_6_place_repair_timing.odb $(POOL_RESULTS)/3_place.odb

$(POOL_BUILD)/placed/emt_pool.def: $(POOL_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	$(call run-layout-script,flow/write_views.tcl,$(POOL_BUILD)/placed/write_views.log,\
	  VIEW_ODB=$< VIEW_DEF=$@ VIEW_NETLIST=$(POOL_BUILD)/placed/emt_pool.v VIEW_DROP_PORTS=)

# The pool is not placed in CI, so its early run takes the synthesized netlist
early-pool: $(POOL_BUILD)/synth/emt_pool.v
	@echo "early view: $<"

# The pool's own layout checks, outside CI
POOL_CHECK_ENV = CHECK_ODB=$(POOL_RESULTS)/3_place.odb \
  CHECK_FLOORPLAN_ODB=$(POOL_RESULTS)/2_floorplan.odb \
  CHECK_SDC=$(POOL_RESULTS)/2_floorplan.sdc \
  CHECK_LIBS='$(SS_LIBS) $(POOL_MACRO_LIBS)'

check-pool: $(POOL_RESULTS)/3_place.odb
	@failed=0; \
	$(call run-layout-script,flow/ci_checks.tcl,$(POOL_BUILD)/ci_floorplan.log,$(POOL_CHECK_ENV) CHECK_STAGE=floorplan) || failed=1; \
	$(call run-layout-script,flow/ci_checks.tcl,$(POOL_BUILD)/ci_placed.log,$(POOL_CHECK_ENV) CHECK_STAGE=placed) || failed=1; \
	$(call run-layout-script,scripts/check_floorplan.tcl,$(POOL_BUILD)/check_floorplan.log,\
	  $(POOL_CHECK_ENV) CHECK_SETTINGS=flow/emt_pool/config.mk) || failed=1; \
	test $$failed -eq 0
