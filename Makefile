include tools/tools.mk

BUILD := build
LEVELS := aex_checker aex_agent aex_top
PARTITIONS := aex_checker aex_agent
CPUS ?= 0-7
THREADS ?= 8
PIN := taskset -c $(CPUS)

.PHONY: all synth floorplan place ci-flow eqcheck FORCE
.SECONDARY:
all: place

# SOURCES
COMMON_RTL := rtl/aex_pkg.sv $(sort $(wildcard rtl/common/*.sv))
aex_agent_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/agent/*.sv))
aex_checker_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/checker/*.sv))
aex_top_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/agent/*.sv rtl/checker/*.sv rtl/top/*.sv))
aex_top_BLACK_BOXES := aex_agent aex_checker

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so
# a stage is redone when the content of its inputs changes, never on a touch alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# LAYOUT FLOW
# $(call flow,LEVEL,TARGETS) runs stages of the OpenROAD flow on a level's own folder.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
flow = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD)/$(1)) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" $(2)
results = $(BUILD)/$(1)/results/asap7/$(1)/base
reports = $(BUILD)/$(1)/reports/asap7/$(1)/base

# PARTITION VIEWS
# The top reads each partition as a block, by its LEF and one timing view a corner, each
# corner written in a session of its own. The views take the level's func constraints, so
# that scan paths leave no arcs, less set_driving_cell, which would be counted into every arc.
VIEW_SOURCE := 3_6_place_repair_timing
partition_views = $(call results,$(1))/$(1).lef $(call results,$(1))/$(1)_slow.lib $(call results,$(1))/$(1)_fast.lib
aex_top_VIEWS := $(foreach partition,$(PARTITIONS),$(call partition_views,$(partition)))
aex_top_SYNTH_LIBS := $(foreach partition,$(PARTITIONS),$(call results,$(partition))/$(partition)_slow.lib)

$(BUILD)/%/views.done: $(BUILD)/%/place.done constraints/%.sdc
	grep -v '^set_driving_cell' constraints/$*.sdc > $(call results,$*)/$(VIEW_SOURCE).sdc
	SIGNOFF_MODE=func $(call flow,$*,do-generate_abstract ABSTRACT_SOURCE=$(VIEW_SOURCE) CORNERS=slow)
	SIGNOFF_MODE=func $(call flow,$*,do-generate_abstract ABSTRACT_SOURCE=$(VIEW_SOURCE) CORNERS=fast)
	touch $@

# SYNTHESIS
$(BUILD)/aex_top/synth.stamp: $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views.done)

$(BUILD)/%/synth.stamp: FORCE
	$(call stamp,$($*_RTL) $($*_SYNTH_LIBS) constraints/$*.sdc tools/synth.tcl tools/tools.mk)

$(BUILD)/%/synth/netlist.v: $(BUILD)/%/synth.stamp
	@mkdir -p $(@D)
	printf '%s\n' $($*_RTL) > $(@D)/files.f
	NUM_CORES=$(THREADS) SYNTH_EXTRA_LIBS="$($*_SYNTH_LIBS)" $(PIN) $(call synthesize,$*,constraints/$*.sdc,$(@D)/files.f,$(@D),$($*_BLACK_BOXES)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cp $(@D)/$*.v $@
	@grep -h "FLOW-040" $(@D)/synth.log

# FLOORPLAN
FLOORPLAN_INPUTS = $(BUILD)/$(1)/synth/netlist.v constraints/$(1).sdc flow/outline.mk \
  flow/common/settings.mk flow/common/scan_swap.tcl flow/common/tapcell.tcl \
  $(wildcard flow/common/pdn_*.tcl) flow/common/dont_use.tcl flow/common/link_window.tcl $(wildcard flow/$(1)/*)

$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth/netlist.v FORCE
	$(call stamp,$(call FLOORPLAN_INPUTS,$*))

$(BUILD)/%/floorplan.done: $(BUILD)/%/floorplan.stamp
	@mkdir -p $(call results,$*)
	cp $(BUILD)/$*/synth/netlist.v $(call results,$*)/1_2_yosys.v
	cp constraints/$*.sdc $(call results,$*)/1_2_yosys.sdc
	$(call flow,$*,do-1_synth do-floorplan)
	touch $@

# PLACEMENT
PLACE_INPUTS = $(call results,$(1))/2_floorplan.odb $(call results,$(1))/2_floorplan.sdc flow/common/settings.mk \
  flow/common/scan_first_place.tcl flow/common/scan_stitch.tcl flow/common/dont_use.tcl flow/$(1)/config.mk \
  $($(1)_VIEWS)

$(BUILD)/%/place.stamp: $(BUILD)/%/floorplan.done FORCE
	$(call stamp,$(call PLACE_INPUTS,$*))

$(BUILD)/%/place.done: $(BUILD)/%/place.stamp flow/common/report_stage.tcl
	$(call flow,$*,do-place do-3_6_place_repair_timing)
	$(call flow,$*,run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl REPORT_STAGE=3_6_place_repair_timing RUN_LOG_NAME_STEM=3_7_report)
	touch $@

# LEVEL TARGETS
$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth/netlist.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/floorplan.done))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/place.done))
.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level))

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))

# CI FLOW
# The checker is placed, then held to its constraints, macros and supplies.
ci-flow: $(BUILD)/aex_checker/place.done
	$(call flow,aex_checker,run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl CHECK_STAGE=3_6_place_repair_timing RUN_LOG_NAME_STEM=3_8_check)

# EQUIVALENCE
# The placed checker's netlist, without taps and scan outputs, against the RTL.
eqcheck: $(BUILD)/aex_checker/place.done
	$(call flow,aex_checker,run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlist.tcl NETLIST_STAGE=3_6_place_repair_timing RUN_LOG_NAME_STEM=3_9_netlist)
	$(call prove_equivalent,aex_checker,$(call results,aex_checker)/3_6_place_repair_timing.v,$(BUILD)/aex_checker/synth/files.f,$(BUILD)/aex_checker/synth/stages,$(BUILD)/aex_checker/eqcheck)

FORCE:
include mk/checks.mk
