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
