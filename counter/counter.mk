# ============================================================================
# counter.mk
# Counter revision: the low-power revision's RTL with the revision's units on
# top
# ============================================================================
# The counter revision's RTL (REVISION=counter, release 1.4) is the low-power
# revision's copy with every unit that counter/rtl/ holds put in place of the
# one of the same name. rtl/, rtl/drop/, eco/, fast/ and lowpower/ stay as
# released; the revision's changes live only in counter/rtl/.

COUNTER_DIR       := build/counter
COUNTER_RTL       := $(COUNTER_DIR)/rtl
COUNTER_OWN_FILES := $(sort $(wildcard counter/rtl/*.sv))
COUNTER_RTL_FILES := $(addprefix $(COUNTER_RTL)/,$(notdir $(METAL_SRC_FILES)))

.PHONY: counter-rtl counter-design-check

counter-rtl: $(COUNTER_DIR)/rtl.applied

$(COUNTER_DIR)/rtl.hash: $(LOWPOWER_DIR)/rtl.applied $(LOWPOWER_RTL_FILES) $(COUNTER_OWN_FILES) design_counter.json FORCE
	$(call metal_stamp)

# A fresh copy every time. A unit of the revision must replace one of the
# low-power copy, so that no file of its own is left out of the design.
$(COUNTER_DIR)/rtl.applied $(COUNTER_RTL_FILES) &: $(COUNTER_DIR)/rtl.hash
	rm -rf $(COUNTER_RTL)
	mkdir -p $(COUNTER_RTL)
	cp $(LOWPOWER_RTL_FILES) $(COUNTER_RTL)/
	@for file in $(COUNTER_OWN_FILES); do \
	  test -f $(LOWPOWER_RTL)/$$(basename $$file) || { echo "$$file replaces no unit of the low-power copy"; exit 1; }; \
	  cp $$file $(COUNTER_RTL)/; echo "counter-rtl: $$(basename $$file) from counter/rtl"; \
	done
	touch $(COUNTER_DIR)/rtl.applied

# design_counter.json lists the revision's copy, unit for unit in the final
# revision's order
counter-design-check:
	@python3 -c "import json,os,sys; a=[os.path.basename(f) for f in json.load(open('design_drop.json'))['files']]; \
	  b=json.load(open('design_counter.json'))['files']; \
	  sys.exit(0 if b == ['$(COUNTER_RTL)/'+f for f in a] else 'design_counter.json does not list the revision\'s copy of design_drop.json\'s files')"
	@echo "design_counter.json lists the $(words $(METAL_SRC_FILES)) units of the revision's copy"
