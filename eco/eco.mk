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
