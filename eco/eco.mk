# Late kit update for the ECO

PYTHON ?= python3
KIT_HOME ?= $(FLOW_HOME)/platforms/asap7
KIT_ECO ?= build/kit_eco
KIT_BAD ?= build/kit_eco_bad
KIT_LEVELS ?= oit_bank oit_top

# Write the updated kit
# The installed kit stays as it is. The summary is written last, so a failed run leaves no target.
kit-update: $(KIT_ECO)/kit_update.txt

$(KIT_ECO)/kit_update.txt: eco/kit_update.py
	mkdir -p $(KIT_ECO)
	$(PYTHON) eco/kit_update.py --kit $(KIT_HOME) --out $(KIT_ECO) 2>&1 | tee $(KIT_ECO)/kit_update.log

$(KIT_ECO)/banned_cells.txt $(KIT_ECO)/dont_use.tcl $(KIT_ECO)/setRC.tcl $(KIT_ECO)/rcx_patterns.rules: $(KIT_ECO)/kit_update.txt
	test -s $@

# Run the update on broken copies of the kit, each of which it must refuse
# Unchanged files are links into the installed kit. In no_xp33 the LVT libraries at FF call their
# xp33 cells xp34, no_rules has no extraction rules, and in short_table one capacitance table is a
# row short.
KIT_BAD_CASES = no_xp33 no_rules short_table
KIT_BAD_SAYS_no_xp33 = 'xp33 drive' in LVT FF
KIT_BAD_SAYS_no_rules = missing in the kit: .*rcx_patterns.rules
KIT_BAD_SAYS_short_table = a DIST row needs 4 numbers

kit-update-bad: eco/kit_update.py
	rm -rf $(KIT_BAD)
	for case in $(KIT_BAD_CASES); do \
	  mkdir -p $(KIT_BAD)/$$case/lib/NLDM; \
	  ln -s $(KIT_HOME)/lib/NLDM/asap7sc7p5t_* $(KIT_BAD)/$$case/lib/NLDM/; \
	  ln -s $(KIT_HOME)/setRC.tcl $(KIT_HOME)/rcx_patterns.rules $(KIT_BAD)/$$case/; \
	done
	for source in $(KIT_HOME)/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2*; do \
	  target=$(KIT_BAD)/no_xp33/lib/NLDM/$$(basename $$source); \
	  rm $$target; \
	  case $$source in \
	    *.gz) zcat $$source | sed 's/xp33_ASAP7/xp34_ASAP7/g' | gzip -1 > $$target ;; \
	    *) sed 's/xp33_ASAP7/xp34_ASAP7/g' $$source > $$target ;; \
	  esac; \
	done
	rm $(KIT_BAD)/no_rules/rcx_patterns.rules
	rm $(KIT_BAD)/short_table/rcx_patterns.rules
	awk '/^Metal 2 OVER 0$$/ { table = 1 } table && /^0\.036 / { table = 0; next } { print }' \
	  $(KIT_HOME)/rcx_patterns.rules > $(KIT_BAD)/short_table/rcx_patterns.rules
	for case in $(KIT_BAD_CASES); do \
	  if $(PYTHON) eco/kit_update.py --kit $(KIT_BAD)/$$case --out $(KIT_BAD)/$$case.out > $(KIT_BAD)/$$case.log 2>&1; then \
	    echo "kit_update: $$case was taken"; exit 1; \
	  fi; \
	  grep FAIL $(KIT_BAD)/$$case.log; \
	done
	grep -q "$(KIT_BAD_SAYS_no_xp33)" $(KIT_BAD)/no_xp33.log
	grep -q "$(KIT_BAD_SAYS_no_rules)" $(KIT_BAD)/no_rules.log
	grep -q "$(KIT_BAD_SAYS_short_table)" $(KIT_BAD)/short_table.log
	@echo "kit_update: every broken kit was refused"

# Count banned cells in the ECO's netlists, or in others by KIT_NETLISTS
# The netlists are not made prerequisites, so that a check never starts a layout run.
KIT_NETLISTS ?= $(foreach level,$(KIT_LEVELS),$(level)=build/$(level)_eco/final.v)

