# PROJECT CHECKS
# Model tests, the sign-off command's function and early groups, and the floorplan and
# scan targets on placed levels. `make test` is what CI runs.

# The sign-off command runs one level at a time, pinned to CPUS with each of its cores.
SIGNOFF_JOBS ?= $(CPU_COUNT)

$(shell mkdir -p $(BUILD))
CI_STEPS := test-model power-groups-cases signoff-function reset-sim gate-checks gate-checks-cases trace-filter-bench ci-flow equivalence placed-defs check-floorplan signoff-early

.PHONY: test test-model signoff-function signoff-early placed-defs check-floorplan model

test:
	scripts/run_steps.sh $(CI_STEPS)

# MODEL
test-model:
	python3 -m pytest -q model/tests

model:
	model/murphi/run.sh

# FUNCTION
# Lock, design description and bench at every level, mutants from the bench's first pass, and
# coverage from RTL freeze on.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
signoff-function:
	@status=0; for level in $(LEVELS); do \
	  $(PIN) signoff run signoff/$$level.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff_ci/$$level.function > $(BUILD)/signoff_ci.$$level.function.log 2>&1 || status=1; \
	  cat $(BUILD)/signoff_ci.$$level.function.log; \
	done; \
	exit $$status

# PLACED DEF
# Placed databases are read by other tools as DEF.
placed_def = $(call results,$(1))/3_6_place_repair_timing.def
$(BUILD)/%/placed_def.done: $(BUILD)/%/place.done flow/common/write_placed_def.tcl
	$(call flow,$*,run RUN_SCRIPT=$(CURDIR)/flow/common/write_placed_def.tcl DEF_STAGE=3_6_place_repair_timing RUN_LOG_NAME_STEM=3_9_def)
	touch $@

placed-defs: $(BUILD)/aex_checker/placed_def.done $(BUILD)/aex_agent/placed_def.done

# FLOORPLAN AND SCAN TARGETS
# Placed partitions, and the top where it has been placed.
ASAP7_LEF := $(PLATFORM_DIR)/lef
CHECK_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF)/fakeregfile_128x64.lef $(ASAP7_LEF)/fakeram7_256x32.lef $(ASAP7_LEF)/fakeram_256x64.lef
check_floorplan = LEVEL=$(1) DEF=$(2) LEFS="$(CHECK_LEFS) $(3)" MAX_ROUTING_LAYER=$(4) \
  MACRO_PLACE_HALO="$(MACRO_PLACE_HALO)" FLOW_COMMON=flow/common FLOW_DIR=flow \
  openroad -exit -no_init scripts/check_floorplan.tcl

MACRO_PLACE_HALO := $(shell sed -n 's/^export MACRO_PLACE_HALO = //p' flow/common/settings.mk)
include flow/outline.mk

check-floorplan: placed-defs
	@status=0; \
	$(call check_floorplan,aex_checker,$(call placed_def,aex_checker),,M6) || status=1; \
	$(call check_floorplan,aex_agent,$(call placed_def,aex_agent),,M6) || status=1; \
	if [ -f $(call placed_def,aex_top) ]; then \
	  $(call check_floorplan,aex_top,$(call placed_def,aex_top),$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final/$(partition).lef),M7) || status=1; \
	else echo "NOTE aex_top: not placed in this build, not checked"; fi; \
	exit $$status

# The floorplan check must fail on the top's final DEF with one trace output register moved
# from its region to the south band under agent 0.
FLOORPLAN_CASES := $(BUILD)/floorplan_cases
floorplan-cases: $(BUILD)/aex_top/final.done
	@mkdir -p $(FLOORPLAN_CASES)
	python3 tests/cases/floorplan_moved_register.py --name '^u_trace_filter\.trace_data_q\\?\[5\\?\]' --to 60000 4320 \
	  $(call final_def,aex_top) $(FLOORPLAN_CASES)/moved_register.def
	@if $(call check_floorplan,aex_top,$(FLOORPLAN_CASES)/moved_register.def,$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final/$(partition).lef),M7) \
	  > $(FLOORPLAN_CASES)/moved_register.log; then \
	  echo "FLOORPLAN CASES FAIL: the check passed a trace output register out of its region"; exit 1; \
	elif ! grep -q "lies outside its region trace_output" $(FLOORPLAN_CASES)/moved_register.log; then \
	  tail -3 $(FLOORPLAN_CASES)/moved_register.log; echo "FLOORPLAN CASES FAIL: the check failed for another reason"; exit 1; \
	fi
	@echo "FLOORPLAN CASES PASS: the check failed the DEF with a trace output register out of its region"
.PHONY: floorplan-cases

