include tools/tools.mk

BUILD := build
LEVELS := aex_checker aex_agent aex_top
PARTITIONS := aex_checker aex_agent
CPUS ?= 0-7
THREADS ?= 8
PIN := taskset -c $(CPUS)
# The number of cores that CPUS names (a list such as 0-7 or 0,2,4-6).
CPU_COUNT := $(shell echo '$(CPUS)' | tr ',' '\n' | awk -F- 'NF == 2 {n += $$2 - $$1 + 1} NF == 1 {n++} END {print n + 0}')

.PHONY: all ci-flow equivalence FORCE
.SECONDARY:
all: final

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
# $(call flow,LEVEL,TARGETS[,FOLDER]) runs stages of the OpenROAD flow on a level's own
# folder, or on the given one.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
flow = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(or $(3),$(BUILD)/$(1))) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" $(2)
results = $(BUILD)/$(1)/results/asap7/$(1)/base
reports = $(BUILD)/$(1)/reports/asap7/$(1)/base

# PARTITION VIEWS
# The top reads each partition as a hardened block, by the LEF, GDS and timing views written
# from its routed layout into its final folder. Each timing view is written in a session with
# one corner loaded, from the level's func constraints less set_driving_cell, which would be
# counted into every arc. The func mode leaves scan paths without arcs. Each session also
# writes the partition's mean clock insertion at that corner, which the top's tree uses.
final = $(BUILD)/$(1)/final
VIEW_CORNERS := slow fast typical
partition_views = $(call final,$(1))/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(call final,$(1))/$(1)_$(corner).lib $(call final,$(1))/$(1)_clock_$(corner).txt)
aex_top_VIEWS := $(foreach partition,$(PARTITIONS),$(call partition_views,$(partition)))
aex_top_SYNTH_LIBS := $(foreach partition,$(PARTITIONS),$(call final,$(partition))/$(partition)_slow.lib)

# The top's layout reads each partition's views from this build's final folders.
$(foreach partition,$(PARTITIONS),$(eval export PARTITION_FINAL_$(partition) ?= $(abspath $(call final,$(partition)))))

# BUDGET VIEWS
# The base top's layout, from the floorplan to its final report, times every partition
# crossing against the partition's port budgets rather than against its routed timing: each
# budget view is the partition's timing view at one corner with the arcs of its functional
# ports set from its func constraints' budgets (scripts/budget_views.py). A partition's own
# sign-off holds it to its budgets, so the top's side then stays within them on any layout,
# and flat timing of the real views checks both sides together. Sign-off, flat timing, the
# top's own views, power and the ECO revision read the real views. Ports that no path inside
# the partition reaches have no arc to set, and are named here; the generator fails on an
# unnamed one, and on a named one that has an arc.
BUDGET_VIEWS := $(BUILD)/aex_top/budget_views
BUDGET_CORNERS := slow fast
BUDGET_UNTIMED_aex_agent := rsp_data[0] rsp_data[1] rsp_data[2] trace_bank[0] trace_bank[1]
BUDGET_UNTIMED_aex_checker := $(foreach bit,$(shell seq 9 31),rb_wdata[$(bit)]) $(foreach bit,0 1 2 3,trace_agent[$(bit)])
# The completion streams and their credits cross from one partition to the other, and keep
# their real arcs at both ends: each partition's budget assumes the other's measured side, so
# the two budgets together leave the top less than the wire between them (-39.9 ps at global
# route on agent 1's stream into the checker).
BUDGET_REAL_aex_agent := cmp_valid cmp_data cmp_credit
BUDGET_REAL_aex_checker := $(foreach stream,0 1 2 3,cmp$(stream)_valid cmp$(stream)_data cmp$(stream)_credit)

# ROUTE BUDGET VIEWS
# Detailed routing and the final stage read route budget views, the budget views but for the
# agent's stream outputs, which take their early arc from their hold budget and keep their
# real late arc. The routed repair then holds the agent's stream hold budget against the
# checker's real inputs, while setup stays timed on the real arcs at both ends. The delay
# that this adds goes in as the last repair, on routed wires, so that placement, the tree and
# global routing stay as the budget views give them.
ROUTE_BUDGET_VIEWS := $(BUILD)/aex_top/route_budget_views
ROUTE_REAL_aex_agent := cmp_credit
ROUTE_EARLY_aex_agent := cmp_valid cmp_data
ROUTE_REAL_aex_checker := $(BUDGET_REAL_aex_checker)

