# FLAT TIMING
FLAT ?= $(BUILD)/flat
FLAT_BUILD ?= $(BUILD)
FLAT_CPUS ?= $(CPUS)
FLAT_THREADS ?= 3
FLAT_SKEW_LIMIT ?= 100
FLAT_MESH_BUDGET ?= 473
FLAT_TIME_LIMIT ?= 1800
FLAT_TOP_FINAL ?= $(FLAT_BUILD)/aex_top/final

# The base is timed with its own mesh budget and once more with the ECO's. The ECO
# revision, whose constraints carry the ECO's budget, is timed with that alone.
FLAT_REVISION_MESH ?=
ifeq ($(FLAT_REVISION_MESH),)
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast mesh_eco_slow
FLAT_MESH_ARGUMENTS := --base-session func_slow --mesh-session mesh_eco_slow
else
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_MESH_ARGUMENTS := --mesh-session func_slow
endif

.PHONY: flat-timing flat-inputs flat-parasitics $(addprefix flat-session-,$(FLAT_SESSIONS))

# INPUTS
# Every session reads one copy of the final netlists and SPEF files, so that a level
# rebuilt during the run can't mix two layouts. A file that changes while it is copied
# stops the run.
FLAT_CHECKER_FINAL ?= $(FLAT_BUILD)/aex_checker/final
flat_final = $(if $(filter aex_top,$(1)),$(FLAT_TOP_FINAL),$(if $(filter aex_checker,$(1)),$(FLAT_CHECKER_FINAL),$(FLAT_BUILD)/$(1)/final))
FLAT_FILES := $(foreach level,$(LEVELS),$(foreach kind,v spef,$(call flat_final,$(level))/$(level).$(kind)))

# Liberty as the flow reads it for the partitions: the cells' corner lists and the
# memories' views.
flat_flow_variable = MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(FLAT))/flow print-$(2) | sed -n "s/^$(2): //p"

flat-inputs:
	@rm -rf $(FLAT)/inputs
	@mkdir -p $(FLAT)/inputs
	@for file in $(FLAT_FILES); do \
	  if [ ! -s $$file ]; then echo "FLAT TIMING FAIL: $$file is missing or empty"; exit 1; fi; \
	  cp -p $$file $(FLAT)/inputs/ || exit 1; \
	  if ! cmp -s $$file $(FLAT)/inputs/$$(basename $$file); then echo "FLAT TIMING FAIL: $$file changed while it was copied"; exit 1; fi; \
	done
	@for file in $(FLAT_FILES); do \
	  printf '%s %s %s\n' "$$(date -u -r $$file '+%Y-%m-%dT%H:%M:%SZ')" "$$(sha256sum < $$file | cut -c1-16)" $$file; \
	done > $(FLAT)/inputs/manifest.txt
	@{ git rev-parse --short HEAD; git status --porcelain -- constraints scripts mk flow; } > $(FLAT)/inputs/commit.txt
	@for corner in slow fast; do \
	  variable=$$(echo $$corner | tr a-z A-Z)_LIB_FILES; \
	  for partition in $(PARTITIONS); do $(call flat_flow_variable,$$partition,$$variable); done \
	    | tr ' ' '\n' | awk 'NF && !seen[$$0]++' > $(FLAT)/inputs/liberty_$$corner.txt; \
	  if [ ! -s $(FLAT)/inputs/liberty_$$corner.txt ]; then echo "FLAT TIMING FAIL: the flow names no $$corner Liberty"; exit 1; fi; \
	done

# The sessions time sign-off's own extraction of every level, at SS for the slow corner and FF
# for the fast one, so the levels' sign-off runs come first. The port budget and port
# reference sessions read the same copies.
FLAT_SIGNOFF ?= $(FLAT_BUILD)/signoff
FLAT_SIGNOFF_TOP ?= $(FLAT_SIGNOFF)/aex_top
FLAT_SIGNOFF_CHECKER ?= $(FLAT_SIGNOFF)/aex_checker
flat_signoff = $(if $(filter aex_top,$(1)),$(FLAT_SIGNOFF_TOP),$(if $(filter aex_checker,$(1)),$(FLAT_SIGNOFF_CHECKER),$(FLAT_SIGNOFF)/$(1)))
FLAT_PARASITICS := $(foreach level,$(LEVELS),$(call flat_signoff,$(level))/parasitics/SS.spef:$(level)_slow.spef \
  $(call flat_signoff,$(level))/parasitics/FF.spef:$(level)_fast.spef)