# EARLY SIGN-OFF
# Constraints and taps on the placed partitions, constraints on the top's netlist. CI
# synthesizes the top with the partitions as black boxes alone, without their routed views.
$(BUILD)/ci/aex_top/netlist.v: $(aex_top_RTL) constraints/aex_top.sdc tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	printf '%s\n' $(aex_top_RTL) > $(@D)/files.f
	NUM_CORES=$(THREADS) SYNTH_EXTRA_LIBS= $(PIN) $(call synthesize,aex_top,constraints/aex_top.sdc,$(@D)/files.f,$(@D),$(aex_top_BLACK_BOXES)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cp $(@D)/aex_top.v $@

signoff-early: placed-defs $(BUILD)/ci/aex_top/netlist.v
	@status=0; \
	$(PIN) signoff run signoff/aex_checker.toml --early $(call placed_def,aex_checker) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_ci/aex_checker.early || status=1; \
	$(PIN) signoff run signoff/aex_agent.toml --early $(call placed_def,aex_agent) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_ci/aex_agent.early || status=1; \
	$(PIN) signoff run signoff/aex_top.toml --early $(BUILD)/ci/aex_top/netlist.v -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_ci/aex_top.early || status=1; \
	exit $$status

# ROUTED LEVELS
# The same targets on each level's final layout, where routed utilization is judged.
final_def = $(BUILD)/$(1)/final/$(1).def
check-routed: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.done)
	@status=0; \
	$(call check_floorplan,aex_checker,$(call final_def,aex_checker),,M6) || status=1; \
	$(call check_floorplan,aex_agent,$(call final_def,aex_agent),,M6) || status=1; \
	$(call check_floorplan,aex_top,$(call final_def,aex_top),$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final/$(partition).lef),M7) || status=1; \
	exit $$status

# SIGN-OFF
# Every level of both revisions from a clean checkout to GDS, then the sign-off command on
# each level in turn, the partitions and the fixed checker before the base and ECO tops, whose
# levels checks read the partitions' verdicts, and the project's own checks on both revisions.
# Runs outside CI; its failures are the next work.
SIGNOFF_RECORD ?= --record
SIGNOFF_LEVELS := aex_checker aex_agent aex_checker_eco aex_top aex_top_eco
SIGNOFF_OWN_CHECKS := check-routed floorplan-cases flat-timing port-budgets-cover port-reference scan-shift \
  reset-sim gate-checks gate-checks-cases trace-filter-bench eco-checks
# Every step runs whatever an earlier one gave; the last lines name each level that the
# sign-off command did not pass and each own check that failed, and make fails if any did.
signoff: handoff pictures eco-pictures
	@levels=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(PIN) signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > $(BUILD)/signoff.$$level.log 2>&1 \
	    || levels="$$levels $$level"; \
	  tail -n 3 $(BUILD)/signoff.$$level.log; \
	done; \
	failed=""; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "SIGN-OFF SUMMARY"; \
	if [ -n "$$levels" ]; then echo "  sign-off command: not passed at$$levels"; \
	else echo "  sign-off command: SIGNOFF PASS at every level"; fi; \
	if [ -n "$$failed" ]; then echo "  own checks: failed:$$failed"; \
	else echo "  own checks: all $(words $(SIGNOFF_OWN_CHECKS)) passed"; fi; \
	if [ -n "$$levels$$failed" ]; then exit 1; fi

.PHONY: check-routed signoff

# MUTANT DRAWS AT OTHER SEEDS
# The sign-off command's mutants check at each level with further draws (--seed), each in its
# own folder, then a table of the caught counts and survivors. The bars judge the sign-off draw
# only; these show the bench's strength beyond that one sample. Runs outside CI.
MUTANT_SEEDS ?= 1 2 3 4
MUTANT_DRAWS ?= $(BUILD)/mutant_draws
MUTANT_LEVELS := aex_agent aex_checker aex_top
mutant-draws:
	@mkdir -p $(MUTANT_DRAWS)
	@for seed in $(MUTANT_SEEDS); do \
	  for level in $(MUTANT_LEVELS); do \
	    $(PIN) signoff run signoff/$$level.toml --only mutants --seed $$seed -j $(SIGNOFF_JOBS) \
	      --out $(MUTANT_DRAWS)/$$level.s$$seed > $(MUTANT_DRAWS)/$$level.s$$seed.log 2>&1; \
	  done; \
	done
	@python3 scripts/mutant_draws.py --root $(MUTANT_DRAWS) --levels $(MUTANT_LEVELS) --seeds $(MUTANT_SEEDS) \
	  --csv $(MUTANT_DRAWS)/draws.csv

.PHONY: mutant-draws