# The views and the insertion figure come from the partition's views stage, and the func
# constraints from its mode constraints; named as targets, so that make looks for them only
# once those stages have run.
$(foreach partition,$(PARTITIONS),$(eval $(call final,$(partition))/$(partition)_func.sdc: $(BUILD)/$(partition)/mode_sdc.done ;))
$(foreach partition,$(PARTITIONS),$(foreach corner,$(BUDGET_CORNERS),$(eval \
  $(call final,$(partition))/$(partition)_$(corner).lib $(call final,$(partition))/$(partition)_clock_$(corner).txt: $(BUILD)/$(partition)/views.done ;)))

# $(call budget_view,PARTITION,CORNER,FOLDER,REAL,EARLY)
define budget_view
$(3)/$(1)_$(2).lib: $(call final,$(1))/$(1)_$(2).lib $(call final,$(1))/$(1)_clock_$(2).txt \
  $(call final,$(1))/$(1)_func.sdc scripts/budget_views.py scripts/port_budgets.py
	@mkdir -p $$(@D)
	python3 scripts/budget_views.py --lib $(call final,$(1))/$(1)_$(2).lib --sdc $(call final,$(1))/$(1)_func.sdc \
	  --clock $(call final,$(1))/$(1)_clock_$(2).txt --out $$@ $$(if $$(BUDGET_UNTIMED_$(1)),--untimed $$(BUDGET_UNTIMED_$(1))) \
	  --real $(4) $(if $(5),--early $(5))
endef
$(foreach partition,$(PARTITIONS),$(foreach corner,$(BUDGET_CORNERS),$(eval $(call budget_view,$(partition),$(corner),$(BUDGET_VIEWS),$(BUDGET_REAL_$(partition))))))
$(foreach partition,$(PARTITIONS),$(foreach corner,$(BUDGET_CORNERS),$(eval \
  $(call budget_view,$(partition),$(corner),$(ROUTE_BUDGET_VIEWS),$(ROUTE_REAL_$(partition)),$(ROUTE_EARLY_$(partition))))))
aex_top_BUDGET_VIEWS := $(foreach partition,$(PARTITIONS),$(foreach corner,$(BUDGET_CORNERS),$(BUDGET_VIEWS)/$(partition)_$(corner).lib))
aex_top_ROUTE_BUDGET_VIEWS := $(foreach partition,$(PARTITIONS),$(foreach corner,$(BUDGET_CORNERS),$(ROUTE_BUDGET_VIEWS)/$(partition)_$(corner).lib))
aex_top_VIEWS += $(aex_top_BUDGET_VIEWS)
aex_top_ROUTE_VIEWS := $(aex_top_ROUTE_BUDGET_VIEWS)
$(foreach stage,floorplan place cts grt,$(BUILD)/aex_top/$(stage).done): \
  private export PARTITION_BUDGET_VIEWS = $(abspath $(BUDGET_VIEWS))
$(foreach stage,route final,$(BUILD)/aex_top/$(stage).done): \
  private export PARTITION_BUDGET_VIEWS = $(abspath $(ROUTE_BUDGET_VIEWS))
$(BUILD)/aex_top/floorplan.done: | $(aex_top_BUDGET_VIEWS)
$(BUILD)/aex_top/place.stamp: $(aex_top_BUDGET_VIEWS)
$(BUILD)/aex_top/route.stamp: $(aex_top_ROUTE_BUDGET_VIEWS)

$(BUILD)/%/views.done: $(BUILD)/%/final.done constraints/%.sdc flow/common/write_views.tcl
	grep -v '^set_driving_cell' constraints/$*.sdc > $(call final,$*)/$*_views.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call write_view,$*,$(corner),$(BUILD)/$*);)
	touch $@