flat-parasitics: flat-inputs
	@for pair in $(FLAT_PARASITICS); do \
	  file=$${pair%:*}; copy=$(FLAT)/inputs/$${pair##*:}; \
	  if [ ! -s $$file ]; then echo "FLAT TIMING FAIL: $$file is missing or empty"; exit 1; fi; \
	  cp -p $$file $$copy || exit 1; \
	  if ! cmp -s $$file $$copy; then echo "FLAT TIMING FAIL: $$file changed while it was copied"; exit 1; fi; \
	  printf '%s %s %s\n' "$$(date -u -r $$file '+%Y-%m-%dT%H:%M:%SZ')" "$$(sha256sum < $$file | cut -c1-16)" $$file \
	    >> $(FLAT)/inputs/manifest.txt; \
	done

# SESSIONS
# $(call flat_session,NAME,MODE,CORNER,MESH_BUDGET,SKEW) runs one session and keeps its
# exit status for the summary, which judges it.
flat_session = mkdir -p $(FLAT)/$(1); rm -f $(FLAT)/$(1)/*; \
  SIGNOFF_MODE=$(2) FLAT_CORNER=$(3) $(if $(4),MESH_BUDGET=$(4)) FLAT_SKEW=$(5) \
  FLAT_LIBERTY="$$(cat $(FLAT)/inputs/liberty_$(3).txt)" \
  FLAT_INPUTS=$(abspath $(FLAT))/inputs FLAT_TOP=aex_top FLAT_PARTITIONS="$(PARTITIONS)" FLAT_CLOCK=core_clk \
  FLAT_SDC=$(CURDIR)/constraints/aex_top.sdc FLAT_REPORT_DIR=$(abspath $(FLAT))/$(1) \
  timeout $(FLAT_TIME_LIMIT) taskset -c $(FLAT_CPUS) $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(FLAT_THREADS) \
    scripts/flat_timing.tcl > $(FLAT)/$(1)/session.log 2>&1; \
  echo $$? > $(FLAT)/$(1)/status; \
  echo "flat timing session $(1): exit $$(cat $(FLAT)/$(1)/status)"

flat-session-func_slow: flat-parasitics
	@$(call flat_session,func_slow,func,slow,$(FLAT_REVISION_MESH),1)

flat-session-func_fast: flat-parasitics
	@$(call flat_session,func_fast,func,fast,$(FLAT_REVISION_MESH),1)

flat-session-shift_slow: flat-parasitics
	@$(call flat_session,shift_slow,shift,slow,$(FLAT_REVISION_MESH),0)

flat-session-shift_fast: flat-parasitics
	@$(call flat_session,shift_fast,shift,fast,$(FLAT_REVISION_MESH),0)

flat-session-mesh_eco_slow: flat-parasitics
	@$(call flat_session,mesh_eco_slow,func,slow,$(FLAT_MESH_BUDGET),0)

# SUMMARY
flat-timing: $(addprefix flat-session-,$(FLAT_SESSIONS))
	@python3 scripts/flat_timing_summary.py --root $(FLAT) --sessions $(FLAT_SESSIONS) \
	  $(FLAT_MESH_ARGUMENTS) --mesh-budget $(FLAT_MESH_BUDGET) \
	  --skew-limit $(FLAT_SKEW_LIMIT) --out $(FLAT)/summary.txt

# PORT BUDGETS
# The partitions' port budgets from the hierarchy's measured arrivals: the flat hierarchy at
# each corner gives what the top takes outside each partition pin, and each partition alone
# in OpenSTA, as sign-off times it, gives its own slack there. The summary proposes each
# group's figures with the margins below, and with PORT_BUDGET_COVER=--cover it fails unless
# every budget covers the measured layout. The six sessions run side by side on FLAT_CPUS.
# port-budgets-cover checks the base's budgets on the base hierarchy and on the ECO
# revision's, whose top and checker the ECO changed.
PORT_BUDGETS ?= $(BUILD)/port_budgets
BUDGET_SETUP_MARGIN ?= 25
BUDGET_HOLD_MARGIN ?= 15
PORT_BUDGET_COVER ?=

port_budget_session = mkdir -p $(PORT_BUDGETS)/$(1) && \
  SIGNOFF_MODE=func FLAT_CORNER=$(2) FLAT_LIBERTY="$$(cat $(PORT_BUDGETS)/inputs/liberty_$(2).txt)" \
  FLAT_INPUTS=$(abspath $(PORT_BUDGETS))/inputs FLAT_CLOCK=core_clk FLAT_REPORT_DIR=$(abspath $(PORT_BUDGETS))/$(1) \
  $(3) timeout $(FLAT_TIME_LIMIT) taskset -c $(FLAT_CPUS) $(4) -exit -no_init -no_splash -threads $(FLAT_THREADS) \
  scripts/port_budgets.tcl > $(PORT_BUDGETS)/$(1)/session.log 2>&1

port-budgets:
	$(MAKE) --no-print-directory flat-parasitics FLAT=$(PORT_BUDGETS)
	@pids=""; \
	$(foreach corner,slow fast,($(call port_budget_session,flat_$(corner),$(corner),FLAT_SKEW=0 FLAT_TOP=aex_top \
	  FLAT_PARTITIONS="$(PARTITIONS)" FLAT_SDC=$(CURDIR)/constraints/aex_top.sdc,$(OPENROAD_EXE))) & pids="$$pids $$!";) \
	$(foreach partition,$(PARTITIONS),$(foreach corner,slow fast,($(call port_budget_session,$(partition)_$(corner),$(corner),\
	  PORT_PARTITION=$(partition) PORT_SDC=$(CURDIR)/constraints/$(partition).sdc,sta)) & pids="$$pids $$!";)) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then echo "PORT BUDGETS FAIL: a session stopped"; exit 1; fi
	python3 scripts/port_budgets.py --flat $(PORT_BUDGETS)/flat_slow $(PORT_BUDGETS)/flat_fast \
	  --alone $(foreach partition,$(PARTITIONS),$(PORT_BUDGETS)/$(partition)_slow $(PORT_BUDGETS)/$(partition)_fast) \
	  --setup-margin $(BUDGET_SETUP_MARGIN) --hold-margin $(BUDGET_HOLD_MARGIN) $(PORT_BUDGET_COVER) \
	  --out $(PORT_BUDGETS)/summary.txt --pins $(PORT_BUDGETS)/pins.txt
.PHONY: port-budgets

port-budgets-cover:
	@status=0; \
	$(MAKE) --no-print-directory port-budgets PORT_BUDGET_COVER=--cover PORT_BUDGETS=$(BUILD)/port_budgets \
	  > $(BUILD)/port_budgets.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory port-budgets PORT_BUDGET_COVER=--cover PORT_BUDGETS=$(BUILD)/port_budgets_eco \
	  FLAT_TOP_FINAL=$(ECO_WORK)/final FLAT_CHECKER_FINAL=$(CHECKER_ECO_FINAL) \
	  FLAT_SIGNOFF_TOP=$(BUILD)/signoff/aex_top_eco FLAT_SIGNOFF_CHECKER=$(BUILD)/signoff/aex_checker_eco \
	  > $(BUILD)/port_budgets_eco.log 2>&1 || status=1; \
	for revision in port_budgets port_budgets_eco; do \
	  echo "$$revision: $$(tail -n 1 $(BUILD)/$$revision.log)"; \
	  grep "^FAIL" $(BUILD)/$$revision.log || true; \
	done; \
	exit $$status
.PHONY: port-budgets-cover

# PORT REFERENCE
# The register that the top's port budgets count from, as the flow picked it for its last
# repair and as sign-off picked it at SS and at FF, each timed on the routed top with its
# partitions' views in a session with one corner loaded, as sign-off times it. The flow's
# hold margin must cover the gap between the two picks at FF. Runs after sign-off.
PORT_REFERENCE ?= $(BUILD)/port_reference
PORT_REFERENCE_LEVEL ?= aex_top
PORT_REFERENCE_SDC ?= constraints/aex_top.sdc
PORT_REFERENCE_COMPARE ?= flow_route
PORT_REFERENCE_LOGS ?= $(foreach stage,5_1_grt 5_2_route,$(BUILD)/aex_top/logs/asap7/aex_top/base/$(stage).log)
PORT_REFERENCE_VIEWS ?= $(foreach partition,$(PARTITIONS),$(call final,$(partition)))
PORT_REFERENCE_MARGIN ?= $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/common/settings.mk)
port_reference_arguments = --level $(PORT_REFERENCE_LEVEL) --signoff $(BUILD)/signoff/$(PORT_REFERENCE_LEVEL)/timing \
  --sessions $(PORT_REFERENCE) --margin $(PORT_REFERENCE_MARGIN) --compare $(PORT_REFERENCE_COMPARE) \
  --out $(PORT_REFERENCE)/summary.txt $(PORT_REFERENCE_LOGS)

port-reference:
	$(MAKE) --no-print-directory flat-parasitics FLAT=$(PORT_REFERENCE)
	@picks="$$(python3 scripts/port_reference.py $(port_reference_arguments) --picks-only)" || exit 1; \
	for corner in slow fast; do \
	  views=""; for folder in $(PORT_REFERENCE_VIEWS); do views="$$views $$(ls $$folder/*_$$corner.lib)"; done; \
	  REF_INPUTS=$(abspath $(PORT_REFERENCE))/inputs REF_TOP=aex_top REF_CLOCK=core_clk REF_CORNER=$$corner \
	  REF_LIBERTY="$$(cat $(PORT_REFERENCE)/inputs/liberty_$$corner.txt) $$views" REF_SDC=$(CURDIR)/$(PORT_REFERENCE_SDC) \
	  REF_PINS="$$picks" REF_OUT=$(abspath $(PORT_REFERENCE))/$$corner.txt \
	  timeout $(FLAT_TIME_LIMIT) taskset -c $(FLAT_CPUS) $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(FLAT_THREADS) \
	    scripts/port_reference.tcl > $(PORT_REFERENCE)/session_$$corner.log 2>&1 \
	    || { tail -5 $(PORT_REFERENCE)/session_$$corner.log; echo "PORT REFERENCE FAIL: the $$corner session stopped"; exit 1; }; \
	done
	python3 scripts/port_reference.py $(port_reference_arguments)
.PHONY: port-reference
