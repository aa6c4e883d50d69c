# Synthesis of the bank and the top

SYNTH_RTL ?= rtl/oit_pkg.sv $(filter-out rtl/oit_pkg.sv,$(sort $(wildcard rtl/*.sv)))

build/oit_bank/synth.v: $(SYNTH_RTL) constraints/oit_bank.sdc tools/synth.tcl
	$(call SYNTHESIZE,oit_bank,build/oit_bank,constraints/oit_bank.sdc,)

# The banks are hardened, so the top sees them as black boxes.
build/oit_top/synth.v: $(SYNTH_RTL) constraints/oit_top.sdc tools/synth.tcl
	$(call SYNTHESIZE,oit_top,build/oit_top,constraints/oit_top.sdc,oit_bank)

synth-bank: build/oit_bank/synth.v
synth-top: build/oit_top/synth.v

.PHONY: synth-bank synth-top

# The top's layout base: the RTL with the restart sequencer as it stood when the top was laid out.
# The top is placed and routed from this netlist, and the patch stage brings the routed top to the
# RTL. build/oit_top/synth.v stays the synthesized RTL, which sign-off and the proofs compare.
BASE_RTL := $(patsubst rtl/oit_restart_sequencer.sv,rtl/base/oit_restart_sequencer.sv,$(SYNTH_RTL))

build/oit_top/base/synth.v: SYNTH_RTL := $(BASE_RTL)
build/oit_top/base/synth.v: $(BASE_RTL) constraints/oit_top.sdc tools/synth.tcl
	$(call SYNTHESIZE,oit_top,build/oit_top/base,constraints/oit_top.sdc,oit_bank)

synth-top-base: build/oit_top/base/synth.v

.PHONY: synth-top-base
