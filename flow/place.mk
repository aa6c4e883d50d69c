# Floorplan and placement of the bank and the top

PNR_CORNERS = SS TT FF
DRAW = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Run one stage of one level: $(call PNR_STAGE,level,stage,more variables)
PNR_STAGE = mkdir -p build/$(1) && set -o pipefail && \
	DESIGN=$(1) BUILD_DIR=build/$(1) NETLIST=build/$(1)/synth.v SDC=constraints/$(1).sdc $(3) \
	$(PLACE_ROUTE) flow/$(2).tcl 2>&1 | tee build/$(1)/$(2)$(4).log

PNR_COMMON = flow/setup.tcl flow/timing.tcl

build/%/1_floorplan.odb: build/%/synth.v constraints/%.sdc $(PNR_COMMON) flow/%.vars.tcl \
		flow/floorplan.tcl flow/macros_%.tcl flow/pins_%.tcl flow/scan_swap.tcl
	$(call PNR_STAGE,$*,floorplan)

build/%/2_grid.odb: build/%/1_floorplan.odb flow/grid.tcl flow/pdn_%.tcl
	$(call PNR_STAGE,$*,grid)

build/%/3_place.odb: build/%/2_grid.odb flow/place.tcl flow/port_buffers.tcl
	$(call PNR_STAGE,$*,place)

# Write each corner's view in a session of its own, because a session with several corners
# gives every view the slow clock-to-output
build/oit_bank/oit_bank_%.lib: build/oit_bank/3_place.odb flow/abstract.tcl
	$(call PNR_STAGE,oit_bank,abstract,CORNER=$*,_$*)

build/oit_bank/oit_bank.lef: build/oit_bank/oit_bank_SS.lib

BANK_VIEWS = build/oit_bank/oit_bank.lef $(PNR_CORNERS:%=build/oit_bank/oit_bank_%.lib)

# The top reads the placed bank's abstract and views, and is laid out from its layout base
build/oit_top/1_floorplan.odb: build/oit_top/base/synth.v constraints/oit_top.sdc $(PNR_COMMON) flow/oit_top.vars.tcl \
		flow/floorplan.tcl flow/macros_oit_top.tcl flow/pins_oit_top.tcl flow/scan_swap.tcl $(BANK_VIEWS)
	$(call PNR_STAGE,oit_top,floorplan,NETLIST=build/oit_top/base/synth.v)

place-bank: build/oit_bank/3_place.odb $(BANK_VIEWS)
place-top: build/oit_top/3_place.odb

# Draw small layout pictures into runs/
runs/%_place.png: build/%/3_place.odb flow/pictures.tcl
	DESIGN=$* BUILD_DIR=build/$* IMAGE=$@ $(DRAW) flow/pictures.tcl

pictures: runs/oit_bank_place.png runs/oit_top_place.png

# Hold the placed levels to the floorplan and scan targets
check-floorplan: build/oit_bank/3_place.odb build/oit_top/3_place.odb
	DESIGN=oit_bank BUILD_DIR=build/oit_bank STAGE=2_grid $(PLACE_ROUTE) scripts/check_floorplan.tcl
	DESIGN=oit_bank BUILD_DIR=build/oit_bank STAGE=3_place $(PLACE_ROUTE) scripts/check_floorplan.tcl
	DESIGN=oit_top BUILD_DIR=build/oit_top STAGE=3_place $(PLACE_ROUTE) scripts/check_floorplan.tcl

.PHONY: place-bank place-top pictures check-floorplan

.PRECIOUS: build/%/1_floorplan.odb build/%/2_grid.odb build/%/3_place.odb build/oit_bank/oit_bank_%.lib
