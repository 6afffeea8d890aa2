# ECO REVISION
# The ECO revision of the top is a script on the routed base database, run in a work folder
# of its own and taken to GDS by the flow's own final steps. The base's folders are only
# read, so the base rebuilds unchanged.
ECO_WORK := $(BUILD)/aex_top_eco
ECO_BASE = $(call results,aex_top)
ECO_RESULTS := $(ECO_WORK)/results/asap7/aex_top/base
ECO_REPORTS := $(ECO_WORK)/reports/asap7/aex_top/base
ECO_SDC := eco/aex_top_eco.sdc
ECO_MESH_BUDGET := $(shell sed -n 's/^set ::env(MESH_BUDGET) //p' $(ECO_SDC))
ECO_MOVABLE_PINS := trace_*

eco_flow = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/aex_top/config.mk WORK_HOME=$(abspath $(ECO_WORK)) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" $(1) > $(ECO_WORK)/$(2).log 2>&1 \
  || (tail -20 $(ECO_WORK)/$(2).log; exit 1)

# $(call eco_timing,LABEL,MODE,RESULTS,JUDGE) times a final database with the ECO's
# constraints in one mode at both corners.
eco_timing = SIGNOFF_MODE=$(2) $(call eco_flow,run RUN_SCRIPT=$(CURDIR)/eco/eco_timing.tcl \
  TIMING_DIR=$(abspath $(3)) ECO_SDC=$(CURDIR)/$(ECO_SDC) TIMING_LABEL=$(1) TIMING_JUDGE=$(4) \
  TIMING_REPORT=$(abspath $(ECO_REPORTS))/eco_timing_$(1)_$(2).txt RUN_LOG_NAME_STEM=7_timing_$(1)_$(2),timing_$(1)_$(2))

ECO_INPUTS = $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef $(ECO_SDC) eco/aex_top_eco.tcl eco/eco_timing.tcl \
  constraints/aex_top.sdc flow/outline.mk flow/common/settings.mk flow/aex_top/config.mk \
  flow/aex_top/global_route.tcl flow/aex_top/final_report.tcl tools/tools.mk mk/eco.mk \
  $(aex_top_VIEWS) $(foreach partition,$(PARTITIONS),$(call final,$(partition))/$(partition).gds)

$(ECO_WORK)/eco.stamp: $(BUILD)/aex_top/final.done FORCE
	$(call stamp,$(ECO_INPUTS))

$(ECO_WORK)/eco.done: $(ECO_WORK)/eco.stamp
	rm -rf $(ECO_WORK)/results $(ECO_WORK)/logs $(ECO_WORK)/reports $(ECO_WORK)/objects $(ECO_WORK)/final
	@mkdir -p $(ECO_REPORTS)
	$(call eco_timing,before,func,$(ECO_BASE),0)
	$(call eco_timing,before,shift,$(ECO_BASE),0)
	$(call eco_flow,run RUN_SCRIPT=$(CURDIR)/eco/aex_top_eco.tcl ECO_BASE_DIR=$(abspath $(ECO_BASE)) \
	  ECO_SDC=$(CURDIR)/$(ECO_SDC) RUN_LOG_NAME_STEM=5_eco,eco)
	@grep -h "^ECO \|FLW-014[2-6]" $(ECO_WORK)/eco.log
	$(call eco_flow,do-finish,finish)
	$(call eco_flow,do-gds,gds)
	@mkdir -p $(ECO_WORK)/final
	cp $(ECO_RESULTS)/6_final.def $(ECO_WORK)/final/aex_top.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_WORK)/final/aex_top.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_WORK)/final/aex_top.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_WORK)/final/aex_top.spef
	$(call eco_timing,after,func,$(ECO_RESULTS),1)
	$(call eco_timing,after,shift,$(ECO_RESULTS),1)
	@cat $(foreach state,before after,$(foreach mode,func shift,$(ECO_REPORTS)/eco_timing_$(state)_$(mode).txt))
	touch $@

eco: $(ECO_WORK)/eco.done

# CELLS CHANGED
# The ECO's final DEF against the base's, level by level. The partitions are not changed by
# the ECO and keep their base DEF, so only the top is compared.
eco-changes: $(ECO_WORK)/eco.done
	python3 scripts/eco_changes.py --level aex_top $(call final_def,aex_top) $(ECO_WORK)/final/aex_top.def \
	  --movable-pins '$(ECO_MOVABLE_PINS)'

