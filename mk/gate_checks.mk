# CLOCK GATE CHECKS
# The testbench's twelve runs with the checker's gate enables held to the specification's
# section Clock gating at every edge (tb/gates/aex_gate_checks.sv, bound into the checker).
# The sign-off bench judges the ports alone, so these checks run in a build of their own.
# gate-checks-cases runs them on copies of the RTL with a gate held open, and passes only
# when the checks catch each.
GATE_CHECKS := $(BUILD)/gate_checks
GATE_JOBS ?= 4
GATE_CASES := pending loss

# $(call gate_bench,FOLDER,RTL_ROOT) writes the file list and builds the bench in FOLDER.
gate_bench = mkdir -p $(1) && python3 scripts/gate_checks.py files --out $(1) --rtl-root $(2) && \
  { $(PIN) $(call build_bench,aex_tb,$(1)/files.f,$(1)/obj,$(1)/build.log); echo $$? > $(1)/build.status; }

.PHONY: gate-checks gate-checks-cases

gate-checks:
	@rm -rf $(GATE_CHECKS)/design
	@$(call gate_bench,$(GATE_CHECKS)/design,rtl)
	@$(PIN) python3 scripts/gate_checks.py run --out $(GATE_CHECKS)/design --jobs $(GATE_JOBS)

gate-checks-cases:
	@status=0; for case in $(GATE_CASES); do \
	  rm -rf $(GATE_CHECKS)/case_$$case; mkdir -p $(GATE_CHECKS)/case_$$case; \
	  python3 tests/cases/gate_stuck_open.py --case $$case --out $(GATE_CHECKS)/case_$$case/rtl || { status=1; continue; }; \
	  $(call gate_bench,$(GATE_CHECKS)/case_$$case,$(GATE_CHECKS)/case_$$case/rtl) || status=1; \
	  echo "gate case $$case:"; \
	  $(PIN) python3 scripts/gate_checks.py run --out $(GATE_CHECKS)/case_$$case --jobs $(GATE_JOBS) --expect-fail || status=1; \
	done; exit $$status
