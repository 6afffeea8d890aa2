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

# The revision's top reads the agent's views and the fixed checker's.
ECO_PARTITION_FILES = $(call partition_views,aex_agent) $(call final,aex_agent)/aex_agent.gds \
  $(patsubst $(call final,aex_checker)/%,$(CHECKER_ECO_FINAL)/%,$(call partition_views,aex_checker)) \
  $(CHECKER_ECO_FINAL)/aex_checker.gds
ECO_INPUTS = $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef $(ECO_SDC) eco/aex_top_eco.tcl eco/eco_timing.tcl \
  constraints/aex_top.sdc flow/outline.mk flow/common/settings.mk flow/aex_top/config.mk \
  flow/aex_top/global_route.tcl flow/aex_top/final_report.tcl tools/tools.mk mk/eco.mk $(ECO_PARTITION_FILES)

# Private, so that a base top rebuilt as a prerequisite still reads the base checker.
$(ECO_WORK)/eco.done $(ECO_WORK)/views.done $(ECO_WORK)/mode_sdc.done: \
  private export PARTITION_FINAL_aex_checker = $(abspath $(CHECKER_ECO_FINAL))

$(ECO_WORK)/eco.stamp: $(BUILD)/aex_top/final.done $(BUILD)/aex_checker_eco/views.done FORCE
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
eco-changes: $(ECO_WORK)/eco.done $(BUILD)/aex_checker_eco/eco.done
	python3 scripts/eco_changes.py --level aex_top $(call final_def,aex_top) $(ECO_WORK)/final/aex_top.def \
	  --movable-pins '$(ECO_MOVABLE_PINS)'
	python3 scripts/eco_changes.py --level aex_checker $(call final_def,aex_checker) $(CHECKER_ECO_FINAL)/aex_checker.def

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
	  case $$case in \
	    moved) reason="of the cells changed" ;; \
	    cut) reason="no complete COMPONENTS section" ;; \
	    pins) reason="pins moved that the ECO does not move" ;; \
	  esac; \
	  if python3 scripts/eco_changes.py --level aex_top $(call final_def,aex_top) $(ECO_CASES)/$$case.def \
	    --movable-pins 'trace_data*' > $(ECO_CASES)/$$case.log 2>&1; then \
	    echo "ECO CASES FAIL: the comparison passed the $$case DEF"; exit 1; \
	  fi; \
	  line=$$(grep -m 1 "^ECO CHANGES FAIL .*$$reason" $(ECO_CASES)/$$case.log) || { \
	    tail -3 $(ECO_CASES)/$$case.log; echo "ECO CASES FAIL: the comparison failed the $$case DEF for another reason"; exit 1; }; \
	  echo "  $$case DEF: caught as expected: $${line#ECO CHANGES FAIL }"; \
	done
	@echo "ECO CASES PASS: the comparison failed the moved, cut and pins DEFs, each for its own reason"

# VIEWS AND MODE CONSTRAINTS
# The ECO revision's top as chip integration reads it, from its own constraints.
$(ECO_WORK)/views.done: $(ECO_WORK)/eco.done constraints/aex_top.sdc $(ECO_SDC) flow/common/write_views.tcl
	grep -v '^set_driving_cell' constraints/aex_top.sdc > $(ECO_WORK)/final/aex_top_views.sdc
	$(foreach corner,$(VIEW_CORNERS),MESH_BUDGET=$(ECO_MESH_BUDGET) $(call write_view,aex_top,$(corner),$(ECO_WORK));)
	touch $@

$(ECO_WORK)/mode_sdc.done: $(ECO_WORK)/eco.done constraints/aex_top.sdc $(ECO_SDC) flow/common/write_mode_sdc.tcl
	$(foreach mode,func shift,$(call write_mode_sdc,aex_top,$(mode),$(ECO_WORK),$(ECO_SDC));)
	touch $@

HANDOFF_ECO := $(ECO_WORK)/eco.done $(ECO_WORK)/views.done $(ECO_WORK)/mode_sdc.done \
  $(BUILD)/aex_checker_eco/views.done $(BUILD)/aex_checker_eco/mode_sdc.done $(BUILD)/patched/synth/netlist.v

# OWN CHECKS
# The floorplan with the trace pins on the south edge, flat timing of the ECO's hierarchy at
# its mesh budget, the scan shift through the ECO's netlist, whose chains the base stitched,
# and the ECO's routed top proven equal to the frozen RTL.
check-routed-eco: $(ECO_WORK)/eco.done $(BUILD)/aex_checker_eco/eco.done
	TRACE_EDGE=south $(call check_floorplan,aex_top,$(ECO_WORK)/final/aex_top.def,$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final/$(partition).lef),M7)
	$(call check_floorplan,aex_checker,$(CHECKER_ECO_FINAL)/aex_checker.def,,M6)