banned-cells: $(KIT_ECO)/banned_cells.txt
	$(PYTHON) scripts/banned_cells.py --banned $< $(KIT_NETLISTS)

banned-cells-frozen: $(KIT_ECO)/banned_cells.txt
	$(PYTHON) scripts/banned_cells.py --banned $< $(foreach level,$(KIT_LEVELS),$(level)=build/$(level)/final.v)

# Feed the check a bank netlist with two banned cells, a cut netlist, a missing one and an empty list
banned-cells-bad: $(KIT_ECO)/banned_cells.txt
	mkdir -p $(KIT_ECO)/bad
	sed -e '0,/^ *AOI22xp5_ASAP7_75t_R /s//AOI22xp33_ASAP7_75t_R /' \
	    -e '0,/^ *OAI21xp5_ASAP7_75t_L /s//OAI21xp33_ASAP7_75t_L /' \
	  build/oit_bank/final.v > $(KIT_ECO)/bad/oit_bank.v
	head -c 1000000 build/oit_bank/final.v > $(KIT_ECO)/bad/oit_bank_cut.v
	: > $(KIT_ECO)/bad/empty.txt
	if $(PYTHON) scripts/banned_cells.py --banned $< oit_bank=$(KIT_ECO)/bad/oit_bank.v; then exit 1; fi
	if $(PYTHON) scripts/banned_cells.py --banned $< oit_bank=$(KIT_ECO)/bad/oit_bank_cut.v; then exit 1; fi
	if $(PYTHON) scripts/banned_cells.py --banned $< oit_bank=$(KIT_ECO)/bad/missing.v; then exit 1; fi
	if $(PYTHON) scripts/banned_cells.py --banned $(KIT_ECO)/bad/empty.txt oit_bank=build/oit_bank/final.v; then exit 1; fi
	@echo "banned_cells: every bad input failed"

# Run the bank's early sign-off with the updated kit on a placed bank that holds a banned cell
# The cell has no view in the updated Liberty, so the constraint check must fail on it.
kit-signoff-bad: $(KIT_ECO)/kit_update.txt
	mkdir -p $(KIT_ECO)/bad
	sed '0,/^\( *- [^ ]* \)AOI22xp5_ASAP7_75t_R /s//\1AOI22xp33_ASAP7_75t_R /' build/oit_bank/3_place.def \
	  > $(KIT_ECO)/bad/oit_bank_banned.def
	if signoff run signoff/oit_bank_eco.toml --early $(KIT_ECO)/bad/oit_bank_banned.def -j 4 \
	    --out $(KIT_ECO)/early_bank_banned > $(KIT_ECO)/bad/early_bank_banned.log 2>&1; then \
	  echo "kit_update: the early run took a banned cell"; exit 1; \
	fi
	grep 'no Liberty view: AOI22xp33_ASAP7_75t_R' $(KIT_ECO)/bad/early_bank_banned.log

# Extract the routed bank with the installed and the updated rules, and compare net capacitance
KIT_EXTRACT ?= $(KIT_ECO)/extract
KIT_EXTRACT_ODB ?= build/oit_bank/6_final.odb

kit-extract: $(KIT_ECO)/rcx_patterns.rules eco/extract.tcl eco/compare_caps.py
	test -f $(KIT_EXTRACT_ODB)
	mkdir -p $(KIT_EXTRACT)
	ODB=$(KIT_EXTRACT_ODB) RULES=$(KIT_HOME)/rcx_patterns.rules SPEF=$(KIT_EXTRACT)/installed.spef \
	  LAYERS=$(KIT_EXTRACT)/lengths.txt $(PLACE_ROUTE) eco/extract.tcl 2>&1 | tee $(KIT_EXTRACT)/installed.log
	ODB=$(KIT_EXTRACT_ODB) RULES=$(KIT_ECO)/rcx_patterns.rules SPEF=$(KIT_EXTRACT)/updated.spef \
	  LAYERS=$(KIT_EXTRACT)/lengths.txt $(PLACE_ROUTE) eco/extract.tcl 2>&1 | tee $(KIT_EXTRACT)/updated.log
	$(PYTHON) eco/compare_caps.py --lengths $(KIT_EXTRACT)/lengths.txt --before $(KIT_EXTRACT)/installed.spef \
	  --after $(KIT_EXTRACT)/updated.spef 2>&1 | tee $(KIT_EXTRACT)/compare.txt

