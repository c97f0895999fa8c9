# ============================================================================
# floorplan_check.mk
# Compact derivative's floorplan check and its bad copies
# ============================================================================

ifeq ($(REVISION),compact)
.PHONY: check-compact-floorplan compact-floorplan-bad

COMPACT_CHECK       := python3 scripts/check_compact_floorplan.py
COMPACT_CHECK_FILES := $(FLOW_DIR)/3_place.def $(FLOW_DIR)/2_scan.odb $(FLOW_DIR)/scan_chains.txt \
                       scripts/check_compact_floorplan.py scripts/check_square_floorplan.py scripts/check_floorplan.py
COMPACT_CHECK_ARGS   = --settings $(FLOW_SETTINGS_FILE) --map $(FLOORPLAN_PINS) --arrangement $(COMPACT_ARRANGEMENT) \
                       --limits $(SIGNOFF_CONFIG:.toml=.limits.toml) --outline $(FLOW_DIR)/reports/outline.rpt
COMPACT_BAD         := build/compact_fpcheck/$(notdir $(FLOW_DIR))

check-compact-floorplan: $(COMPACT_CHECK_FILES)
	$(COMPACT_CHECK) --def $(FLOW_DIR)/3_place.def --start-def $(FLOW_DIR)/2_scan.def \
	  --chains $(FLOW_DIR)/scan_chains.txt $(COMPACT_CHECK_ARGS)

# ----------------------------------------------------------------------------
# Bad copies
# ----------------------------------------------------------------------------
# Each copy carries one fault. It passes only where the check fails on it
# with that fault's line and the good files do not give the same line, so
# the copies still prove the check while the good design has faults of its
# own. Units are the flow's 1000 a micron, and 3780 units are one row.
compact_bad_run = ! $(COMPACT_CHECK) --def $(2) --start-def $(3) --chains $(4) $(COMPACT_CHECK_ARGS) > $(COMPACT_BAD)/$(1).log
compact_bad_seen = grep -F "$(2)" $(COMPACT_BAD)/$(1).log && ! grep -qF "$(2)" $(COMPACT_BAD)/good.log

compact-floorplan-bad: $(COMPACT_CHECK_FILES)
	@mkdir -p $(COMPACT_BAD)
	$(COMPACT_CHECK) --def $(FLOW_DIR)/3_place.def --start-def $(FLOW_DIR)/2_scan.def \
	  --chains $(FLOW_DIR)/scan_chains.txt $(COMPACT_CHECK_ARGS) > $(COMPACT_BAD)/good.log || true
	@tail -n 1 $(COMPACT_BAD)/good.log

# Outline: the die 50 um wider, the east ports moved out with its edge and
# the rows left as they are
	awk '/^DIEAREA/ { right = $$7; $$7 = right + 50000 } \
	   /^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } pins && $$2 == "FIXED" && $$4 > right - 1000 { $$4 += 50000 } { print }' \
	  $(FLOW_DIR)/3_place.def > $(COMPACT_BAD)/outline.def
	! cmp -s $(FLOW_DIR)/3_place.def $(COMPACT_BAD)/outline.def
	$(call compact_bad_run,outline,$(COMPACT_BAD)/outline.def,$(FLOW_DIR)/2_scan.def,$(FLOW_DIR)/scan_chains.txt)
	$(call compact_bad_seen,outline,FAIL die area)

# Aspect and rows: rows added above the top row, with the die and the north
# ports raised to match. 36 rows take the aspect under 1.5 and one row
# leaves the core a row taller than the rule gives.
	for copy in aspect:36 rows:1; do \
	  awk -v added=$${copy#*:} 'NR == FNR { if ($$1 == "ROW" && $$5 > top) top = $$5; if ($$1 == "DIEAREA") high = $$8; next } \
	     BEGIN { flip["N"] = "FS"; flip["FS"] = "N" } \
	     /^DIEAREA/ { $$8 += added * 3780 } \
	     /^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } pins && $$2 == "FIXED" && $$5 > high - 1000 { $$5 += added * 3780 } \
	     { print } \
	     $$1 == "ROW" && $$5 == top { row = $$0; for (step = 1; step <= added; step++) { $$0 = row; \
	       $$2 = $$2 "_added" step; $$5 += step * 3780; if (step % 2) $$6 = flip[$$6]; print } }' \
	    $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.def > $(COMPACT_BAD)/$${copy%:*}.def || exit 1; \
	done
	$(call compact_bad_run,aspect,$(COMPACT_BAD)/aspect.def,$(FLOW_DIR)/2_scan.def,$(FLOW_DIR)/scan_chains.txt)
	$(call compact_bad_seen,aspect,FAIL core aspect)
	$(call compact_bad_run,rows,$(COMPACT_BAD)/rows.def,$(FLOW_DIR)/2_scan.def,$(FLOW_DIR)/scan_chains.txt)
	$(call compact_bad_seen,rows,FAIL core height)

# Utilization: a start design with 400 scan flops doubled, about 1.8 points
	awk '/^COMPONENTS/ { cells = 1 } /^END COMPONENTS/ { cells = 0 } { print } \
	   cells && $$1 == "-" && $$3 ~ /^sg13g2_sdf/ && copies < 400 { $$2 = $$2 "_copy"; print "   " $$0; copies++ }' \
	  $(FLOW_DIR)/2_scan.def > $(COMPACT_BAD)/start.def
	! cmp -s $(FLOW_DIR)/2_scan.def $(COMPACT_BAD)/start.def
	$(call compact_bad_run,start,$(FLOW_DIR)/3_place.def,$(COMPACT_BAD)/start.def,$(FLOW_DIR)/scan_chains.txt)
	$(call compact_bad_seen,start,FAIL start utilization)