flat-timing-eco: $(ECO_WORK)/eco.done
	$(MAKE) --no-print-directory flat-timing FLAT=$(BUILD)/flat_eco FLAT_TOP_FINAL=$(ECO_WORK)/final \
	  FLAT_CHECKER_FINAL=$(CHECKER_ECO_FINAL) FLAT_REVISION_MESH=$(ECO_MESH_BUDGET) \
	  FLAT_SIGNOFF_TOP=$(BUILD)/signoff/aex_top_eco FLAT_SIGNOFF_CHECKER=$(BUILD)/signoff/aex_checker_eco

port-reference-eco: $(ECO_WORK)/eco.done
	$(MAKE) --no-print-directory port-reference PORT_REFERENCE=$(BUILD)/port_reference_eco PORT_REFERENCE_LEVEL=aex_top_eco \
	  PORT_REFERENCE_SDC=$(ECO_SDC) PORT_REFERENCE_COMPARE=flow_eco PORT_REFERENCE_LOGS=$(ECO_WORK)/eco.log \
	  FLAT_TOP_FINAL=$(ECO_WORK)/final FLAT_CHECKER_FINAL=$(CHECKER_ECO_FINAL) \
	  FLAT_SIGNOFF_TOP=$(BUILD)/signoff/aex_top_eco FLAT_SIGNOFF_CHECKER=$(BUILD)/signoff/aex_checker_eco \
	  PORT_REFERENCE_VIEWS="$(call final,aex_agent) $(CHECKER_ECO_FINAL)"

scan-shift-eco: $(ECO_WORK)/eco.done
	$(MAKE) --no-print-directory scan-shift-aex_top scan-shift-aex_checker SIM_BUILD=$(BUILD)/scan_eco \
	  SCAN_NETLIST_aex_top=$(ECO_WORK)/final/aex_top.v SCAN_NETLIST_aex_checker=$(CHECKER_ECO_FINAL)/aex_checker.v

ECO_OWN_CHECKS := eco-changes eco-changes-cases check-routed-eco flat-timing-eco port-reference-eco scan-shift-eco \
  equivalence-eco equivalence-checker-eco trace-lost-bench
eco-checks:
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "ECO CHECKS PASS: all $(words $(ECO_OWN_CHECKS))"

.PHONY: eco eco-changes eco-changes-cases check-routed-eco flat-timing-eco port-reference-eco scan-shift-eco eco-checks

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

# PATCHED DESIGN
# The checker's TRACE_LOST fix stands as a patch to the RTL, the reference model, the
# interface text and the bench. make applies it to a copy, so the base's files and the locked
# bench stay as they are.
ECO_PATCH := eco/aex_checker_eco.patch
PATCHED := $(BUILD)/patched
PATCHED_SOURCES := rtl tb model macros doc/interface.rst

$(PATCHED)/patch.stamp: FORCE
	$(call stamp,$(ECO_PATCH) $(shell find $(PATCHED_SOURCES) -type f -not -path '*/__pycache__/*' | sort))

$(PATCHED)/patch.done: $(PATCHED)/patch.stamp
	rm -rf $(PATCHED)/tree
	@mkdir -p $(PATCHED)/tree/doc
	cp -r rtl tb model macros $(PATCHED)/tree/
	cp doc/interface.rst $(PATCHED)/tree/doc/
	patch -p1 -d $(PATCHED)/tree --no-backup-if-mismatch -s < $(ECO_PATCH)
	touch $@

patched: $(PATCHED)/patch.done
.PHONY: patched

# Synthesis of the patched checker, which the metal fix is proved against.
aex_checker_eco_RTL = $(patsubst rtl/%,$(PATCHED)/tree/rtl/%,$(aex_checker_RTL))