# Hold the ECO's sign-off configurations to the locked limits
kit-lock: $(KIT_ECO)/kit_update.txt
	for level in $(KIT_LEVELS); do \
	  signoff validate signoff/$${level}_eco.toml; \
	  signoff run signoff/$${level}_eco.toml --only lock --out $(KIT_ECO)/lockcheck_$$level; \
	done

# Check the signed-off placed levels' constraints against the updated Liberty
# The top reads the signed-off bank's views until the bank's ECO has written its own.
kit-early: $(KIT_ECO)/kit_update.txt
	signoff run signoff/oit_bank_eco.toml --early build/oit_bank/3_place.def -j 4 --out $(KIT_ECO)/early_bank
	signoff run signoff/oit_top_eco.toml -D bank=build/oit_bank --early build/oit_top/3_place.def -j 4 \
	  --out $(KIT_ECO)/early_top

.PHONY: kit-update kit-update-bad banned-cells banned-cells-frozen banned-cells-bad kit-signoff-bad kit-extract kit-lock kit-early

# ECO stage of the kit update
# Each level's ECO works in $(ECO_HOME)/<level>, beside the other level's, because the flow's scripts
# read a hardened block's views from the folder next to their own. build/<level>_eco links to it.
ECO_HOME ?= build/h_eco
ECO_FLOW_HOME = $(ECO_HOME)/flow
ECO_KIT = $(ECO_FLOW_HOME)/platforms/asap7
ECO_KIT_STAMP = $(ECO_KIT)/kit_links.txt
ECO_BANK = $(ECO_HOME)/oit_bank
ECO_TOP = $(ECO_HOME)/oit_top
ECO_CORNERS = SS TT FF

# Run one ECO step of one level: $(call ECO_STEP,level,script,more variables,log name,folder)
ECO_STEP = mkdir -p $(or $(5),$(ECO_HOME)/$(1)) && set -o pipefail && \
	DESIGN=$(1) BUILD_DIR=$(or $(5),$(ECO_HOME)/$(1)) NETLIST=$(or $(5),$(ECO_HOME)/$(1))/synth.v \
	SDC=constraints/$(1).sdc FLOW_HOME=$(abspath $(ECO_FLOW_HOME)) $(3) \
	$(PLACE_ROUTE) $(2) 2>&1 | tee $(or $(5),$(ECO_HOME)/$(1))/$(4).log

# Lay out the platform of the updated kit as links: the installed kit's files, with the updated
# Liberty, layer parasitics and extraction rules in place of its own. The flow's scripts then read the
# updated kit through $$platform unchanged.
$(ECO_KIT_STAMP): $(KIT_ECO)/kit_update.txt
	rm -rf $(ECO_FLOW_HOME)
	mkdir -p $(ECO_KIT)/lib/NLDM
	for entry in $(KIT_HOME)/*; do \
	  case $${entry##*/} in lib|setRC.tcl|rcx_patterns.rules) ;; *) ln -s $$entry $(ECO_KIT)/ ;; esac; \
	done
	for entry in $(KIT_HOME)/lib/*; do \
	  [ "$${entry##*/}" = NLDM ] || ln -s $$entry $(ECO_KIT)/lib/; \
	done
	ln -s $(KIT_HOME)/lib/NLDM/* $(ECO_KIT)/lib/NLDM/
	updated=0; \
	for file in $(abspath $(KIT_ECO))/lib/*; do \
	  name=$${file##*/}; \
	  if [ ! -L $(ECO_KIT)/lib/NLDM/$$name ]; then echo "eco: $$name is not a file of the installed kit"; exit 1; fi; \
	  ln -sfn $$file $(ECO_KIT)/lib/NLDM/$$name; \
	  updated=$$((updated + 1)); \
	done; \
	if [ $$updated -ne 45 ]; then echo "eco: $$updated updated Liberty files, where 45 are due"; exit 1; fi
	ln -s $(abspath $(KIT_ECO))/setRC.tcl $(abspath $(KIT_ECO))/rcx_patterns.rules $(ECO_KIT)/
	find $(ECO_FLOW_HOME) -type l -lname '$(abspath $(KIT_ECO))/*' -printf '%P -> %l\n' | sort > $@.part
	mv $@.part $@
	@echo "eco: $$(wc -l < $@) files of the updated kit in $(ECO_KIT)"