# $(call write_view,LEVEL,CORNER,FOLDER) writes one corner's view from the folder's layout.
write_view = SIGNOFF_MODE=func $(call flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
  CORNERS=$(2) VIEW_SDC=$(abspath $(3)/final)/$(1)_views.sdc VIEW_DIR=$(abspath $(3)/final) \
  RUN_LOG_NAME_STEM=7_views_$(2),$(3)) > $(3)/views_$(2).log 2>&1 || (tail -20 $(3)/views_$(2).log; exit 1)

# MODE CONSTRAINTS
# Each mode's constraints as the routed layout reads them, written out for the hand-off.
$(BUILD)/%/mode_sdc.done: $(BUILD)/%/final.done constraints/%.sdc flow/common/write_mode_sdc.tcl
	$(foreach mode,func shift,$(call write_mode_sdc,$*,$(mode),$(BUILD)/$*,constraints/$*.sdc);)
	touch $@

# $(call write_mode_sdc,LEVEL,MODE,FOLDER,SDC)
write_mode_sdc = SIGNOFF_MODE=$(2) $(call flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/write_mode_sdc.tcl \
  MODE_SDC=$(CURDIR)/$(4) MODE_SDC_OUT=$(abspath $(3)/final)/$(1)_$(2).sdc RUN_LOG_NAME_STEM=7_sdc_$(2),$(3)) \
  > $(3)/sdc_$(2).log 2>&1 || (tail -20 $(3)/sdc_$(2).log; exit 1)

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
  $(wildcard flow/common/pdn_*.tcl) flow/common/dont_use.tcl flow/common/link_window.tcl flow/common/stream_pins.tcl \
  $(wildcard flow/$(1)/*)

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
  flow/common/scan_first_place.tcl flow/common/scan_stitch.tcl flow/common/spare_cells.tcl flow/common/dont_use.tcl \
  $(wildcard flow/$(1)/*) \
  $($(1)_VIEWS)

$(BUILD)/%/place.stamp: $(BUILD)/%/floorplan.done FORCE
	$(call stamp,$(call PLACE_INPUTS,$*))

$(BUILD)/%/place.done: $(BUILD)/%/place.stamp
	$(call flow,$*,do-place do-3_6_place_repair_timing)
	touch $@

# STAGE REPORTS
# Each stage's report times its saved database at both corners in func mode, and is written
# again when the stage or the report script changes.
report_stage = $(call flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl REPORT_STAGE=$(2) RUN_LOG_NAME_STEM=$(3))

$(BUILD)/%/place.report: $(BUILD)/%/place.done flow/common/report_stage.tcl
	$(call report_stage,$*,3_6_place_repair_timing,3_7_report)
	touch $@

$(BUILD)/%/cts.report: $(BUILD)/%/cts.done flow/common/report_stage.tcl
	$(call report_stage,$*,4_cts,4_2_report)
	touch $@

$(BUILD)/%/grt.report: $(BUILD)/%/grt.done flow/common/report_stage.tcl
	$(call report_stage,$*,5_1_grt,5_1_report)
	touch $@

$(BUILD)/%/route.report: $(BUILD)/%/route.done flow/common/report_stage.tcl
	$(call report_stage,$*,5_route,5_4_report)
	touch $@

$(BUILD)/%/final.report: $(BUILD)/%/final.done flow/common/report_stage.tcl
	$(call report_stage,$*,6_final,6_2_report)
	touch $@

# AREA BY UNIT AND KIND
# Each partition's routed standard-cell area by RTL unit and by kind (synthesized logic, scan,
# resizing, hold, repair and port buffers, tree, taps), with the slack through every buffer
# and upsized cell, in the level's reports folder.
$(BUILD)/%/area.report: $(BUILD)/%/final.done flow/common/area_groups.tcl
	$(call flow,$*,run RUN_SCRIPT=$(CURDIR)/flow/common/area_groups.tcl RUN_LOG_NAME_STEM=7_area) > $(BUILD)/$*/area.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/area.log; exit 1)
	cat $(call reports,$*)/area_summary_flow.txt
	touch $@

area-groups: $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/area.report)
.PHONY: area-groups