$(PATCHED)/synth/netlist.v: $(PATCHED)/patch.done tools/synth.tcl tools/tools.mk constraints/aex_checker.sdc
	@mkdir -p $(@D)
	printf '%s\n' $(aex_checker_eco_RTL) > $(@D)/files.f
	NUM_CORES=$(THREADS) $(PIN) $(call synthesize,aex_checker,constraints/aex_checker.sdc,$(@D)/files.f,$(@D)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cp $(@D)/aex_checker.v $@

# CHECKER METAL FIX
# A script on the base checker's routed database wires spare cells into the counter's next
# state, routes the changed nets alone and leaves every cell and the fill in place. The
# flow's final steps then write the database, netlist, SPEF and GDS, and the views follow
# one corner a session, with the base's LEF, which a metal fix can't change.
CHECKER_ECO_WORK := $(BUILD)/aex_checker_eco
CHECKER_ECO_BASE = $(call results,aex_checker)
CHECKER_ECO_RESULTS := $(CHECKER_ECO_WORK)/results/asap7/aex_checker/base
CHECKER_ECO_FINAL := $(CHECKER_ECO_WORK)/final

checker_eco_flow = $(call flow,aex_checker,$(1),$(CHECKER_ECO_WORK)) > $(CHECKER_ECO_WORK)/$(2).log 2>&1 \
  || (tail -20 $(CHECKER_ECO_WORK)/$(2).log; exit 1)

CHECKER_ECO_INPUTS = $(CHECKER_ECO_BASE)/6_final.odb $(CHECKER_ECO_BASE)/6_final.spef eco/aex_checker_eco.tcl \
  constraints/aex_checker.sdc flow/outline.mk flow/common/settings.mk flow/aex_checker/config.mk tools/tools.mk mk/eco.mk

$(CHECKER_ECO_WORK)/eco.stamp: $(BUILD)/aex_checker/final.done FORCE
	$(call stamp,$(CHECKER_ECO_INPUTS))

$(CHECKER_ECO_WORK)/eco.done: $(CHECKER_ECO_WORK)/eco.stamp
	rm -rf $(CHECKER_ECO_WORK)/results $(CHECKER_ECO_WORK)/logs $(CHECKER_ECO_WORK)/reports \
	  $(CHECKER_ECO_WORK)/objects $(CHECKER_ECO_FINAL)
	@mkdir -p $(CHECKER_ECO_WORK)/reports/asap7/aex_checker/base
	$(call checker_eco_flow,run RUN_SCRIPT=$(CURDIR)/eco/aex_checker_eco.tcl \
	  ECO_BASE_DIR=$(abspath $(CHECKER_ECO_BASE)) RUN_LOG_NAME_STEM=5_eco,eco)
	@grep -h "^ECO \|FLW-017[0-9]" $(CHECKER_ECO_WORK)/eco.log
	$(call checker_eco_flow,do-finish,finish)
	$(call checker_eco_flow,do-gds,gds)
	@mkdir -p $(CHECKER_ECO_FINAL)
	cp $(CHECKER_ECO_RESULTS)/6_final.def $(CHECKER_ECO_FINAL)/aex_checker.def
	cp $(CHECKER_ECO_RESULTS)/6_final.gds $(CHECKER_ECO_FINAL)/aex_checker.gds
	cp $(CHECKER_ECO_RESULTS)/6_final.v $(CHECKER_ECO_FINAL)/aex_checker.v
	cp $(CHECKER_ECO_RESULTS)/6_final.spef $(CHECKER_ECO_FINAL)/aex_checker.spef
	touch $@

$(CHECKER_ECO_WORK)/views.done: $(CHECKER_ECO_WORK)/eco.done $(BUILD)/aex_checker/views.done constraints/aex_checker.sdc \
  flow/common/write_views.tcl
	grep -v '^set_driving_cell' constraints/aex_checker.sdc > $(CHECKER_ECO_FINAL)/aex_checker_views.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call write_view,aex_checker,$(corner),$(CHECKER_ECO_WORK));)
	@if ! cmp -s $(CHECKER_ECO_FINAL)/aex_checker.lef $(call final,aex_checker)/aex_checker.lef; then \
	  echo "CHECKER ECO FAIL: the fixed checker's LEF differs from the base's"; exit 1; fi
	touch $@

$(CHECKER_ECO_WORK)/mode_sdc.done: $(CHECKER_ECO_WORK)/eco.done constraints/aex_checker.sdc flow/common/write_mode_sdc.tcl
	$(foreach mode,func shift,$(call write_mode_sdc,aex_checker,$(mode),$(CHECKER_ECO_WORK),constraints/aex_checker.sdc);)
	touch $@

checker-eco: $(CHECKER_ECO_WORK)/views.done
.PHONY: checker-eco

# TRACE_LOST BENCH
# The patch's checker bench must pass on the patched RTL and on the fixed checker's routed
# netlist, and fail on the base RTL, which drops a loss in the cycle of a clearing write.
TRACE_LOST_TB := aex_checker_trace_lost_tb
TRACE_LOST_SIM := $(BUILD)/trace_lost
TRACE_LOST_BENCH = $(PATCHED)/tree/tb/$(TRACE_LOST_TB).sv

# $(call trace_lost_run,NAME,MODE,SOURCES,PASS_OR_FAIL)
trace_lost_run = rm -rf $(TRACE_LOST_SIM)/$(1) && mkdir -p $(TRACE_LOST_SIM)/$(1) && \
  printf '%s\n' $(3) $(TRACE_LOST_BENCH) > $(TRACE_LOST_SIM)/$(1)/files.f && \
  { $(PIN) $(call simulate,$(2),$(TRACE_LOST_TB),$(TRACE_LOST_SIM)/$(1)/files.f,$(TRACE_LOST_SIM)/$(1)/sim.log); \
    echo $$? > $(TRACE_LOST_SIM)/$(1)/status; } && \
  python3 scripts/sim_verdict.py bench --expect $(4) --level $(TRACE_LOST_SIM)/$(1)

trace-lost-bench: $(PATCHED)/patch.done $(CHECKER_ECO_WORK)/eco.done $(BUILD)/scan/cells.done
	@$(call trace_lost_run,base_rtl,rtl,$(aex_checker_RTL) $(wildcard macros/*.sv tb/cells/*.sv),fail)
	@$(call trace_lost_run,patched_rtl,rtl,$(aex_checker_eco_RTL) $(wildcard macros/*.sv tb/cells/*.sv),pass)
	@$(call trace_lost_run,eco_netlist,gates,$(SIM_CELL_MODELS) $(wildcard macros/*.sv) rtl/aex_pkg.sv \
	  $(CHECKER_ECO_FINAL)/aex_checker.v,pass)
.PHONY: trace-lost-bench