# Note each frozen database that an ECO starts from, and rewrite the note only when the database
# changes. The note stands in for the database as a prerequisite, because a rule on
# build/<level>/6_final.odb would start the frozen flow of that level.
ECO_FROZEN_NOTES = $(ECO_BANK)/frozen.txt $(ECO_TOP)/frozen.txt

$(ECO_FROZEN_NOTES): $(ECO_HOME)/%/frozen.txt: FORCE
	mkdir -p $(@D)
	test -f build/$*/6_final.odb
	stat -c '%n %s %Y' build/$*/6_final.odb build/$*/final.v build/$*/synth.v > $@.part
	if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; fi

FORCE:

# Copy the frozen synthesized netlist, which the ECO keeps
$(ECO_BANK)/synth.v $(ECO_TOP)/synth.v: $(ECO_HOME)/%/synth.v: $(ECO_HOME)/%/frozen.txt
	cp build/$*/synth.v $@

# Extract the frozen routed level with the updated rules
$(ECO_BANK)/frozen_kit.spef $(ECO_TOP)/frozen_kit.spef: $(ECO_HOME)/%/frozen_kit.spef: \
		$(ECO_HOME)/%/frozen.txt $(ECO_KIT_STAMP) eco/extract.tcl
	set -o pipefail; ODB=build/$*/6_final.odb RULES=$(ECO_KIT)/rcx_patterns.rules SPEF=$@.part \
	  LAYERS=$(ECO_HOME)/$*/frozen_lengths.txt $(PLACE_ROUTE) eco/extract.tcl 2>&1 | tee $(ECO_HOME)/$*/frozen_kit.log
	mv $@.part $@

# Replace banned cells, repair and route the changed nets
ECO_STAGE_SCRIPTS = eco/eco_stage.tcl eco/banned.tcl flow/setup.tcl flow/scenes.tcl flow/timing.tcl \
	$(REPAIR_HOOK) $(ECO_HOOK) $(KIT_ECO)/banned_cells.txt $(KIT_ECO)/dont_use.tcl
ECO_STAGE_VARIABLES = $(ROUTE_VARIABLES) KIT_HOME=$(KIT_HOME) BANNED_CELLS=$(KIT_ECO)/banned_cells.txt \
	KIT_DONT_USE=$(KIT_ECO)/dont_use.tcl

# The second and third rounds mend what the round before broke in its routing, such as a new buffer
# whose routed net came out longer than its estimate: on T16 the second round's buffer on a corridor
# net 25 um long was routed over 214 um, around the crowded edge of bank 2, and left -33.9 ps, which a
# third round mended. A round with nothing to mend passes the database on.
$(ECO_BANK)/5_eco_1.odb $(ECO_TOP)/5_eco_1.odb: $(ECO_HOME)/%/5_eco_1.odb: $(ECO_HOME)/%/frozen_kit.spef \
		$(ECO_HOME)/%/synth.v $(ECO_STAGE_SCRIPTS)
	$(call ECO_STEP,$*,eco/eco_stage.tcl,$(ECO_STAGE_VARIABLES) START_ODB=build/$*/6_final.odb \
	  START_SPEF=$(ECO_HOME)/$*/frozen_kit.spef ECO_OUT=5_eco_1,eco_1)

