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
finish-top: build/oit_top/final.gds

.PHONY: cts-bank route-bank eco-bank finish-bank cts-top route-top eco-top finish-top

.PRECIOUS: build/%/4_cts.odb build/%/5_route.odb build/%/5_eco_1.odb build/%/5_eco.odb build/%/6_final.odb

# Draw the routed levels into runs/
runs/%_route.png: build/%/final.def flow/pictures.tcl
	DESIGN=$* BUILD_DIR=build/$* STAGE=final IMAGE=$@ $(DRAW) flow/pictures.tcl

pictures: runs/oit_bank_route.png runs/oit_top_route.png