# CLOCK TREE
# The tree is built on the repaired placement, which the flow reads as 3_place.
CTS_INPUTS = $(call results,$(1))/3_6_place_repair_timing.odb flow/common/settings.mk tools/tools.mk \
  flow/common/cts_prepare.tcl flow/common/cts_repair.tcl flow/common/scan_reorder.tcl flow/$(1)/config.mk constraints/$(1).sdc \
  $(wildcard flow/$(1)/clock_balance.tcl) $($(1)_VIEWS)

$(BUILD)/%/cts.stamp: $(BUILD)/%/place.done FORCE
	$(call stamp,$(call CTS_INPUTS,$*))

$(BUILD)/%/cts.done: $(BUILD)/%/cts.stamp
	cp $(call results,$*)/3_6_place_repair_timing.odb $(call results,$*)/3_place.odb
	$(call flow,$*,do-cts)
	touch $@

# GLOBAL ROUTE
GRT_INPUTS = $(call results,$(1))/4_cts.odb flow/common/settings.mk flow/$(1)/config.mk $(wildcard flow/$(1)/global_route.tcl)

$(BUILD)/%/grt.stamp: $(BUILD)/%/cts.done FORCE
	$(call stamp,$(call GRT_INPUTS,$*))

$(BUILD)/%/grt.done: $(BUILD)/%/grt.stamp
	$(call flow,$*,do-grt)
	touch $@

# DETAILED ROUTE
ROUTE_INPUTS = $(call results,$(1))/5_1_grt.odb flow/common/settings.mk tools/tools.mk tools/route_repair.tcl \
  flow/$(1)/config.mk $($(1)_ROUTE_VIEWS)

$(BUILD)/%/route.stamp: $(BUILD)/%/grt.done FORCE
	$(call stamp,$(call ROUTE_INPUTS,$*))

$(BUILD)/%/route.done: $(BUILD)/%/route.stamp
	$(call flow,$*,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

# FINISH
# The final DEF is written from the final database before extraction. The level's final
# folder holds what sign-off and the top read.
FINAL_INPUTS = $(call results,$(1))/5_route.odb flow/common/settings.mk flow/$(1)/config.mk $(wildcard flow/$(1)/final_report.tcl)

$(BUILD)/%/final.stamp: $(BUILD)/%/route.done FORCE
	$(call stamp,$(call FINAL_INPUTS,$*))

$(BUILD)/%/final.done: $(BUILD)/%/final.stamp
	$(call flow,$*,do-finish)
	$(call flow,$*,do-gds)
	@mkdir -p $(call final,$*)
	cp $(call results,$*)/6_final.def $(call final,$*)/$*.def
	cp $(call results,$*)/6_final.gds $(call final,$*)/$*.gds
	cp $(call results,$*)/6_final.v $(call final,$*)/$*.v
	cp $(call results,$*)/6_final.spef $(call final,$*)/$*.spef
	touch $@

include mk/eco.mk
include mk/equivalence.mk

# HAND-OFF
# One folder per revision, with every level's routed database (the layout tool's own and
# DEF), GDS, LEF, timing views per corner, netlist, SPEF per corner and constraints per mode.
# The kit has one set of extraction rules, so the slow and fast SPEF are the same file. The
# agent partition is the same in both revisions, and the ECO revision's checker carries the
# metal fix.
HANDOFF := $(BUILD)/handoff
HANDOFF_BASE := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.done $(BUILD)/$(level)/views.done $(BUILD)/$(level)/mode_sdc.done)

# $(call handoff_level,REVISION,LEVEL,FOLDER)
handoff_level = mkdir -p $(HANDOFF)/$(1)/$(2) && \
  cp $(3)/results/asap7/$(2)/base/6_final.odb $(HANDOFF)/$(1)/$(2)/$(2).odb && \
  cp $(foreach kind,def gds v lef,$(3)/final/$(2).$(kind)) $(HANDOFF)/$(1)/$(2)/ && \
  cp $(foreach corner,$(VIEW_CORNERS),$(3)/final/$(2)_$(corner).lib) $(HANDOFF)/$(1)/$(2)/ && \
  cp $(foreach mode,func shift,$(3)/final/$(2)_$(mode).sdc) $(HANDOFF)/$(1)/$(2)/ && \
  cp $(3)/final/$(2).spef $(HANDOFF)/$(1)/$(2)/$(2)_slow.spef && \
  cp $(3)/final/$(2).spef $(HANDOFF)/$(1)/$(2)/$(2)_fast.spef

