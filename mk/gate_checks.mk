# GATE CHECKS
# The testbench's runs, every plusargs entry of design.json, in a build of their own with two
# sets of checks bound into the checker (tb/gates/). The gate checks hold the checker's gate
# enables to the specification's section Clock gating at every edge. The queue checks stop a
# push into a full stream queue and a pop from an empty one, each armed once its queue's reset
# has been seen asserted. The sign-off bench judges the ports alone, so neither set is in it.
# gate-checks-cases builds each case's RTL copy and passes only when the named check stops some
# run. An entry is CASE:CHECK, or CASE:CHECK:TEST to run only that test's entries.
GATE_CHECKS := $(BUILD)/gate_checks
GATE_JOBS ?= 4
GATE_CASES := pending:gate loss:gate read_gate:gate credit_overflow:overflow:contention grant_empty:underflow:contention

# $(call gate_bench,FOLDER,RTL_ROOT) writes the file list and builds the bench in FOLDER.
gate_bench = mkdir -p $(1) && python3 scripts/gate_checks.py files --out $(1) --rtl-root $(2) && \
  { $(PIN) $(call build_bench,aex_tb,$(1)/files.f,$(1)/obj,$(1)/build.log); echo $$? > $(1)/build.status; }

.PHONY: gate-checks gate-checks-cases

gate-checks:
	@rm -rf $(GATE_CHECKS)/design
	@$(call gate_bench,$(GATE_CHECKS)/design,rtl)
	@$(PIN) python3 scripts/gate_checks.py run --out $(GATE_CHECKS)/design --jobs $(GATE_JOBS)

gate-checks-cases:
	@status=0; for entry in $(GATE_CASES); do \
	  case=$${entry%%:*}; rest=$${entry#*:}; check=$${rest%%:*}; test=$${rest#$$check}; test=$${test#:}; \
	  rm -rf $(GATE_CHECKS)/case_$$case; mkdir -p $(GATE_CHECKS)/case_$$case; \
	  python3 tests/cases/rtl_mutation.py --case $$case --out $(GATE_CHECKS)/case_$$case/rtl || { status=1; continue; }; \
	  $(call gate_bench,$(GATE_CHECKS)/case_$$case,$(GATE_CHECKS)/case_$$case/rtl) || status=1; \
	  echo "gate case $$case:"; \
	  $(PIN) python3 scripts/gate_checks.py run --out $(GATE_CHECKS)/case_$$case --jobs $(GATE_JOBS) \
	    --expect-fail $$check $${test:+--test $$test} || status=1; \
	done; exit $$status

# TRACE FILTER BENCH
# The top's TRACE_LOST at its bound, on the trace filter alone with the count preloaded
# (tb/filter/aex_trace_filter_lost_tb.sv): it must pass on the RTL and fail on a copy whose
# count wraps, the survivor of the sign-off draw that no run of the testbench can reach.
TRACE_FILTER_SIM := $(BUILD)/trace_filter
TRACE_FILTER_TB := aex_trace_filter_lost_tb

# $(call trace_filter_run,NAME,RTL_ROOT,PASS_OR_FAIL)
trace_filter_run = rm -rf $(TRACE_FILTER_SIM)/$(1) && mkdir -p $(TRACE_FILTER_SIM)/$(1) && \
  printf '%s\n' $(2)/aex_pkg.sv $(2)/top/aex_trace_filter.sv tb/filter/$(TRACE_FILTER_TB).sv > $(TRACE_FILTER_SIM)/$(1)/files.f && \
  { $(PIN) $(call simulate,rtl,$(TRACE_FILTER_TB),$(TRACE_FILTER_SIM)/$(1)/files.f,$(TRACE_FILTER_SIM)/$(1)/sim.log); \
    echo $$? > $(TRACE_FILTER_SIM)/$(1)/status; } && \
  python3 scripts/sim_verdict.py bench --expect $(3) --level $(TRACE_FILTER_SIM)/$(1)

trace-filter-bench:
	@status=0; \
	$(call trace_filter_run,rtl,rtl,pass) || status=1; \
	rm -rf $(TRACE_FILTER_SIM)/case_rtl; \
	python3 tests/cases/rtl_mutation.py --case lost_wrap --out $(TRACE_FILTER_SIM)/case_rtl || status=1; \
	$(call trace_filter_run,lost_wrap,$(TRACE_FILTER_SIM)/case_rtl,fail) || status=1; \
	exit $$status

.PHONY: trace-filter-bench