$(ECO_BANK)/5_eco_2.odb $(ECO_TOP)/5_eco_2.odb: $(ECO_HOME)/%/5_eco_2.odb: $(ECO_HOME)/%/5_eco_1.odb $(ECO_STAGE_SCRIPTS)
	$(call ECO_STEP,$*,eco/eco_stage.tcl,$(ECO_STAGE_VARIABLES) START_ODB=$(ECO_HOME)/$*/5_eco_1.odb \
	  START_SPEF=$(ECO_HOME)/$*/5_eco_1.spef ECO_OUT=5_eco_2,eco_2)

$(ECO_BANK)/5_eco.odb $(ECO_TOP)/5_eco.odb: $(ECO_HOME)/%/5_eco.odb: $(ECO_HOME)/%/5_eco_2.odb $(ECO_STAGE_SCRIPTS)
	$(call ECO_STEP,$*,eco/eco_stage.tcl,$(ECO_STAGE_VARIABLES) START_ODB=$(ECO_HOME)/$*/5_eco_2.odb \
	  START_SPEF=$(ECO_HOME)/$*/5_eco_2.spef ECO_OUT=5_eco,eco_3)

# Fill, check, write and extract with the flow's own final stage
$(ECO_BANK)/6_final.odb $(ECO_TOP)/6_final.odb: $(ECO_HOME)/%/6_final.odb: $(ECO_HOME)/%/5_eco.odb \
		flow/finish.tcl flow/merge_gds.py
	$(call ECO_STEP,$*,flow/finish.tcl,,finish)

# Write the bank's views from its ECO, one corner a session, as the frozen flow does
ECO_BANK_LIBS = $(ECO_CORNERS:%=$(ECO_BANK)/oit_bank_%.lib)
ECO_BANK_VIEWS = $(ECO_BANK)/oit_bank.lef $(ECO_BANK_LIBS)

$(ECO_BANK_LIBS): $(ECO_BANK)/oit_bank_%.lib: $(ECO_BANK)/6_final.odb flow/views.tcl
	$(call ECO_STEP,oit_bank,flow/views.tcl,CORNER=$*,views_$*)

$(ECO_BANK)/oit_bank.lef: $(ECO_BANK)/oit_bank_SS.lib
	test -s $@

# The top reads the bank's ECO views and merges its ECO layout
$(ECO_TOP)/5_eco_1.odb: $(ECO_BANK_VIEWS)
$(ECO_TOP)/6_final.odb: $(ECO_BANK)/6_final.odb

build/oit_bank_eco build/oit_top_eco: build/%_eco:
	ln -sfn $(notdir $(ECO_HOME))/$* $@

kit-eco-bank: $(ECO_BANK)/6_final.odb $(ECO_BANK_VIEWS) build/oit_bank_eco
kit-eco-top: $(ECO_TOP)/6_final.odb build/oit_top_eco
kit-eco: kit-eco-bank kit-eco-top

.PHONY: FORCE kit-eco-bank kit-eco-top kit-eco
.PRECIOUS: $(ECO_HOME)/%/frozen_kit.spef $(ECO_HOME)/%/5_eco_1.odb $(ECO_HOME)/%/5_eco_2.odb $(ECO_HOME)/%/5_eco.odb $(ECO_HOME)/%/6_final.odb

# Check each recipe for a banned cell without an allowed twin against the installed kit's functions,
# and feed the check a recipe with one pin on the wrong input
kit-eco-recipes:
	KIT_HOME=$(KIT_HOME) tclsh eco/check_recipes.tcl

