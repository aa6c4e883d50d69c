# Equivalence of the netlists and the RTL

# Design facts for the proofs
EQUIV_HELD = scan_en test_mode
EQUIV_SCAN_OUTPUTS = scan_out
EQUIV_SCAN_BOX_INPUTS = scan_in
EQUIV_CLOCKS_oit_bank = clk
EQUIV_CLOCKS_oit_top = clk hclk
EQUIV_BOXES_oit_top = oit_bank

# Take the last stage that the flow reaches, and the levels from another run folder if given
EQUIV_STAGE ?= 6_final
EQUIV_RUN_DIR ?= build

# Write the netlist of a placed or routed level
build/equiv/%.v: $(EQUIV_RUN_DIR)/%.odb flow/write_netlist.tcl
	mkdir -p $(@D)
	DATABASE=$< NETLIST_OUT=$@ $(PLACE_ROUTE) flow/write_netlist.tcl

# Prove the synthesized netlist first, then the last one of the flow
equiv-bank: $(EQUIV_RUN_DIR)/oit_bank/synth.v build/equiv/oit_bank/$(EQUIV_STAGE).v
	$(call EQUIV_PROVE,oit_bank,$(EQUIV_RUN_DIR)/oit_bank/synth.v,synth,$(EQUIV_RUN_DIR)/oit_bank/stages)
	$(call EQUIV_PROVE,oit_bank,build/equiv/oit_bank/$(EQUIV_STAGE).v,$(EQUIV_STAGE),$(EQUIV_RUN_DIR)/oit_bank/stages)

equiv-top: $(EQUIV_RUN_DIR)/oit_top/synth.v build/equiv/oit_top/$(EQUIV_STAGE).v
	$(call EQUIV_PROVE,oit_top,$(EQUIV_RUN_DIR)/oit_top/synth.v,synth,$(EQUIV_RUN_DIR)/oit_top/stages)
	$(call EQUIV_PROVE,oit_top,build/equiv/oit_top/$(EQUIV_STAGE).v,$(EQUIV_STAGE),$(EQUIV_RUN_DIR)/oit_top/stages)

equiv: equiv-bank equiv-top

.PHONY: equiv equiv-bank equiv-top

# The top's layout base leaves out the functional patch, so its proof against the RTL must fail with
# a difference: this shows that the proofs of the patched top see the patched registers
equiv-top-base-bad: build/oit_top/base/synth.v
	if $(call EQUIV_PROVE,oit_top,build/oit_top/base/synth.v,base,build/oit_top/base/stages); then \
	  echo "equiv: the layout base passed against the RTL"; exit 1; \
	fi
	grep -q "equiv: oit_top base not equivalent" $(EQUIV_WORK)/oit_top/base.progress
	echo "equiv: the layout base differs from the RTL, as it must"

.PHONY: equiv-top-base-bad
