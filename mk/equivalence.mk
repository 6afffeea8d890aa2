# ECO EQUIVALENCE
# The ECO revision's routed top against the frozen RTL, with the partitions as black boxes on
# both sides and the top's synthesis stages as hints. make signoff runs it among the ECO's own
# checks; CI does not run it.
ECO_NETLIST ?= $(BUILD)/aex_top_eco/final/aex_top.v
ECO_EQUIVALENCE ?= $(BUILD)/aex_top_eco/equivalence
TOP_CLOCKS := core_clk ahb_hclk

# The proof's copy drops taps, fill and decaps, which carry no logic, and the scan outputs,
# which the reference leaves out too.
PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*

.PHONY: equivalence-eco

equivalence-eco: $(ECO_NETLIST) $(BUILD)/aex_top/synth/netlist.v scripts/equivalence_netlist.py
	@mkdir -p $(ECO_EQUIVALENCE)
	python3 scripts/equivalence_netlist.py $(ECO_NETLIST) $(ECO_EQUIVALENCE)/aex_top.v --top aex_top \
	  --remove-port scan_out $(foreach pattern,$(PHYSICAL_CELLS),--drop-cells '$(pattern)')
	$(PIN) $(call prove_equivalent,aex_top,$(ECO_EQUIVALENCE)/aex_top.v,$(BUILD)/aex_top/synth/files.f,$(BUILD)/aex_top/synth/stages,$(ECO_EQUIVALENCE)/proof,$(TOP_CLOCKS),$(aex_top_BLACK_BOXES))

# The fixed checker's routed netlist against the patched RTL, with the patched synthesis's
# stages as hints.
CHECKER_ECO_EQUIVALENCE := $(BUILD)/aex_checker_eco/equivalence
.PHONY: equivalence-checker-eco

equivalence-checker-eco: $(BUILD)/aex_checker_eco/eco.done $(PATCHED)/synth/netlist.v scripts/equivalence_netlist.py
	@mkdir -p $(CHECKER_ECO_EQUIVALENCE)
	python3 scripts/equivalence_netlist.py $(CHECKER_ECO_FINAL)/aex_checker.v $(CHECKER_ECO_EQUIVALENCE)/aex_checker.v \
	  --top aex_checker --remove-port scan_out $(foreach pattern,$(PHYSICAL_CELLS),--drop-cells '$(pattern)')
	$(PIN) $(call prove_equivalent,aex_checker,$(CHECKER_ECO_EQUIVALENCE)/aex_checker.v,$(PATCHED)/synth/files.f,$(PATCHED)/synth/stages,$(CHECKER_ECO_EQUIVALENCE)/proof,core_clk)
