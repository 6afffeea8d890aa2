# SCAN SHIFT AND RESET SIMULATION
# Each level's steps record their exit status and never stop make, so that every level
# runs and the verdict judges them all.
SIM_BUILD := $(BUILD)/scan
SIM_THREADS ?= 4
export SIM_THREADS
SIM_LEVELS := aex_agent aex_checker aex_top
aex_top_SCAN_PARTITIONS := aex_agent aex_checker

# A netlist or stitching log can be swapped for a copy, and rtl/ for a copy of the tree.
stitch_report = $(BUILD)/$(1)/logs/asap7/$(1)/base/3_1_place_gp_skip_io.log
scan_netlist = $(or $(SCAN_NETLIST_$(1)),$(call final,$(1))/$(1).v)
scan_report = $(or $(SCAN_REPORT_$(1)),$(call stitch_report,$(1)))
RESET_RTL ?= rtl
reset_rtl = $(patsubst rtl/%,$(RESET_RTL)/%,$($(1)_RTL))

# CELL MODELS
# The kit's models name the RVT cells only, so each is copied once for every flavour the
# netlists use.
KIT_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
CELL_FLAVORS := L R SL
SIM_CELL_MODELS := $(foreach model,$(KIT_CELL_MODELS),$(foreach flavor,$(CELL_FLAVORS),$(SIM_BUILD)/cells/$(basename $(notdir $(model)))_$(flavor).v))

$(SIM_BUILD)/cells.done: $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || (echo "FAIL no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1)
	@rm -rf $(SIM_BUILD)/cells
	@mkdir -p $(SIM_BUILD)/cells
	@for model in $(KIT_CELL_MODELS); do \
	  for flavor in $(CELL_FLAVORS); do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$model > $(SIM_BUILD)/cells/$$(basename $$model .v)_$$flavor.v || exit 1; \
	  done; \
	done
	@touch $@

# SCAN SHIFT
# The netlists are copied first, so that a layout rebuilt meanwhile can't change them
# halfway through.
$(SIM_BUILD)/shift/%/shift.done: $(SIM_BUILD)/cells.done FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "scan shift $*"
	@$(foreach level,$* $($*_SCAN_PARTITIONS),cp $(call scan_netlist,$(level)) $(@D)/$(level).v &&) true; \
	  echo $$? > $(@D)/copy.status
	@python3 scripts/scan_chains.py $(@D)/$*.v --top $* --table $(@D)/chains.hex \
	  $(foreach partition,$($*_SCAN_PARTITIONS),--partition $(@D)/$(partition).v) \
	  $(foreach level,$* $($*_SCAN_PARTITIONS),--report $(level)=$(call scan_report,$(level))) \
	  > $(@D)/trace.log 2>&1; echo $$? > $(@D)/trace.status
	@printf '%s\n' $(SIM_CELL_MODELS) $(wildcard macros/*.sv) rtl/aex_pkg.sv \
	  $(foreach level,$($*_SCAN_PARTITIONS) $*,$(@D)/$(level).v) tb/scan/aex_scan_driver.sv tb/scan/$*_scan_tb.sv > $(@D)/files.f
	@start=$$(date +%s); \
	  $(PIN) $(call simulate,gates,$*_scan_tb,$(@D)/files.f,$(@D)/shift.log,+chains=$(@D)/chains.hex); \
	  echo $$? > $(@D)/shift.status; \
	  echo $$(( $$(date +%s) - start )) > $(@D)/shift.seconds
	@touch $@

scan-shift: $(foreach level,$(SIM_LEVELS),$(SIM_BUILD)/shift/$(level)/shift.done)
	@python3 scripts/sim_verdict.py scan $(foreach level,$(SIM_LEVELS),--level $(SIM_BUILD)/shift/$(level))

$(foreach level,$(SIM_LEVELS),$(eval scan-shift-$(level): $(SIM_BUILD)/shift/$(level)/shift.done ; \
  @python3 scripts/sim_verdict.py scan --level $(SIM_BUILD)/shift/$(level)))

# RESET SIMULATION
$(SIM_BUILD)/reset/%/reset.done: FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "reset simulation $*"
	@printf '%s\n' $(call reset_rtl,$*) $(wildcard macros/*.sv tb/cells/*.sv) tb/reset/aex_reset_monitor.sv \
	  tb/reset/$*_reset_tb.sv > $(@D)/files.f
	@$(PIN) $(call simulate,rtl,$*_reset_tb,$(@D)/files.f,$(@D)/reset.log); echo $$? > $(@D)/reset.status
	@touch $@

reset_source = $(filter %/$(1).sv,$(call reset_rtl,$(1)))

reset-sim: $(foreach level,$(SIM_LEVELS),$(SIM_BUILD)/reset/$(level)/reset.done)
	@python3 scripts/sim_verdict.py reset $(foreach level,$(SIM_LEVELS),--level $(SIM_BUILD)/reset/$(level) $(call reset_source,$(level)))

$(foreach level,$(SIM_LEVELS),$(eval reset-sim-$(level): $(SIM_BUILD)/reset/$(level)/reset.done ; \
  @python3 scripts/sim_verdict.py reset --level $(SIM_BUILD)/reset/$(level) $(call reset_source,$(level))))

.PHONY: scan-shift reset-sim $(foreach level,$(SIM_LEVELS),scan-shift-$(level) reset-sim-$(level))