handoff: $(HANDOFF_BASE) $(HANDOFF_ECO)
	rm -rf $(HANDOFF)
	$(foreach level,$(LEVELS),$(call handoff_level,base,$(level),$(BUILD)/$(level)) &&) true
	$(call handoff_level,eco,aex_agent,$(BUILD)/aex_agent)
	$(call handoff_level,eco,aex_checker,$(CHECKER_ECO_WORK))
	$(call handoff_level,eco,aex_top,$(ECO_WORK))
	@ls -l $(HANDOFF)/*/*

# PICTURES
# Two pictures of each level's final DEF for the documents, drawn with the KLayout Python
# module, one of the routing by metal layer and one of the placement by unit.
PYTHON_EXE ?= python3
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
picture_lefs = $(PICTURE_LEFS) $(if $(filter aex_top,$(1)),$(foreach partition,$(PARTITIONS),$(call final,$(partition))/$(partition).lef))
define pictures
doc/images/$(1).png: $(BUILD)/$(1)/final.done scripts/layout_picture.py
	@mkdir -p $$(@D)
	$$(PIN) $$(PYTHON_EXE) scripts/layout_picture.py --routed --def $(call final,$(1))/$(1).def --image $$@ \
	  $$(foreach lef,$$(call picture_lefs,$(1)),--lef $$(lef))

doc/images/$(1)_placement.png: $(BUILD)/$(1)/final.done scripts/layout_picture.py
	@mkdir -p $$(@D)
	$$(PIN) $$(PYTHON_EXE) scripts/layout_picture.py --def $(call final,$(1))/$(1).def --image $$@ \
	  $$(foreach lef,$$(call picture_lefs,$(1)),--lef $$(lef))
endef
$(foreach level,$(LEVELS),$(eval $(call pictures,$(level))))
placement-pictures: $(foreach level,$(LEVELS),doc/images/$(level)_placement.png)
pictures: $(foreach level,$(LEVELS),doc/images/$(level).png) placement-pictures

# LEVEL TARGETS
STAGES := synth floorplan place cts grt route final
$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth/netlist.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/floorplan.done))
$(foreach stage,$(filter-out synth floorplan,$(STAGES)),$(foreach level,$(LEVELS),$(eval $(stage)-$(level): $(BUILD)/$(level)/$(stage).report)))
$(foreach level,$(LEVELS),$(eval final-$(level): $(foreach stage,place cts grt route,$(BUILD)/$(level)/$(stage).report)))
$(foreach level,$(LEVELS),$(eval gds-$(level): final-$(level)))
$(foreach level,$(LEVELS),$(eval views-$(level): $(BUILD)/$(level)/views.done))
.PHONY: handoff pictures placement-pictures $(foreach stage,$(STAGES) gds,$(foreach level,$(LEVELS),$(stage)-$(level))) $(foreach level,$(LEVELS),views-$(level))

$(foreach stage,$(STAGES),$(eval $(stage): $(foreach level,$(LEVELS),$(stage)-$(level))))
.PHONY: $(STAGES)

# CI FLOW
# The checker is placed, then held to its constraints, macros and supplies.
ci-flow: $(BUILD)/aex_checker/place.done
	$(call flow,aex_checker,run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl CHECK_STAGE=3_6_place_repair_timing RUN_LOG_NAME_STEM=3_8_check)

# EQUIVALENCE
# The placed checker's netlist, without taps and scan outputs, against the RTL.
equivalence: $(BUILD)/aex_checker/place.done
	$(call flow,aex_checker,run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlist.tcl NETLIST_STAGE=3_6_place_repair_timing RUN_LOG_NAME_STEM=3_9_netlist)
	$(call prove_equivalent,aex_checker,$(call results,aex_checker)/3_6_place_repair_timing.v,$(BUILD)/aex_checker/synth/files.f,$(BUILD)/aex_checker/synth/stages,$(BUILD)/aex_checker/equivalence)

FORCE:
include mk/checks.mk
include mk/flat_timing.mk
include mk/scan_sim.mk
include mk/power.mk
include mk/gate_checks.mk
