# POWER BY UNIT
# Every level's power table from a sign-off run, grouped by unit and kind and held to the
# run's own total.
POWER_RUN ?= $(BUILD)/signoff

power-groups:
	python3 scripts/power_groups.py $(POWER_RUN)

# The grouping must pass a small level that reconciles and fail on each broken copy of it,
# and the comparison must fail when one side doesn't reconcile.
POWER_CASES := $(BUILD)/power_cases
POWER_BAD_CASES := missing_report missing_table missing_column bad_line bad_number truncated unreconciled

power-groups-cases:
	@rm -rf $(POWER_CASES)
	python3 tests/cases/power_cases.py $(POWER_CASES)
	@python3 scripts/power_groups.py $(POWER_CASES)/good > /dev/null \
	  || (echo "POWER CASES FAIL: the grouping failed the good level"; exit 1)
	@for case in $(POWER_BAD_CASES); do \
	  if python3 scripts/power_groups.py $(POWER_CASES)/$$case > /dev/null; then \
	    echo "POWER CASES FAIL: the grouping passed the $$case case"; exit 1; \
	  fi; \
	done
	@if python3 scripts/power_groups.py --compare $(POWER_CASES)/good $(POWER_CASES)/unreconciled > /dev/null; then \
	  echo "POWER CASES FAIL: the comparison passed the unreconciled case"; exit 1; \
	fi
	@echo "POWER CASES PASS: the grouping failed every broken case and passed the good level"

.PHONY: power-groups power-groups-cases
