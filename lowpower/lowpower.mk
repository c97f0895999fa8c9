# ============================================================================
# lowpower.mk
# Low-power revision: release 1.1's patched RTL with the revision's units on
# top
# ============================================================================
# The low-power revision's RTL (REVISION=lowpower, release 1.3) is the metal
# revision's patched copy with every unit that lowpower/rtl/ holds put in
# place of the patched one of the same name. rtl/, rtl/drop/, eco/ and fast/
# stay as released; the revision's changes live only in lowpower/rtl/.

LOWPOWER_DIR       := build/lowpower
LOWPOWER_RTL       := $(LOWPOWER_DIR)/rtl
LOWPOWER_OWN_FILES := $(sort $(wildcard lowpower/rtl/*.sv))
LOWPOWER_RTL_FILES := $(addprefix $(LOWPOWER_RTL)/,$(notdir $(METAL_SRC_FILES)))

.PHONY: lowpower-rtl lowpower-design-check

lowpower-rtl: $(LOWPOWER_DIR)/rtl.applied

$(LOWPOWER_DIR)/rtl.hash: $(METAL_DIR)/rtl.applied $(METAL_RTL_FILES) $(LOWPOWER_OWN_FILES) design_lowpower.json FORCE
	$(call metal_stamp)

# A fresh copy every time. A unit of the revision must replace one of the
# patched copy, so that no file of its own is left out of the design.
$(LOWPOWER_DIR)/rtl.applied $(LOWPOWER_RTL_FILES) &: $(LOWPOWER_DIR)/rtl.hash
	rm -rf $(LOWPOWER_RTL)
	mkdir -p $(LOWPOWER_RTL)
	cp $(METAL_RTL_FILES) $(LOWPOWER_RTL)/
	@for file in $(LOWPOWER_OWN_FILES); do \
	  test -f $(METAL_RTL)/$$(basename $$file) || { echo "$$file replaces no unit of the patched copy"; exit 1; }; \
	  cp $$file $(LOWPOWER_RTL)/; echo "lowpower-rtl: $$(basename $$file) from lowpower/rtl"; \
	done
	touch $(LOWPOWER_DIR)/rtl.applied

# design_lowpower.json lists the revision's copy, unit for unit in the final
# revision's order
lowpower-design-check:
	@python3 -c "import json,os,sys; a=[os.path.basename(f) for f in json.load(open('design_drop.json'))['files']]; \
	  b=json.load(open('design_lowpower.json'))['files']; \
	  sys.exit(0 if b == ['$(LOWPOWER_RTL)/'+f for f in a] else 'design_lowpower.json does not list the revision\'s copy of design_drop.json\'s files')"
	@echo "design_lowpower.json lists the $(words $(METAL_SRC_FILES)) units of the revision's copy"
