# Hand-off views of the frozen levels and of their kit-update ECO

HANDOFF ?= build/handoff
HANDOFF_LEVELS = oit_bank oit_top
HANDOFF_MODES = func shift

# Each version's routed levels, and the platform that its views are timed with
HANDOFF_SOURCE_frozen = build
HANDOFF_SOURCE_eco = $(ECO_HOME)
HANDOFF_FLOW_frozen = $(FLOW_HOME)
HANDOFF_FLOW_eco = $(abspath $(ECO_FLOW_HOME))
HANDOFF_KIT_frozen = installed ASAP7 kit, $(KIT_HOME)
HANDOFF_KIT_eco = updated ASAP7 kit, $(KIT_HOME) with $(KIT_ECO)

# Run one hand-off session: $(call HANDOFF_STEP,version,level,script,more variables,log name)
HANDOFF_STEP = set -o pipefail && \
	DESIGN=$(2) BUILD_DIR=$(HANDOFF)/work/$(1)/$(2) SDC=constraints/$(2).sdc FLOW_HOME=$(HANDOFF_FLOW_$(1)) $(4) \
	$(PLACE_ROUTE) $(3) 2>&1 | tee $(HANDOFF)/work/$(1)/$(2)/$(5).log

# The sessions read each level through a folder of links, beside the bank of the same version,
# because the flow's scripts take a block's views from the folder next to the level's own. They write
# only into that folder and the hand-off. The frozen levels are followed through the ECO's notes of
# their databases, so that no rule here can start the frozen flow.
define HANDOFF_VERSION
$(HANDOFF)/work/$(1)/oit_bank/links.txt: $(if $(filter eco,$(1)),$(ECO_BANK)/6_final.odb $(ECO_BANK_VIEWS),$(ECO_BANK)/frozen.txt)
	mkdir -p $$(@D)
	for file in 6_final.odb final.spef oit_bank.lef $(ECO_CORNERS:%=oit_bank_%.lib); do \
	  test -f $(HANDOFF_SOURCE_$(1))/oit_bank/$$$$file; \
	  ln -sfn $$(abspath $(HANDOFF_SOURCE_$(1)))/oit_bank/$$$$file $$(@D)/; \
	done
	find $$(@D) -type l -printf '%f -> %l\n' | sort > $$@

$(HANDOFF)/work/$(1)/oit_top/links.txt: $(if $(filter eco,$(1)),$(ECO_TOP)/6_final.odb,$(ECO_TOP)/frozen.txt)
	mkdir -p $$(@D)
	for file in 6_final.odb final.spef; do \
	  test -f $(HANDOFF_SOURCE_$(1))/oit_top/$$$$file; \
	  ln -sfn $$(abspath $(HANDOFF_SOURCE_$(1)))/oit_top/$$$$file $$(@D)/; \
	done
	find $$(@D) -type l -printf '%f -> %l\n' | sort > $$@

# Write the top's views with the flow's own view script, one corner a session
$(ECO_CORNERS:%=$(HANDOFF)/work/$(1)/oit_top/oit_top_%.lib): $(HANDOFF)/work/$(1)/oit_top/oit_top_%.lib: \
		$(HANDOFF)/work/$(1)/oit_top/links.txt $(HANDOFF)/work/$(1)/oit_bank/links.txt flow/views.tcl
	$$(call HANDOFF_STEP,$(1),oit_top,flow/views.tcl,CORNER=$$*,views_$$*)

$(HANDOFF)/work/$(1)/oit_top/oit_top.lef: $(HANDOFF)/work/$(1)/oit_top/oit_top_SS.lib
	test -s $$@

# Write each level's constraints in each mode
$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_MODES:%=$(HANDOFF)/$(1)/$(level)/$(level)_%.sdc)): \
		$(HANDOFF)/$(1)/%.sdc: $(HANDOFF)/work/$(1)/oit_bank/links.txt $(HANDOFF)/work/$(1)/oit_top/links.txt \
		eco/handoff_sdc.tcl
	mkdir -p $$(@D)
	$$(call HANDOFF_STEP,$(1),$$(notdir $$(@D)),eco/handoff_sdc.tcl,SIGNOFF_MODE=$$(lastword $$(subst _, ,$$*)) \
	  OUT=$$(@D),sdc_$$(notdir $$*))

# Gather the layouts, abstracts, timing views, netlists and wires, and list them with the kit
$(HANDOFF)/$(1)/MANIFEST.txt: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_MODES:%=$(HANDOFF)/$(1)/$(level)/$(level)_%.sdc)) \
		$(ECO_CORNERS:%=$(HANDOFF)/work/$(1)/oit_top/oit_top_%.lib) $(HANDOFF)/work/$(1)/oit_top/oit_top.lef
	for level in $(HANDOFF_LEVELS); do \
	  source=$(HANDOFF_SOURCE_$(1))/$$$$level; \
	  views=$$$$source; \
	  if [ $$$$level = oit_top ]; then views=$(HANDOFF)/work/$(1)/oit_top; fi; \
	  target=$(HANDOFF)/$(1)/$$$$level; \
	  mkdir -p $$$$target; \
	  cp $$$$source/final.gds $$$$target/$$$$level.gds; \
	  cp $$$$source/final.v $$$$target/$$$$level.v; \
	  cp $$$$views/$$$$level.lef $$$$target/$$$$level.lef; \
	  for corner in $(ECO_CORNERS); do \
	    cp $$$$views/$$$${level}_$$$$corner.lib $$$$target/$$$${level}_$$$$corner.lib; \
	    cp $$$$source/final.spef $$$$target/$$$${level}_$$$$corner.spef; \
	  done; \
	done
	{ echo "# $(1) levels, timed and extracted with the $(HANDOFF_KIT_$(1))"; \
	  for level in $(HANDOFF_LEVELS); do \
	    stat -L -c '# from %n, %s bytes, written %y' $(HANDOFF)/work/$(1)/$$$$level/6_final.odb; \
	  done; \
	  cd $(HANDOFF)/$(1) && find . -type f ! -name 'MANIFEST.txt*' -printf '%P\n' | sort | xargs sha256sum; } > $$@.part
	mv $$@.part $$@
	@echo "handoff: $(1): $$$$(grep -vc '^#' $$@) files in $(HANDOFF)/$(1)"
endef

$(foreach version,frozen eco,$(eval $(call HANDOFF_VERSION,$(version))))

handoff: $(HANDOFF)/frozen/MANIFEST.txt $(HANDOFF)/eco/MANIFEST.txt

.PHONY: handoff