kit-eco-recipes-bad:
	mkdir -p $(ECO_HOME)/recipes_bad
	echo 'dict set banned_recipes AOI222 {{AO22x1 t {A1 A1 A2 A2 B1 B1 B2 B2}} {AOI21xp5 Y {A1 C1 A2 C1 B t}}}' \
	  > $(ECO_HOME)/recipes_bad/wrong_pin.tcl
	if KIT_HOME=$(KIT_HOME) RECIPES=$(ECO_HOME)/recipes_bad/wrong_pin.tcl tclsh eco/check_recipes.tcl \
	    > $(ECO_HOME)/recipes_bad/wrong_pin.log 2>&1; then \
	  echo "check_recipes: the wrong recipe was taken"; exit 1; \
	fi
	cat $(ECO_HOME)/recipes_bad/wrong_pin.log
	grep -q 'FAIL, banned: the recipe for AOI222 differs' $(ECO_HOME)/recipes_bad/wrong_pin.log

# Check that each ECO kept the frozen level's die, rows, tracks, macro places and port shapes
kit-eco-kept:
	$(PYTHON) eco/check_kept.py oit_bank=build/oit_bank/final.def:$(ECO_BANK)/final.def \
	  oit_top=build/oit_top/final.def:$(ECO_TOP)/final.def

# Feed the check a bank with one register file moved, one with a port pin moved, and the bank's file
# cut among its cells and among its wires
ECO_KEPT_BAD = $(ECO_HOME)/kept_bad

kit-eco-kept-bad:
	mkdir -p $(ECO_KEPT_BAD)
	sed '0,/^\( *- [^ ]* fakeregfile_64x64 + FIXED ( \)\([0-9]*\)/s//\1108\2/' $(ECO_BANK)/final.def \
	  > $(ECO_KEPT_BAD)/macro_moved.def
	awk '/^PINS/ { pins = 1 } pins && !done && /PLACED \( [0-9]+ / { sub(/PLACED \( /, "PLACED ( 54"); done = 1 } { print }' \
	  $(ECO_BANK)/final.def > $(ECO_KEPT_BAD)/pin_moved.def
	head -c 5000000 $(ECO_BANK)/final.def > $(ECO_KEPT_BAD)/cut_cells.def
	head -c 40000000 $(ECO_BANK)/final.def > $(ECO_KEPT_BAD)/cut_wires.def
	! cmp -s $(ECO_BANK)/final.def $(ECO_KEPT_BAD)/macro_moved.def
	! cmp -s $(ECO_BANK)/final.def $(ECO_KEPT_BAD)/pin_moved.def
	for case in macro_moved pin_moved cut_cells cut_wires; do \
	  if $(PYTHON) eco/check_kept.py oit_bank=build/oit_bank/final.def:$(ECO_KEPT_BAD)/$$case.def \
	      > $(ECO_KEPT_BAD)/$$case.log 2>&1; then \
	    echo "check_kept: $$case was taken"; exit 1; \
	  fi; \
	  grep 'check_kept:  \|FAIL' $(ECO_KEPT_BAD)/$$case.log; \
	done
	grep -q 'macro .*u_macro changed' $(ECO_KEPT_BAD)/macro_moved.log
	grep -q 'port .* changed' $(ECO_KEPT_BAD)/pin_moved.log
	grep -q 'COMPONENTS section never ends' $(ECO_KEPT_BAD)/cut_cells.log
	grep -q 'ends before END DESIGN' $(ECO_KEPT_BAD)/cut_wires.log
	@echo "check_kept: every bad layout failed"

# Run the bank's ECO on a copy that holds two banned xp33 cells and two banned six-input cells
# The replacement must swap the first two, rebuild the others, and leave no banned cell in the netlist
# that the copy's ECO writes, while the count still fails on the copy itself. The copy is timed on the
# bank's own extracted wires, because the planted cells leave nets open, which extraction refuses.
ECO_PLANTED = $(ECO_HOME)/planted/oit_bank
ECO_DEMO = $(ECO_HOME)/demo/oit_bank

$(ECO_PLANTED)/6_final.odb: $(ECO_BANK)/frozen.txt eco/plant_banned.tcl
	mkdir -p $(@D)
	set -o pipefail; ODB=build/oit_bank/6_final.odb OUT=$(@D) $(PLACE_ROUTE) eco/plant_banned.tcl 2>&1 \
	  | tee $(@D)/plant.log

