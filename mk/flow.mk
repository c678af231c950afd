# Implementation flow through placement, for the partition and the pool

FLOW_BUILD := $(BUILD)/flow
PART_BUILD := $(FLOW_BUILD)/emt_part
POOL_BUILD := $(FLOW_BUILD)/emt_pool
PART_RESULTS := $(PART_BUILD)/results/asap7/emt_part/base
PART_REPORTS := $(PART_BUILD)/reports/asap7/emt_part/base
POOL_RESULTS := $(POOL_BUILD)/results/asap7/emt_pool/base
PART_FINAL := $(PART_BUILD)/final
POOL_FINAL := $(POOL_BUILD)/final

# Each level names its package and top; synthesis finds the other modules
# in rtl/ by name. Every RTL file counts for a stage's content stamp.
RTL_DIR := rtl
RTL_ALL := $(sort $(wildcard $(RTL_DIR)/*.sv))
PART_RTL ?= $(RTL_DIR)/emt_pkg.sv $(RTL_DIR)/emt_part.sv
POOL_RTL ?= $(RTL_DIR)/emt_pkg.sv $(RTL_DIR)/emt_pool.sv
PART_SDC ?= constraints/emt_part/flow.sdc
POOL_SDC ?= constraints/emt_pool/flow.sdc

HELP_TARGETS += synth-part ci-place place-part equiv-part early-part picture-part \
  synth-pool place-pool early-pool check-floorplan-fault abstract-part check-pool

.PHONY: synth-part ci-place place-part equiv-part early-part picture-part \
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
PART_LAYOUT_FILES = $(filter-out %/route.mk,$(wildcard flow/emt_part/*)) scripts/scan_swap.tcl scripts/scan_stitch.tcl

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
equiv-part: $(PART_BUILD)/views/emt_part.v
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

# Abstract of the partition for the pool: one session per corner, slow and
# fast for the flow, and typical too for sign-off. It is written from the
# routed partition, or with PART_ABSTRACT_STAGE=place from the placed one,
# which lets the pool start before the partition is routed.
PART_VIEW_SDC ?= constraints/emt_part/view.sdc
PART_ABSTRACT := $(PART_BUILD)/abstract
PART_ABSTRACT_STAGE ?= final
PART_SLOW_LIBS = $(SS_LIBS) $(ASAP7_LIB_DIR)/fakeram_256x128.lib
PART_FAST_LIBS = $(subst _SS_,_FF_,$(SS_LIBS)) $(ASAP7_LIB_DIR)/fakeram_256x128.lib
PART_TYPICAL_LIBS = $(subst _SS_,_TT_,$(SS_LIBS)) $(ASAP7_LIB_DIR)/fakeram_256x128.lib

ifeq ($(PART_ABSTRACT_STAGE),place)
PART_ABSTRACT_ODB = $(PART_RESULTS)/3_place.odb
PART_ABSTRACT_SPEF =
else
PART_ABSTRACT_ODB = $(PART_FINAL)/emt_part.odb
PART_ABSTRACT_SPEF = $(PART_FINAL)/emt_part_$(1).spef
endif

PART_VIEWS = $(addprefix $(PART_ABSTRACT)/emt_part,.lef _slow.lib _fast.lib _typical.lib)

# The routed partition's views follow its ECO round (mk/signoff.mk).
PART_ECO_STAMP := $(PART_BUILD)/eco.stamp
POOL_ECO_STAMP := $(POOL_BUILD)/eco.stamp

$(PART_VIEWS) &: $(if $(PART_ABSTRACT_SPEF),$(PART_ECO_STAMP),$(PART_ABSTRACT_ODB)) $(PART_VIEW_SDC) flow/write_abstract.tcl
	@mkdir -p $(PART_ABSTRACT)
	$(call run-layout-script,flow/write_abstract.tcl,$(PART_ABSTRACT)/slow.log,\
	  ABSTRACT_NAME=emt_part ABSTRACT_ODB=$(PART_ABSTRACT_ODB) ABSTRACT_SPEF=$(call PART_ABSTRACT_SPEF,slow) ABSTRACT_SDC=$(PART_VIEW_SDC) ABSTRACT_CORNER=slow \
	  ABSTRACT_LIBS='$(PART_SLOW_LIBS)' ABSTRACT_LIB=$(PART_ABSTRACT)/emt_part_slow.lib ABSTRACT_LEF=$(PART_ABSTRACT)/emt_part.lef)
	$(call run-layout-script,flow/write_abstract.tcl,$(PART_ABSTRACT)/fast.log,\
	  ABSTRACT_NAME=emt_part ABSTRACT_ODB=$(PART_ABSTRACT_ODB) ABSTRACT_SPEF=$(call PART_ABSTRACT_SPEF,fast) ABSTRACT_SDC=$(PART_VIEW_SDC) ABSTRACT_CORNER=fast \
	  ABSTRACT_LIBS='$(PART_FAST_LIBS)' ABSTRACT_LIB=$(PART_ABSTRACT)/emt_part_fast.lib)
	$(call run-layout-script,flow/write_abstract.tcl,$(PART_ABSTRACT)/typical.log,\
	  ABSTRACT_NAME=emt_part ABSTRACT_ODB=$(PART_ABSTRACT_ODB) ABSTRACT_SPEF=$(call PART_ABSTRACT_SPEF,typical) ABSTRACT_SDC=$(PART_VIEW_SDC) ABSTRACT_CORNER=typical \
	  ABSTRACT_LIBS='$(PART_TYPICAL_LIBS)' ABSTRACT_LIB=$(PART_ABSTRACT)/emt_part_typical.lib)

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
POOL_LAYOUT_FILES = $(filter-out %/route.mk %/trunks.tcl %/balance.tcl %/clock_roots.tcl,$(wildcard flow/emt_pool/*)) scripts/scan_swap.tcl scripts/scan_stitch.tcl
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
# The reset synchronizers' first stages are bounded from the reset ports by
# set_max_delay alone (constraints/emt_pool/resets.tcl)
POOL_CHECK_ENV = CHECK_ODB=$(POOL_RESULTS)/3_place.odb \
  CHECK_FLOORPLAN_ODB=$(POOL_RESULTS)/2_floorplan.odb \
  CHECK_SDC=$(POOL_RESULTS)/2_floorplan.sdc \
  CHECK_LIBS='$(SS_LIBS) $(POOL_MACRO_LIBS)' \
  CHECK_BOUNDED_ENDPOINTS='u_reset_ctrl.u_core_sync.meta_q*/D u_reset_ctrl.u_ring_sync.meta_q*/D'

check-pool: $(POOL_RESULTS)/3_place.odb
	@failed=0; \
	$(call run-layout-script,flow/ci_checks.tcl,$(POOL_BUILD)/ci_floorplan.log,$(POOL_CHECK_ENV) CHECK_STAGE=floorplan) || failed=1; \
	$(call run-layout-script,flow/ci_checks.tcl,$(POOL_BUILD)/ci_placed.log,$(POOL_CHECK_ENV) CHECK_STAGE=placed) || failed=1; \
	$(call run-layout-script,scripts/check_floorplan.tcl,$(POOL_BUILD)/check_floorplan.log,\
	  $(POOL_CHECK_ENV) CHECK_SETTINGS=flow/emt_pool/config.mk) || failed=1; \
	test $$failed -eq 0

# Partition clock tree, routing and final views. Each stage starts from the
# database of the one before, so a change reruns only what follows it.
PART_TREE_FILES = flow/emt_part/route.mk flow/clock_taps.tcl flow/post_cts.tcl

cts-part: $(PART_RESULTS)/4_cts.odb
route-part: $(PART_RESULTS)/5_route.odb
gds-part: $(PART_FINAL)/emt_part.gds

# The tree stage follows its scripts' content, not their dates, so that a
# checkout does not run the layout again past its ECO round
$(PART_BUILD)/tree.stamp: FORCE
	$(call content-stamp,$(PART_TREE_FILES),)

$(PART_RESULTS)/4_cts.odb: $(PART_RESULTS)/3_place.odb $(PART_BUILD)/tree.stamp
	$(call run-layout,flow/emt_part/config.mk,$(PART_BUILD),$(PART_SDC),do-4_1_cts do-4_cts)

$(PART_RESULTS)/5_route.odb: $(PART_RESULTS)/4_cts.odb
	$(call run-layout,flow/emt_part/config.mk,$(PART_BUILD),$(PART_SDC),do-route)

$(PART_RESULTS)/6_final.odb: $(PART_RESULTS)/5_route.odb
	$(call run-layout,flow/emt_part/config.mk,$(PART_BUILD),$(PART_SDC),do-finish)

$(PART_RESULTS)/6_final.gds: $(PART_RESULTS)/6_final.odb
	$(call run-layout,flow/emt_part/config.mk,$(PART_BUILD),$(PART_SDC),do-gds)

# Final views where sign-off and the pool read them. The kit has one set of
# extraction rules, so the SPEF of every corner holds the same values.
CORNER_NAMES := slow fast typical

$(PART_FINAL)/emt_part.gds: $(PART_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(PART_RESULTS)/6_final.odb $(PART_FINAL)/emt_part.odb
	cp $(PART_RESULTS)/6_final.def $(PART_FINAL)/emt_part.def
	cp $(PART_RESULTS)/6_final.v $(PART_FINAL)/emt_part.v
	$(foreach corner,$(CORNER_NAMES),cp $(PART_RESULTS)/6_final.spef $(PART_FINAL)/emt_part_$(corner).spef;)
	cp $< $@

# Pool clock tree, routing and final views, as for the partition. The
# partition's GDS is merged into the pool's.
POOL_TREE_FILES = flow/emt_pool/route.mk flow/emt_pool/trunks.tcl flow/emt_pool/balance.tcl flow/emt_pool/clock_roots.tcl flow/clock_taps.tcl flow/post_cts.tcl
POOL_LAYOUT_ENV = PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) ADDITIONAL_GDS=$(abspath $(PART_FINAL)/emt_part.gds)

cts-pool: $(POOL_RESULTS)/4_cts.odb
route-pool: $(POOL_RESULTS)/5_route.odb
gds-pool: $(POOL_FINAL)/emt_pool.gds

$(POOL_BUILD)/tree.stamp: FORCE
	$(call content-stamp,$(POOL_TREE_FILES),)

$(POOL_RESULTS)/4_cts.odb: $(POOL_RESULTS)/3_place.odb $(POOL_BUILD)/tree.stamp
	$(call run-layout,flow/emt_pool/config.mk,$(POOL_BUILD),$(POOL_SDC),$(POOL_LAYOUT_ENV) do-4_1_cts do-4_cts)

$(POOL_RESULTS)/5_route.odb: $(POOL_RESULTS)/4_cts.odb
	$(call run-layout,flow/emt_pool/config.mk,$(POOL_BUILD),$(POOL_SDC),$(POOL_LAYOUT_ENV) do-route)

$(POOL_RESULTS)/6_final.odb: $(POOL_RESULTS)/5_route.odb
	$(call run-layout,flow/emt_pool/config.mk,$(POOL_BUILD),$(POOL_SDC),$(POOL_LAYOUT_ENV) do-finish)

$(POOL_RESULTS)/6_final.gds: $(POOL_RESULTS)/6_final.odb $(PART_FINAL)/emt_part.gds
	$(call run-layout,flow/emt_pool/config.mk,$(POOL_BUILD),$(POOL_SDC),$(POOL_LAYOUT_ENV) do-gds)

$(POOL_FINAL)/emt_pool.gds: $(POOL_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(POOL_RESULTS)/6_final.odb $(POOL_FINAL)/emt_pool.odb
	cp $(POOL_RESULTS)/6_final.def $(POOL_FINAL)/emt_pool.def
	cp $(POOL_RESULTS)/6_final.v $(POOL_FINAL)/emt_pool.v
	$(foreach corner,$(CORNER_NAMES),cp $(POOL_RESULTS)/6_final.spef $(POOL_FINAL)/emt_pool_$(corner).spef;)
	cp $< $@

# Pool abstract for chip integration, from the routed pool
POOL_ABSTRACT := $(POOL_BUILD)/abstract
POOL_VIEWS = $(addprefix $(POOL_ABSTRACT)/emt_pool,.lef _slow.lib _fast.lib _typical.lib)
POOL_CORNER_LIBS = $(if $(filter slow,$(1)),$(SS_LIBS),$(subst _SS_,$(if $(filter fast,$(1)),_FF_,_TT_),$(SS_LIBS))) \
  $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib $(PART_ABSTRACT)/emt_part_$(1).lib

$(POOL_VIEWS) &: $(POOL_ECO_STAMP) $(PART_VIEWS) flow/write_abstract.tcl
	@mkdir -p $(POOL_ABSTRACT)
	$(foreach corner,$(CORNER_NAMES),$(call run-layout-script,flow/write_abstract.tcl,$(POOL_ABSTRACT)/$(corner).log,\
	  ABSTRACT_NAME=emt_pool ABSTRACT_ODB=$(POOL_FINAL)/emt_pool.odb ABSTRACT_SPEF=$(POOL_FINAL)/emt_pool_$(corner).spef \
	  ABSTRACT_SDC=$(POOL_SDC) ABSTRACT_CORNER=$(corner) ABSTRACT_LIBS='$(call POOL_CORNER_LIBS,$(corner))' \
	  ABSTRACT_LIB=$(POOL_ABSTRACT)/emt_pool_$(corner).lib $(if $(filter slow,$(corner)),ABSTRACT_LEF=$(POOL_ABSTRACT)/emt_pool.lef)) &&) true

abstract-pool: $(POOL_VIEWS)

# Hand-off views of both levels, gathered from the final layouts. Each
# mode's constraints are written out whole on the final layout, and the
# pool's pin order is generated from its DEF. The integration notes go with
# them.
HANDOFF := $(BUILD)/handoff
MODES := func shift capture

handoff: $(PART_VIEWS) $(POOL_VIEWS) $(PART_ECO_STAMP) $(POOL_ECO_STAMP) scripts/pin_order.py flow/write_mode_sdc.tcl \
  scripts/handoff_manifest.py doc/integration.rst
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/emt_part $(HANDOFF)/emt_pool
	cp $(PART_FINAL)/emt_part.gds $(PART_FINAL)/emt_part.v $(PART_FINAL)/emt_part_*.spef $(PART_VIEWS) $(HANDOFF)/emt_part/
	cp $(POOL_FINAL)/emt_pool.gds $(POOL_FINAL)/emt_pool.v $(POOL_FINAL)/emt_pool_*.spef $(POOL_VIEWS) $(HANDOFF)/emt_pool/
	$(foreach mode,$(MODES),$(call run-layout-script,flow/write_mode_sdc.tcl,$(HANDOFF)/emt_part/$(mode).log,\
	  VIEW_LIBS='$(PART_SLOW_LIBS)' VIEW_ODB=$(PART_FINAL)/emt_part.odb VIEW_SPEF=$(PART_FINAL)/emt_part_slow.spef \
	  VIEW_SDC=constraints/emt_part/$(mode).sdc VIEW_OUT=$(HANDOFF)/emt_part/emt_part_$(mode).sdc) &&) true
	$(foreach mode,$(MODES),$(call run-layout-script,flow/write_mode_sdc.tcl,$(HANDOFF)/emt_pool/$(mode).log,\
	  VIEW_LIBS='$(call POOL_CORNER_LIBS,slow)' VIEW_ODB=$(POOL_FINAL)/emt_pool.odb VIEW_SPEF=$(POOL_FINAL)/emt_pool_slow.spef \
	  VIEW_SDC=constraints/emt_pool/$(mode).sdc VIEW_OUT=$(HANDOFF)/emt_pool/emt_pool_$(mode).sdc) &&) true
	python3 scripts/pin_order.py $(POOL_FINAL)/emt_pool.def $(HANDOFF)/emt_pool/emt_pool_pins.txt
	cp doc/integration.rst $(HANDOFF)/INTEGRATION.rst
	rm -f $(HANDOFF)/*/*.log
	python3 scripts/handoff_manifest.py $(HANDOFF) $(FLOW_BUILD) $(SIGNOFF_BUILD) $(CHECK_BUILD)
	@ls -l $(HANDOFF)/emt_part $(HANDOFF)/emt_pool

HELP_TARGETS += cts-part route-part gds-part cts-pool route-pool gds-pool abstract-pool handoff
.PHONY: cts-part route-part gds-part cts-pool route-pool gds-pool abstract-pool handoff

# ECO round on a routed level, for the last misses that sign-off reports,
# timed in every mode at both corners. It reads the sign-off run's
# parasitics (ECO_SIGNOFF, a run's --out folder) and writes the repaired database as a variant of the flow named eco, whose
# final report and GDS the stock flow then makes, and which then replaces
# the level's final views. ECO_EDITS may name a Tcl file of hand edits
# (insert_buffer and the like) run after the repair.
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 5
ECO_PORT_HOLD_PATTERN ?=
ECO_PORT_HOLD_MARGIN ?= $(ECO_HOLD_MARGIN)
ECO_EDITS ?=
PART_ECO := $(PART_BUILD)/results/asap7/emt_part/eco
POOL_ECO := $(POOL_BUILD)/results/asap7/emt_pool/eco

define run-eco
	@test -f $(5)/parasitics/SS.spef -a -f $(5)/parasitics/FF.spef || { echo "eco: no sign-off parasitics in $(5)"; exit 1; }
	@mkdir -p $(3)
	$(call run-layout-script,flow/eco.tcl,$(3)/eco.log,\
	  ECO_ODB=$(2) ECO_OUT=$(3) ECO_SIGNOFF=$(5) ECO_SDC='$(12)' ECO_SPEF_SLOW=$(5)/parasitics/SS.spef ECO_SPEF_FAST=$(5)/parasitics/FF.spef \
	  ECO_SLOW_LIBS='$(6)' ECO_FAST_LIBS='$(7)' ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_PORT_HOLD_PATTERN='$(ECO_PORT_HOLD_PATTERN)' ECO_PORT_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN) \
	  ECO_EDITS='$(ECO_EDITS)' ECO_CORNERS='$(strip $(13))' ECO_HOOK=$(ECO_HOOK) FLOW_HOME=$(FLOW_HOME) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(8) MIN_CLK_ROUTING_LAYER=$(ECO_MIN_CLK_LAYER) \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' FILL_CELLS='$(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))')
	$(call run-layout,$(1),$(9),$(4),FLOW_VARIANT=eco $(10) do-6_report do-gds)
	cp $(3)/6_final.odb $(11).odb
	cp $(3)/6_final.def $(11).def
	cp $(3)/6_final.v $(11).v
	$(foreach corner,$(CORNER_NAMES),cp $(3)/6_final.spef $(11)_$(corner).spef;)
	cp $(3)/6_final.gds $(11).gds
endef

# The partition's round repairs setup to 100 ps. Its tree leaves about 30 ps
# of skew against the key compare paths, which then met at +66 ps, and its
# recorded sign-off figure is +98.6 ps.
eco-part: ECO_SETUP_MARGIN = 100
eco-part: $(PART_FINAL)/emt_part.gds
	$(call run-eco,flow/emt_part/config.mk,$(PART_FINAL)/emt_part.odb,$(PART_ECO),$(PART_SDC),$(ECO_SIGNOFF),\
	  $(PART_SLOW_LIBS),$(PART_FAST_LIBS),M6,$(PART_BUILD),,$(PART_FINAL)/emt_part,$(MODES:%=constraints/emt_part/%.sdc))

# The pool's clocks are divided and muxed, and with both corners loaded the
# router's hold repair mends hundreds of misses that sign-off does not see.
# So its round loads the slow corner alone and repairs setup, and puts hold
# buffers only at the endpoints that sign-off's own run finds short of hold
# (flow/eco_hold_ends.tcl).
eco-pool: ECO_EDITS = flow/eco_slew.tcl flow/eco_hold_ends.tcl
# Its hold margin is 10 ps: on the layout of 4df28be the flat check timed a
# lookup key input into its port register in shift 1.6 ps short of hold,
# where sign-off's run, with the 5 ps margin, read it as met.
eco-pool: ECO_HOLD_MARGIN = 10
# The scan outputs are repaired to 100 ps. The ring domain's chain ends at
# scan_out[31] on the unpadded ring root, and the flat check's port reference
# register stands about 100 ps later on shift_clk0 than that root, where
# sign-off's reference passed the path (doc/checks.rst).
eco-pool: ECO_PORT_HOLD_PATTERN = scan_out*
eco-pool: ECO_PORT_HOLD_MARGIN = 100
# Clock nets above the leaves stay on the trunk layers at the pool
ECO_MIN_CLK_LAYER ?= M4
eco-pool: ECO_MIN_CLK_LAYER = M6
eco-pool: $(POOL_FINAL)/emt_pool.gds
	$(call run-eco,flow/emt_pool/config.mk,$(POOL_FINAL)/emt_pool.odb,$(POOL_ECO),$(POOL_SDC),$(ECO_SIGNOFF),\
	  $(call POOL_CORNER_LIBS,slow),$(call POOL_CORNER_LIBS,fast),M7,$(POOL_BUILD),$(POOL_LAYOUT_ENV),$(POOL_FINAL)/emt_pool,$(MODES:%=constraints/emt_pool/%.sdc),slow)

HELP_TARGETS += eco-part eco-pool
.PHONY: eco-part eco-pool

# Pictures of both routed levels, drawn by OpenROAD from the final DEFs
PICTURE_TECH_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The clock nets' picture is drawn by the layout viewer's Python module
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Drawn after each level's ECO round, which writes the final views
picture-routed: $(PART_ECO_STAMP) $(POOL_ECO_STAMP)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART_FINAL)/emt_part.def PICTURE_PNG=runs/emt_part_routed.png PICTURE_LAYERS='M2 M3 M4 M5 M6' \
	  PICTURE_LEFS='$(PICTURE_TECH_LEFS) $(ASAP7_DIR)/lef/fakeram_256x128.lef' \
	  openroad -exit -no_splash flow/picture.tcl > $(PART_BUILD)/picture_routed.log 2>&1 || { tail -20 $(PART_BUILD)/picture_routed.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(POOL_FINAL)/emt_pool.def PICTURE_PNG=runs/emt_pool_routed.png PICTURE_LAYERS='M2 M3 M4 M5 M6 M7' \
	  PICTURE_LEFS='$(PICTURE_TECH_LEFS) $(ASAP7_DIR)/lef/fakeregfile_64x64.lef $(PART_ABSTRACT)/emt_part.lef' \
	  openroad -exit -no_splash flow/picture.tcl > $(POOL_BUILD)/picture_routed.log 2>&1 || { tail -20 $(POOL_BUILD)/picture_routed.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(POOL_FINAL)/emt_pool.def PICTURE_PNG=runs/emt_pool_strip.png PICTURE_LAYERS='M2 M3 M4 M5 M6 M7' \
	  PICTURE_AREA='0 330 150 560' PICTURE_LEFS='$(PICTURE_TECH_LEFS) $(ASAP7_DIR)/lef/fakeregfile_64x64.lef $(PART_ABSTRACT)/emt_part.lef' \
	  openroad -exit -no_splash flow/picture.tcl > $(POOL_BUILD)/picture_strip.log 2>&1 || { tail -20 $(POOL_BUILD)/picture_strip.log; exit 1; }
	$(PICTURE_PYTHON) scripts/clock_picture.py $(POOL_FINAL)/emt_pool.def runs/emt_pool_clock.png \
	  $(ASAP7_DIR)/lef/fakeregfile_64x64.lef $(PART_ABSTRACT)/emt_part.lef
	$(PICTURE_PYTHON) scripts/pool_picture.py $(POOL_FINAL)/emt_pool.def $(PART_FINAL)/emt_part.def runs/emt_pool_cells.png 1.2 \
	  $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef

HELP_TARGETS += picture-routed
.PHONY: picture-routed
