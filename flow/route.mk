# Clock tree, routing and final stages of the bank and the top

# Repair in layout mode, which leaves scan_en free, so that the shift paths get hold repair too
ROUTE_VARIABLES = SIGNOFF_MODE=layout

build/%/4_cts.odb: build/%/3_place.odb flow/cts.tcl flow/scenes.tcl flow/port_buffers.tcl
	$(call PNR_STAGE,$*,cts,$(ROUTE_VARIABLES))

build/%/5_route.odb: build/%/4_cts.odb flow/route.tcl flow/scenes.tcl flow/port_buffers.tcl flow/bank_feed.tcl flow/pdn_%.tcl \
		flow/%.vars.tcl $(CLOCK_ROUTE_HOOK)
	$(call PNR_STAGE,$*,route,$(ROUTE_VARIABLES))

# Mend the last timing and slew misses on the routed database, in two rounds. A level without a miss
# goes on unchanged.
build/%/5_eco_1.odb: build/%/5_route.odb flow/eco.tcl flow/give_back.tcl flow/margin_ends.tcl flow/scenes.tcl flow/port_buffers.tcl \
		$(REPAIR_HOOK) $(ECO_HOOK) $(ECO_FROZEN_HOOK)
	$(call PNR_STAGE,$*,eco,$(ROUTE_VARIABLES) ECO_INPUT=5_route ECO_OUTPUT=5_eco_1,_1)

build/%/5_eco.odb: build/%/5_eco_1.odb
	$(call PNR_STAGE,$*,eco,$(ROUTE_VARIABLES) ECO_INPUT=5_eco_1 ECO_OUTPUT=5_eco,_2)

build/%/6_final.odb: build/%/5_eco.odb flow/finish.tcl flow/merge_gds.py
	$(call PNR_STAGE,$*,finish)

# The top's functional patch. The top is laid out from its layout base (flow/synth.mk), and these
# registers' next state changed in the RTL since (Tondern-OIT specification, "Changes after the
# freeze"). Their fan-in cones are read from the synthesized RTL, with the cells' slow-corner views,
# and built into the routed top before it is finished.
PATCH_REGISTERS_oit_top = u_control.u_restart_sequencer.fragments_clear$$_DFF_P_
PATCH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PATCH_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
	$(wildcard $(PATCH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
	$(wildcard $(PATCH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))
PATCH_BLOCKS = $(PATCH_LIB_DIR)/fakeregfile_64x64.lib $(PATCH_LIB_DIR)/fakeregfile_128x64.lib build/oit_bank/oit_bank_SS.lib

build/oit_top/patch_cells.tcl: build/oit_top/synth.v flow/patch_cone.py build/oit_bank/oit_bank_SS.lib
	$(PATCH_CONE) --register '$(PATCH_REGISTERS_oit_top)' > $@.part
	mv $@.part $@

# The generator must stop on a register that the netlist lacks, and on a cone that reaches a block
PATCH_CONE = python3 flow/patch_cone.py --netlist build/oit_top/synth.v --liberty $(PATCH_LIBERTY) --blocks $(PATCH_BLOCKS)

patch-cone-bad: build/oit_top/synth.v flow/patch_cone.py build/oit_bank/oit_bank_SS.lib
	! $(PATCH_CONE) --register no_such_register > /dev/null 2> build/oit_top/patch_bad_1.log
	grep "no register no_such_register" build/oit_top/patch_bad_1.log
	! $(PATCH_CONE) --register 'u_port_stage0.top_tile_req_valid$$_DFF_P_' > /dev/null 2> build/oit_top/patch_bad_2.log
	grep "reaches the block or macro u_bank0" build/oit_top/patch_bad_2.log

build/oit_top/5_patch.odb: build/oit_top/5_eco.odb build/oit_top/patch_cells.tcl flow/patch.tcl flow/scenes.tcl
	$(call PNR_STAGE,oit_top,patch,$(ROUTE_VARIABLES))

build/oit_top/6_final.odb: build/oit_top/5_patch.odb flow/finish.tcl flow/merge_gds.py build/oit_bank/final.gds
	$(call PNR_STAGE,oit_top,finish,FINISH_INPUT=5_patch)

build/%/final.def build/%/final.gds build/%/final.v build/%/final.spef: build/%/6_final.odb
	@test -f $@

# The top merges the routed bank's layout into its own
build/oit_top/6_final.odb: build/oit_bank/final.gds

# Write the bank's views from the routed bank, one corner a session, because a session with
# several corners gives every view the slow clock-to-output. These rules replace the placed
# views, so the top is placed against the routed bank.
BANK_LIBS = $(PNR_CORNERS:%=build/oit_bank/oit_bank_%.lib)

$(BANK_LIBS): build/oit_bank/oit_bank_%.lib: build/oit_bank/6_final.odb flow/views.tcl
	$(call PNR_STAGE,oit_bank,views,CORNER=$*,_$*)

cts-bank: build/oit_bank/4_cts.odb
route-bank: build/oit_bank/5_route.odb
eco-bank: build/oit_bank/5_eco.odb
finish-bank: build/oit_bank/final.gds $(BANK_LIBS)
cts-top: build/oit_top/4_cts.odb
route-top: build/oit_top/5_route.odb
eco-top: build/oit_top/5_eco.odb
patch-top: build/oit_top/5_patch.odb
finish-top: build/oit_top/final.gds

.PHONY: patch-cone-bad cts-bank route-bank eco-bank finish-bank cts-top route-top eco-top patch-top finish-top

.PRECIOUS: build/%/4_cts.odb build/%/5_route.odb build/%/5_eco_1.odb build/%/5_eco.odb build/%/6_final.odb \
  build/oit_top/5_patch.odb build/oit_top/patch_cells.tcl

# Draw the routed levels into runs/
runs/%_route.png: build/%/final.def flow/pictures.tcl
	DESIGN=$* BUILD_DIR=build/$* STAGE=final IMAGE=$@ $(DRAW) flow/pictures.tcl

pictures: runs/oit_bank_route.png runs/oit_top_route.png