$(ECO_DEMO)/5_eco.odb: $(ECO_PLANTED)/6_final.odb $(ECO_BANK)/frozen_kit.spef $(ECO_BANK)/synth.v \
		$(ECO_STAGE_SCRIPTS)
	mkdir -p $(@D)
	cp $(ECO_BANK)/synth.v $(@D)/synth.v
	$(call ECO_STEP,oit_bank,eco/eco_stage.tcl,$(ECO_STAGE_VARIABLES) START_ODB=$(ECO_PLANTED)/6_final.odb \
	  START_SPEF=$(ECO_BANK)/frozen_kit.spef ECO_OUT=5_eco,eco,$(@D))

$(ECO_DEMO)/6_final.odb: $(ECO_DEMO)/5_eco.odb flow/finish.tcl flow/merge_gds.py
	$(call ECO_STEP,oit_bank,flow/finish.tcl,,finish,$(@D))

kit-eco-banned-demo: $(ECO_DEMO)/6_final.odb $(KIT_ECO)/banned_cells.txt
	if $(PYTHON) scripts/banned_cells.py --banned $(KIT_ECO)/banned_cells.txt oit_bank=$(ECO_PLANTED)/final.v; then \
	  echo "eco: the planted copy passed the banned cell count"; exit 1; \
	fi
	grep -q '^eco: banned cells: 4 found, 2 swapped, 2 decomposed$$' $(ECO_DEMO)/eco.log
	$(PYTHON) scripts/banned_cells.py --banned $(KIT_ECO)/banned_cells.txt oit_bank=$(ECO_DEMO)/final.v
	@echo "eco: the ECO replaced every planted banned cell"

# Run the flow's final timing gate on the ECO's levels, through the same script and checker as the
# frozen levels, with the updated kit and the bank's ECO views
ECO_FINAL_SESSIONS = $(foreach level,oit_bank oit_top,kit-eco-final-$(level)-func kit-eco-final-$(level)-shift)

$(filter %-func,$(ECO_FINAL_SESSIONS)): kit-eco-final-%-func: $(ECO_KIT_STAMP)
	$(call ECO_STEP,$*,flow/final_timing.tcl,MODE=func LAYOUT_CHECKS=1,final_timing_func)

$(filter %-shift,$(ECO_FINAL_SESSIONS)): kit-eco-final-%-shift: $(ECO_KIT_STAMP)
	$(call ECO_STEP,$*,flow/final_timing.tcl,MODE=shift,final_timing_shift)

kit-eco-final-timing-bank: kit-eco-final-oit_bank-func kit-eco-final-oit_bank-shift
	python3 scripts/check_final.py --layout $(ECO_HOME) --key-suffix _eco --pending signoff/pending oit_bank

kit-eco-final-timing-top: kit-eco-final-oit_top-func kit-eco-final-oit_top-shift
	python3 scripts/check_final.py --layout $(ECO_HOME) --key-suffix _eco --pending signoff/pending oit_top

kit-eco-final-timing: kit-eco-final-timing-bank kit-eco-final-timing-top

# Time the frozen levels on the installed kit with the same gate, for the table of slack before and
# after the ECO. Only the tables and logs are written, into a folder of the ECO's.
ECO_FROZEN_FINAL = $(ECO_HOME)/frozen_final

kit-frozen-final-timing-bank kit-frozen-final-timing-top: kit-frozen-final-timing-%:
	level=oit_$*; mkdir -p $(ECO_FROZEN_FINAL)/$$level; \
	for mode in func shift; do \
	  checks=0; if [ $$mode = func ]; then checks=1; fi; \
	  DESIGN=$$level BUILD_DIR=build/$$level SDC=constraints/$$level.sdc MODE=$$mode LAYOUT_CHECKS=$$checks \
	    OUT=$(ECO_FROZEN_FINAL)/$$level $(PLACE_ROUTE) flow/final_timing.tcl 2>&1 \
	    | tee $(ECO_FROZEN_FINAL)/$$level/final_timing_$$mode.log; \
	done; \
	python3 scripts/check_final.py --layout build --tables $(ECO_FROZEN_FINAL) --pending signoff/pending $$level

