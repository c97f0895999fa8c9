# ============================================================================
# metal.mk
# Metal revision: patched copy of the final revision's RTL
# ============================================================================
# The metal revision (release 1.1) is the final revision with eco/metal.patch
# applied. The final revision's units, as design_drop.json lists them, are
# copied into one folder and patched there; rtl/ and rtl/drop/ stay as
# released.

METAL_DIR       := build/metal
METAL_RTL       := $(METAL_DIR)/rtl
METAL_SRC_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design_drop.json'))['files']))")
METAL_RTL_FILES := $(addprefix $(METAL_RTL)/,$(notdir $(METAL_SRC_FILES)))

.PHONY: metal-rtl metal-design-check

metal-rtl: $(METAL_DIR)/rtl.applied

define metal_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

$(METAL_DIR)/rtl.hash: eco/metal.patch design_drop.json $(METAL_SRC_FILES) FORCE
	$(call metal_stamp)

# A fresh copy every time, so that a failed patch leaves no half-patched tree
$(METAL_DIR)/rtl.applied $(METAL_RTL_FILES) &: $(METAL_DIR)/rtl.hash
	rm -rf $(METAL_RTL)
	mkdir -p $(METAL_RTL)
	cp $(METAL_SRC_FILES) $(METAL_RTL)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(METAL_DIR) < eco/metal.patch
	touch $(METAL_DIR)/rtl.applied

# design_metal.json lists the patched copy, unit for unit in the final
# revision's order
metal-design-check:
	@python3 -c "import json,os,sys; a=[os.path.basename(f) for f in json.load(open('design_drop.json'))['files']]; \
	  b=json.load(open('design_metal.json'))['files']; \
	  sys.exit(0 if b == ['$(METAL_RTL)/'+f for f in a] else 'design_metal.json does not list the patched copy of design_drop.json\'s files')"
	@echo "design_metal.json lists the $(words $(METAL_SRC_FILES)) patched units"
