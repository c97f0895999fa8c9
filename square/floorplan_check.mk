# ============================================================================
# floorplan_check.mk
# Square derivative's floorplan check and its bad copies
# ============================================================================

ifeq ($(REVISION),square)
.PHONY: check-square-floorplan square-floorplan-bad

SQUARE_CHECK       := python3 scripts/check_square_floorplan.py
SQUARE_CHECK_FILES := $(FLOW_DIR)/3_place.def $(FLOW_DIR)/2_scan.odb $(FLOW_DIR)/scan_chains.txt \
                      scripts/check_square_floorplan.py scripts/check_floorplan.py
SQUARE_CHECK_ARGS   = --settings $(FLOW_SETTINGS_FILE) --map $(FLOORPLAN_PINS) \
                      $(if $(SQUARE_ARRANGEMENT),--arrangement $(SQUARE_ARRANGEMENT))
SQUARE_BAD         := $(FLOW_DIR)/floorplan_bad

check-square-floorplan: $(SQUARE_CHECK_FILES)
	$(SQUARE_CHECK) --def $(FLOW_DIR)/3_place.def --start-def $(FLOW_DIR)/2_scan.def \
	  --chains $(FLOW_DIR)/scan_chains.txt $(SQUARE_CHECK_ARGS)

# ----------------------------------------------------------------------------
# Bad copies
# ----------------------------------------------------------------------------
# Each copy carries one fault, and passes only where the check fails on it
# with that fault's line. The good files must pass first.
square_bad_run = ! $(SQUARE_CHECK) --def $(1) --start-def $(2) --chains $(3) $(SQUARE_CHECK_ARGS) > $(4)

square-floorplan-bad: check-square-floorplan
	@mkdir -p $(SQUARE_BAD)

# Order: two ports adjacent on the east edge trade places
	awk -v first='hd_out_data[0]' -v second='hd_out_data[1]' \
	  '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } pins && $$1 == "-" { pin = $$2 } \
	   NR == FNR { if (pins && $$2 == "FIXED") place[pin] = $$0; next } \
	   pins && $$2 == "FIXED" && pin == first { print place[second]; next } \
	   pins && $$2 == "FIXED" && pin == second { print place[first]; next } { print }' \
	  $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.def > $(SQUARE_BAD)/order.def
	! cmp -s $(FLOW_DIR)/3_place.def $(SQUARE_BAD)/order.def
	$(call square_bad_run,$(SQUARE_BAD)/order.def,$(FLOW_DIR)/2_scan.def,$(FLOW_DIR)/scan_chains.txt,$(SQUARE_BAD)/order.log)
	grep -F "FAIL ports on the east edge leave the pin map's order" $(SQUARE_BAD)/order.log

# Layer: a west port on a layer of the north and south edges
	awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } pins && $$1 == "-" { pin = $$2 } \
	   pins && pin == "llr_in_valid" && $$2 == "LAYER" { sub(/LAYER [A-Za-z0-9]+/, "LAYER Metal4") } { print }' \
	  $(FLOW_DIR)/3_place.def > $(SQUARE_BAD)/layer.def
	! cmp -s $(FLOW_DIR)/3_place.def $(SQUARE_BAD)/layer.def
	$(call square_bad_run,$(SQUARE_BAD)/layer.def,$(FLOW_DIR)/2_scan.def,$(FLOW_DIR)/scan_chains.txt,$(SQUARE_BAD)/layer.log)
	grep -F "FAIL port llr_in_valid is on Metal4, not Metal3 or Metal5" $(SQUARE_BAD)/layer.log

# Outline: the die 3% wider than tall, the east ports moved out with its
# edge and the rows left as they are. The ports within 1000 units of the
# edge move, which is 1 um at the flow's 1000 units a micron.
	awk '/^DIEAREA/ { right = $$7; $$7 = int($$8 * 1.03) + 1; shift = $$7 - right } \
	   /^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } pins && $$2 == "FIXED" && $$4 > right - 1000 { $$4 += shift } { print }' \
	  $(FLOW_DIR)/3_place.def > $(SQUARE_BAD)/outline.def
	! cmp -s $(FLOW_DIR)/3_place.def $(SQUARE_BAD)/outline.def
	$(call square_bad_run,$(SQUARE_BAD)/outline.def,$(FLOW_DIR)/2_scan.def,$(FLOW_DIR)/scan_chains.txt,$(SQUARE_BAD)/outline.log)
	grep -F "FAIL die aspect 1.030 is outside 0.98 to 1.02" $(SQUARE_BAD)/outline.log

# Macro: u_bank_2 mirrored across its pin edge, on the same footprint
	awk 'BEGIN { split("N FS FN S E FE W FW", names); for (i = 1; i < 9; i += 2) { mirror[names[i]] = names[i + 1]; mirror[names[i + 1]] = names[i] } } \
	   /u_bank_2.\/u_sram RM_IHPSG13/ { $$(NF - 1) = mirror[$$(NF - 1)] } { print }' \
	  $(FLOW_DIR)/3_place.def > $(SQUARE_BAD)/mirror.def
	! cmp -s $(FLOW_DIR)/3_place.def $(SQUARE_BAD)/mirror.def
	$(call square_bad_run,$(SQUARE_BAD)/mirror.def,$(FLOW_DIR)/2_scan.def,$(FLOW_DIR)/scan_chains.txt,$(SQUARE_BAD)/mirror.log)
	grep -F "FAIL macro u_cube_store/u_bank_2/u_sram faces its pins" $(SQUARE_BAD)/mirror.log

# Utilization: a start design with 400 scan flops doubled, about 1.8 points
	awk '/^COMPONENTS/ { cells = 1 } /^END COMPONENTS/ { cells = 0 } { print } \
	   cells && $$1 == "-" && $$3 ~ /^sg13g2_sdf/ && copies < 400 { $$2 = $$2 "_copy"; print "   " $$0; copies++ }' \
	  $(FLOW_DIR)/2_scan.def > $(SQUARE_BAD)/start.def
	! cmp -s $(FLOW_DIR)/2_scan.def $(SQUARE_BAD)/start.def
	$(call square_bad_run,$(FLOW_DIR)/3_place.def,$(SQUARE_BAD)/start.def,$(FLOW_DIR)/scan_chains.txt,$(SQUARE_BAD)/start.log)
	grep -F "FAIL start utilization" $(SQUARE_BAD)/start.log

# Chains: the last three flops of chain 0 moved to the head of chain 1.
# Their scan inputs then break too, and only the balance line is held.
	awk '{ line[NR] = $$0 } /^chain 1 / { header = NR } \
	   END { at = header; for (moved = 0; moved < 3;) if (line[--at] != "") moved++; \
	         for (i = 1; i <= NR; i++) { if (i == at) print line[header]; if (i != header) print line[i] } }' \
	  $(FLOW_DIR)/scan_chains.txt > $(SQUARE_BAD)/chains.txt
	! cmp -s $(FLOW_DIR)/scan_chains.txt $(SQUARE_BAD)/chains.txt
	$(call square_bad_run,$(FLOW_DIR)/3_place.def,$(FLOW_DIR)/2_scan.def,$(SQUARE_BAD)/chains.txt,$(SQUARE_BAD)/chains.log)
	grep -F "FAIL core chains are unbalanced" $(SQUARE_BAD)/chains.log

	@echo "square-floorplan-bad: the check failed on each of the six bad copies"
endif