# Time the frozen layouts on the updated kit with the same gate: each frozen database with its wires
# extracted by the updated rules, and the top with the bank's ECO views. The folder of links stands
# beside a link to the bank's ECO, where the flow's scripts look for the block's views.
ECO_FROZEN_UPDATED = $(ECO_HOME)/frozen_updated

kit-frozen-updated-timing: $(ECO_BANK)/frozen_kit.spef $(ECO_TOP)/frozen_kit.spef $(ECO_BANK_VIEWS) $(ECO_KIT_STAMP)
	for level in oit_bank oit_top; do \
	  mkdir -p $(ECO_FROZEN_UPDATED)/$$level; \
	  ln -sfn $(abspath build)/$$level/6_final.odb $(ECO_FROZEN_UPDATED)/$$level/6_final.odb; \
	  ln -sfn $(abspath $(ECO_HOME))/$$level/frozen_kit.spef $(ECO_FROZEN_UPDATED)/$$level/final.spef; \
	done
	for file in oit_bank.lef $(ECO_CORNERS:%=oit_bank_%.lib); do \
	  ln -sfn $(abspath $(ECO_BANK))/$$file $(ECO_FROZEN_UPDATED)/oit_bank/$$file; \
	done
	for level in oit_bank oit_top; do \
	  for mode in func shift; do \
	    DESIGN=$$level BUILD_DIR=$(ECO_FROZEN_UPDATED)/$$level SDC=constraints/$$level.sdc MODE=$$mode \
	      FLOW_HOME=$(abspath $(ECO_FLOW_HOME)) $(PLACE_ROUTE) flow/final_timing.tcl 2>&1 \
	      | tee $(ECO_FROZEN_UPDATED)/$$level/final_timing_$$mode.log | grep '^final_timing: [a-z]* [SF]'; \
	  done; \
	done

# Check the bank's ECO for sign-off: lock, frozen interface, macros, grid, routing and slack
kit-eco-signoff-bank:
	signoff run signoff/oit_bank_eco.toml --only lock,frozen,macros,grid,routing,slack -j 4 \
	  --out $(ECO_HOME)/bank_signoff

.PHONY: kit-eco-recipes kit-eco-recipes-bad kit-eco-kept kit-eco-kept-bad kit-eco-banned-demo $(ECO_FINAL_SESSIONS) kit-eco-final-timing-bank kit-eco-final-timing-top \
  kit-eco-final-timing kit-frozen-final-timing-bank kit-frozen-final-timing-top \
  kit-frozen-updated-timing kit-eco-signoff-bank

# Hand-off views of both versions
include eco/handoff.mk

# Prove the ECO's final netlists equal to the RTL, in folders of their own beside the frozen proofs.
# The proofs take the synthesis stages of the frozen levels, whose registers the ECO keeps.
ECO_EQUIV = build/equiv_eco

$(ECO_EQUIV)/%/6_final.v: $(ECO_HOME)/%/6_final.odb flow/write_netlist.tcl
	mkdir -p $(@D)
	DATABASE=$< NETLIST_OUT=$@ $(PLACE_ROUTE) flow/write_netlist.tcl

kit-eco-equiv: $(ECO_EQUIV)/oit_bank/6_final.v $(ECO_EQUIV)/oit_top/6_final.v
	$(call EQUIV_PROVE,oit_bank,$(ECO_EQUIV)/oit_bank/6_final.v,eco_6_final,build/oit_bank/stages)
	$(call EQUIV_PROVE,oit_top,$(ECO_EQUIV)/oit_top/6_final.v,eco_6_final,build/oit_top/stages)

kit-eco-equiv: EQUIV_WORK = $(ECO_EQUIV)

# Build and check the ECO levels in CI
kit-eco-ci: kit-eco
	$(MAKE) banned-cells kit-eco-final-timing kit-eco-equiv kit-update-bad banned-cells-bad

.PHONY: kit-eco-equiv kit-eco-ci