# Order: two ports adjacent on the east edge trade places
	awk -v first='hd_out_data[0]' -v second='hd_out_data[1]' \
	  '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } pins && $$1 == "-" { pin = $$2 } \
	   NR == FNR { if (pins && $$2 == "FIXED") place[pin] = $$0; next } \
	   pins && $$2 == "FIXED" && pin == first { print place[second]; next } \
	   pins && $$2 == "FIXED" && pin == second { print place[first]; next } { print }' \
	  $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.def > $(COMPACT_BAD)/order.def
	! cmp -s $(FLOW_DIR)/3_place.def $(COMPACT_BAD)/order.def
	$(call compact_bad_run,order,$(COMPACT_BAD)/order.def,$(FLOW_DIR)/2_scan.def,$(FLOW_DIR)/scan_chains.txt)
	$(call compact_bad_seen,order,FAIL ports on the east edge leave the pin map's order)

# Side: a west port moved onto the north edge at x 1,000 um
	awk '/^DIEAREA/ { top = $$8 } /^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } pins && $$1 == "-" { pin = $$2 } \
	   pins && pin == "llr_in_valid" && $$2 == "FIXED" { $$4 = 1000080; $$5 = top - 360 } { print }' \
	  $(FLOW_DIR)/3_place.def > $(COMPACT_BAD)/side.def
	! cmp -s $(FLOW_DIR)/3_place.def $(COMPACT_BAD)/side.def
	$(call compact_bad_run,side,$(COMPACT_BAD)/side.def,$(FLOW_DIR)/2_scan.def,$(FLOW_DIR)/scan_chains.txt)
	$(call compact_bad_seen,side,FAIL port llr_in_valid is on the north edge)

# Spacing: the last west port one track further up, its order kept
	awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } pins && $$1 == "-" { pin = $$2 } \
	   pins && pin == "llr_in_ready" && $$2 == "FIXED" { $$5 += 420 } { print }' \
	  $(FLOW_DIR)/3_place.def > $(COMPACT_BAD)/spacing.def
	! cmp -s $(FLOW_DIR)/3_place.def $(COMPACT_BAD)/spacing.def
	$(call compact_bad_run,spacing,$(COMPACT_BAD)/spacing.def,$(FLOW_DIR)/2_scan.def,$(FLOW_DIR)/scan_chains.txt)
	$(call compact_bad_seen,spacing,FAIL west ports do not keep the pin map's spacing)

# Frame RAMs: u_llr_ram_1 turned a quarter, and u_llr_ram_0 mirrored across
# its pin edge on the same footprint
	awk '/u_llr_ram_1.\/u_sram RM_IHPSG13/ { $$(NF - 1) = "W" } { print }' \
	  $(FLOW_DIR)/3_place.def > $(COMPACT_BAD)/turned.def
	! cmp -s $(FLOW_DIR)/3_place.def $(COMPACT_BAD)/turned.def
	$(call compact_bad_run,turned,$(COMPACT_BAD)/turned.def,$(FLOW_DIR)/2_scan.def,$(FLOW_DIR)/scan_chains.txt)
	$(call compact_bad_seen,turned,FAIL macro u_input_buffer/u_llr_ram_1/u_sram is turned (R90))
	awk 'BEGIN { split("N FS FN S E FE W FW", names); for (i = 1; i < 9; i += 2) { mirror[names[i]] = names[i + 1]; mirror[names[i + 1]] = names[i] } } \
	   /u_llr_ram_0.\/u_sram RM_IHPSG13/ { $$(NF - 1) = mirror[$$(NF - 1)] } { print }' \
	  $(FLOW_DIR)/3_place.def > $(COMPACT_BAD)/mirror.def
	! cmp -s $(FLOW_DIR)/3_place.def $(COMPACT_BAD)/mirror.def
	$(call compact_bad_run,mirror,$(COMPACT_BAD)/mirror.def,$(FLOW_DIR)/2_scan.def,$(FLOW_DIR)/scan_chains.txt)
	$(call compact_bad_seen,mirror,FAIL macro u_input_buffer/u_llr_ram_0/u_sram faces its pins)

# Bank: u_bank_1 20 um east of its place
	awk '/u_bank_1.\/u_sram RM_IHPSG13/ { $$(NF - 4) += 20000 } { print }' \
	  $(FLOW_DIR)/3_place.def > $(COMPACT_BAD)/bank.def
	! cmp -s $(FLOW_DIR)/3_place.def $(COMPACT_BAD)/bank.def
	$(call compact_bad_run,bank,$(COMPACT_BAD)/bank.def,$(FLOW_DIR)/2_scan.def,$(FLOW_DIR)/scan_chains.txt)
	$(call compact_bad_seen,bank,FAIL macro u_cube_store/u_bank_1/u_sram stands at)

# Chains: the tenth flop of chain 3 left out, so the chain breaks there
	awk '/^chain / { chain = $$2; count = 0 } !/^chain / && chain == 3 && NF && ++count == 10 { next } { print }' \
	  $(FLOW_DIR)/scan_chains.txt > $(COMPACT_BAD)/chains.txt
	! cmp -s $(FLOW_DIR)/scan_chains.txt $(COMPACT_BAD)/chains.txt
	$(call compact_bad_run,chains,$(FLOW_DIR)/3_place.def,$(FLOW_DIR)/2_scan.def,$(COMPACT_BAD)/chains.txt)
	$(call compact_bad_seen,chains,FAIL chain 3:)

	@echo "compact-floorplan-bad: the check failed on each of the eleven bad copies with its own line"
endif