# The comparison must fail on a DEF with too many cells moved, on one it can't parse, and
# on the ECO's own DEF where trace_valid is not among the pins it may move. The first two
# are made from the base's DEF at run time.
ECO_CASES := $(BUILD)/eco_cases
eco-changes-cases: $(ECO_WORK)/eco.done
	@mkdir -p $(ECO_CASES)
	python3 tests/cases/eco_moved_cells.py --share 6 $(call final_def,aex_top) $(ECO_CASES)/moved.def
	head -c 200000 $(call final_def,aex_top) > $(ECO_CASES)/cut.def
	cp $(ECO_WORK)/final/aex_top.def $(ECO_CASES)/pins.def
	@for case in moved cut pins; do \
	  if python3 scripts/eco_changes.py --level aex_top $(call final_def,aex_top) $(ECO_CASES)/$$case.def \
	    --movable-pins 'trace_data*'; then \
	    echo "ECO CASES FAIL: the comparison passed the $$case DEF"; exit 1; \
	  fi; \
	done
	@echo "ECO CASES PASS: the comparison failed the moved, cut and pins DEFs"

# VIEWS AND MODE CONSTRAINTS
# The ECO revision's top as chip integration reads it, from its own constraints.
$(ECO_WORK)/views.done: $(ECO_WORK)/eco.done constraints/aex_top.sdc $(ECO_SDC) flow/common/write_views.tcl
	grep -v '^set_driving_cell' constraints/aex_top.sdc > $(ECO_WORK)/final/aex_top_views.sdc
	$(foreach corner,$(VIEW_CORNERS),MESH_BUDGET=$(ECO_MESH_BUDGET) $(call write_view,aex_top,$(corner),$(ECO_WORK));)
	touch $@

$(ECO_WORK)/mode_sdc.done: $(ECO_WORK)/eco.done constraints/aex_top.sdc $(ECO_SDC) flow/common/write_mode_sdc.tcl
	$(foreach mode,func shift,$(call write_mode_sdc,aex_top,$(mode),$(ECO_WORK),$(ECO_SDC));)
	touch $@

HANDOFF_ECO := $(ECO_WORK)/eco.done $(ECO_WORK)/views.done $(ECO_WORK)/mode_sdc.done

# OWN CHECKS
# The floorplan with the trace pins on the south edge, flat timing of the ECO's hierarchy at
# its mesh budget, the scan shift through the ECO's netlist, whose chains the base stitched,
# and the ECO's routed top proven equal to the frozen RTL.
check-routed-eco: $(ECO_WORK)/eco.done
	TRACE_EDGE=south $(call check_floorplan,aex_top,$(ECO_WORK)/final/aex_top.def,$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final/$(partition).lef),M7)

flat-timing-eco: $(ECO_WORK)/eco.done
	$(MAKE) --no-print-directory flat-timing FLAT=$(BUILD)/flat_eco FLAT_TOP_FINAL=$(ECO_WORK)/final \
	  FLAT_REVISION_MESH=$(ECO_MESH_BUDGET)

scan-shift-eco: $(ECO_WORK)/eco.done
	$(MAKE) --no-print-directory scan-shift-aex_top SIM_BUILD=$(BUILD)/scan_eco \
	  SCAN_NETLIST_aex_top=$(ECO_WORK)/final/aex_top.v

eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory eco-changes || status=1; \
	$(MAKE) --no-print-directory eco-changes-cases || status=1; \
	$(MAKE) --no-print-directory check-routed-eco || status=1; \
	$(MAKE) --no-print-directory flat-timing-eco || status=1; \
	$(MAKE) --no-print-directory scan-shift-eco || status=1; \
	$(MAKE) --no-print-directory equivalence-eco || status=1; \
	exit $$status

.PHONY: eco eco-changes eco-changes-cases check-routed-eco flat-timing-eco scan-shift-eco eco-checks

# PICTURES
# The ECO's routed top and its placement picture, drawn as the base's are.
doc/images/aex_top_eco.png: $(ECO_WORK)/eco.done scripts/layout_picture.py
	@mkdir -p $(@D)
	$(PIN) $(PYTHON_EXE) scripts/layout_picture.py --routed --def $(ECO_WORK)/final/aex_top.def --image $@ \
	  $(foreach lef,$(call picture_lefs,aex_top),--lef $(lef))

doc/images/aex_top_eco_placement.png: $(ECO_WORK)/eco.done scripts/layout_picture.py
	@mkdir -p $(@D)
	$(PIN) $(PYTHON_EXE) scripts/layout_picture.py --def $(ECO_WORK)/final/aex_top.def --image $@ \
	  $(foreach lef,$(call picture_lefs,aex_top),--lef $(lef))

eco-pictures: doc/images/aex_top_eco.png doc/images/aex_top_eco_placement.png
.PHONY: eco-pictures

$(ECO_WORK)/final/aex_top.v: $(ECO_WORK)/eco.done ;
