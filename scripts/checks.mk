# Scan shift, four-state and SLVT checks

CHECK_BUILD ?= build/scan
CHECK_LAYOUT ?= build
CHECK_STAGE ?= 6_final

CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_MODELS := models/fakeregfile_64x64.v models/fakeregfile_128x64.v
CHECK_RTL := rtl/oit_pkg.sv $(filter-out rtl/oit_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SCAN_LOG_LINES := sed -n '/^scan_shift\|^\[ERROR\|^Error/p'

checks: scan-check four-state-check slvt-check

# Write each stitched level's netlist, chain table and testbench arguments
$(CHECK_BUILD)/oit_bank.sim.v: $(CHECK_LAYOUT)/oit_bank/$(CHECK_STAGE).odb scripts/scan_shift_sim.tcl
	mkdir -p $(CHECK_BUILD)
	DESIGN=oit_bank ODB=$< OUT=$(CHECK_BUILD)/oit_bank \
	  $(PLACE_ROUTE) scripts/scan_shift_sim.tcl 2>&1 | tee $(CHECK_BUILD)/oit_bank_netlist.log | $(SCAN_LOG_LINES)
	test -s $@

# The top's core chains run on through the banks, so the bank's chain table comes first
$(CHECK_BUILD)/oit_top.sim.v: $(CHECK_LAYOUT)/oit_top/$(CHECK_STAGE).odb $(CHECK_BUILD)/oit_bank.sim.v scripts/scan_shift_sim.tcl
	DESIGN=oit_top ODB=$< OUT=$(CHECK_BUILD)/oit_top BLOCK_CHAINS=$(CHECK_BUILD)/oit_bank.chains \
	  $(PLACE_ROUTE) scripts/scan_shift_sim.tcl 2>&1 | tee $(CHECK_BUILD)/oit_top_netlist.log | $(SCAN_LOG_LINES)
	test -s $@

# Shift a pattern through every chain of each level
scan-check: scan-check-bank scan-check-top

scan-check-bank: $(CHECK_BUILD)/oit_bank.sim.v
	$(call SIM_RUN,$(CELL_MODELS) $(MACRO_MODELS) $< scripts/scan_shift_sim.sv \
	  $$(cat $(CHECK_BUILD)/oit_bank.args),scan_shift_bank_tb,1) 2>&1 | tee $(CHECK_BUILD)/oit_bank_shift.log
	grep -q '^scan_shift: PASS' $(CHECK_BUILD)/oit_bank_shift.log

scan-check-top: $(CHECK_BUILD)/oit_top.sim.v
	$(call SIM_RUN,$(CELL_MODELS) $(MACRO_MODELS) $(CHECK_BUILD)/oit_bank.sim.v $< scripts/scan_shift_sim.sv \
	  $$(cat $(CHECK_BUILD)/oit_top.args),scan_shift_top_tb,1) 2>&1 | tee $(CHECK_BUILD)/oit_top_shift.log
	grep -q '^scan_shift: PASS' $(CHECK_BUILD)/oit_top_shift.log

# Break bank chain 2 in a copy of the netlist, which the check must catch
scan-check-bad: $(CHECK_LAYOUT)/oit_bank/$(CHECK_STAGE).odb scripts/scan_shift_sim.tcl
	mkdir -p $(CHECK_BUILD)
	BREAK_CHAIN=2 DESIGN=oit_bank ODB=$< OUT=$(CHECK_BUILD)/oit_bank_broken \
	  $(PLACE_ROUTE) scripts/scan_shift_sim.tcl 2>&1 | tee $(CHECK_BUILD)/oit_bank_broken_netlist.log | $(SCAN_LOG_LINES)
	$(call SIM_RUN,$(CELL_MODELS) $(MACRO_MODELS) $(CHECK_BUILD)/oit_bank_broken.sim.v scripts/scan_shift_sim.sv \
	  $$(cat $(CHECK_BUILD)/oit_bank_broken.args),scan_shift_bank_tb,1) > $(CHECK_BUILD)/oit_bank_broken_shift.log 2>&1 || true
	grep '^scan_shift: chain\|^scan_shift: [A-Z]' $(CHECK_BUILD)/oit_bank_broken_shift.log || true
	if grep -q '^scan_shift: FAIL' $(CHECK_BUILD)/oit_bank_broken_shift.log \
	    && grep -q 'chain  2 .*expected' $(CHECK_BUILD)/oit_bank_broken_shift.log; then \
	  echo "scan_shift: the broken chain was caught"; \
	else \
	  echo "scan_shift: the broken chain was not caught"; exit 1; \
	fi

# Run each level's RTL from an unknown state through reset and a short run
four-state-check: four-state-check-bank four-state-check-top

four-state-check-bank four-state-check-top: four-state-check-%:
	mkdir -p $(CHECK_BUILD)
	$(call SIM_RUN,$(CHECK_RTL) $(MACRO_MODELS) $(CELL_MODELS) scripts/four_state_sim.sv,four_state_$*_tb,1) \
	  2>&1 | tee $(CHECK_BUILD)/four_state_$*.log
	grep -q '^four_state: PASS' $(CHECK_BUILD)/four_state_$*.log

# Take the resets out of the lane input buffer in a copy of the RTL, which the check must catch
four-state-check-bad:
	mkdir -p $(CHECK_BUILD)/no_reset
	sed -f tests/cases/four_state_no_reset.sed rtl/oit_bank_input.sv > $(CHECK_BUILD)/no_reset/oit_bank_input.sv
	! cmp -s rtl/oit_bank_input.sv $(CHECK_BUILD)/no_reset/oit_bank_input.sv
	$(call SIM_RUN,$(filter-out rtl/oit_bank_input.sv,$(CHECK_RTL)) $(CHECK_BUILD)/no_reset/oit_bank_input.sv \
	  $(MACRO_MODELS) $(CELL_MODELS) scripts/four_state_sim.sv,four_state_bank_tb,1) \
	  > $(CHECK_BUILD)/four_state_no_reset.log 2>&1 || true
	grep '^four_state: [A-Z]\|is unknown' $(CHECK_BUILD)/four_state_no_reset.log || true
	if grep -q '^four_state: FAIL' $(CHECK_BUILD)/four_state_no_reset.log \
	    && grep -q 'is unknown' $(CHECK_BUILD)/four_state_no_reset.log; then \
	  echo "four_state: the missing reset was caught"; \
	else \
	  echo "four_state: the missing reset was not caught"; exit 1; \
	fi

# Count SLVT cells in each level and in all levels
slvt-check: $(CHECK_BUILD)/oit_bank.sim.v $(CHECK_BUILD)/oit_top.sim.v
	tclsh scripts/slvt_share.tcl $(CHECK_BUILD)/oit_bank.v $(CHECK_BUILD)/oit_top.v

slvt-check-bad:
	if tclsh scripts/slvt_share.tcl tests/cases/slvt_over_limit.v; then \
	  echo "slvt_share: the netlist over the limit passed"; exit 1; \
	fi

.PHONY: checks scan-check scan-check-bank scan-check-top scan-check-bad four-state-check \
  four-state-check-bank four-state-check-top four-state-check-bad slvt-check slvt-check-bad

# Time the top with its four banks flat, in each mode at both corners
FLAT_BUILD ?= build/flat
FLAT_LAYOUT ?= build
FLAT_THREADS ?= 2

# Find the registers that the routed top's own timing counts its port budgets from
flat-reference:
	mkdir -p $(FLAT_BUILD)
	rm -f $(FLAT_BUILD)/port_reference.txt
	DESIGN=oit_top BUILD_DIR=$(FLAT_LAYOUT)/oit_top SDC=constraints/oit_top.sdc SIGNOFF_MODE=func OUT=$(FLAT_BUILD) \
	  $(PLACE_ROUTE) scripts/port_reference.tcl 2>&1 | tee $(FLAT_BUILD)/port_reference.log | grep '^port_reference: '

flat-timing: flat-reference
	rm -f $(FLAT_BUILD)/*.summary
	failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    SIGNOFF_MODE=$$mode CORNER=$$corner LAYOUT=$(FLAT_LAYOUT) SDC=constraints/oit_top.sdc OUT=$(FLAT_BUILD) \
	      REFERENCE=$(FLAT_BUILD)/port_reference.txt \
	      THREADS=$(FLAT_THREADS) $(PLACE_ROUTE) scripts/flat_timing.tcl 2>&1 \
	      | tee $(FLAT_BUILD)/$${mode}_$$corner.log | grep --line-buffered '^flat_timing: \|ERROR\|^Error' \
	      || failed=1; \
	  done; \
	done; \
	echo "flat_timing: mode, corner, setup WNS and TNS, hold WNS and TNS (ps)"; \
	cat $(FLAT_BUILD)/*.summary 2>/dev/null || true; \
	exit $$failed

# Let the test mode pass the core reset synchronizer's stages in shift mode, in a copy of the
# constraints, which the synchronizer check must catch
flat-timing-bad: flat-reference
	mkdir -p $(FLAT_BUILD)/bad
	sed 's/set_case_analysis 1 \[get_ports test_mode\]/set_case_analysis 0 [get_ports test_mode]/' \
	  constraints/oit_top.sdc > $(FLAT_BUILD)/bad/oit_top.sdc
	! cmp -s constraints/oit_top.sdc $(FLAT_BUILD)/bad/oit_top.sdc
	SIGNOFF_MODE=shift CORNER=FF LAYOUT=$(FLAT_LAYOUT) SDC=$(FLAT_BUILD)/bad/oit_top.sdc OUT=$(FLAT_BUILD)/bad \
	  REFERENCE=$(FLAT_BUILD)/port_reference.txt THREADS=$(FLAT_THREADS) $(PLACE_ROUTE) scripts/flat_timing.tcl > $(FLAT_BUILD)/bad/shift_FF.log 2>&1 || true
	grep '^flat_timing: ' $(FLAT_BUILD)/bad/shift_FF.log || true
	if grep -q 'timed paths leave the core reset synchronizer' $(FLAT_BUILD)/bad/shift_FF.log; then \
	  echo "flat_timing: the escaping synchronizer paths were caught"; \
	else \
	  echo "flat_timing: the escaping synchronizer paths were not caught"; exit 1; \
	fi

.PHONY: flat-reference flat-timing flat-timing-bad
