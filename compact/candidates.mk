# ============================================================================
# candidates.mk
# Compact derivative: candidate floorplan table
# ============================================================================

COMPACT_CANDIDATE_FOLDERS ?= build/flow_compact_c100 build/flow_compact_facing_c100
COMPACT_CANDIDATE_OPTIONS ?=
COMPACT_CANDIDATE_TABLE   := build/compact/candidates.rst
COMPACT_CAND_DIR          := build/compact_cand

.PHONY: compact-candidates-table compact-candidates-bad

# The table reads the flow folders as they stand and builds none of them.
# Until the power read at placement exists, its column says "not read";
# COMPACT_CANDIDATE_OPTIONS=--require-power makes that a failure.
compact-candidates-table: scripts/compact_candidates.py scripts/square_candidates.py scripts/check_floorplan.py
	python3 scripts/compact_candidates.py $(COMPACT_CANDIDATE_FOLDERS) $(COMPACT_CANDIDATE_OPTIONS) \
	    --out $(COMPACT_CANDIDATE_TABLE)

# ----------------------------------------------------------------------------
# Bad copies
# ----------------------------------------------------------------------------
# Each copy of the first candidate's folder must stop the table: the
# congestion report removed, the congestion report of another run, the frame
# RAMs taken out of the placed DEF, and the power required where none was
# read. The copies are trees of links except for the file that changes.
# Each failure is matched on its message, and the earlier logs are removed
# first.
COMPACT_CAND_SOURCE := $(firstword $(COMPACT_CANDIDATE_FOLDERS))
COMPACT_CAND_OTHER  := $(word 2,$(COMPACT_CANDIDATE_FOLDERS))
COMPACT_CAND_RUN     = python3 scripts/compact_candidates.py

# $(1): name of the copy
define compact_cand_copy
	rm -rf $(COMPACT_CAND_DIR)/$(1) $(COMPACT_CAND_DIR)/$(1).log
	cp -rs $(abspath $(COMPACT_CAND_SOURCE)) $(COMPACT_CAND_DIR)/$(1)
endef

compact-candidates-bad: scripts/compact_candidates.py
	@test -n "$(COMPACT_CAND_OTHER)" || { echo "compact-candidates-bad needs two candidate folders"; exit 1; }
	@mkdir -p $(COMPACT_CAND_DIR)

	$(call compact_cand_copy,no_congestion)
	rm $(COMPACT_CAND_DIR)/no_congestion/reports/groute.congestion.rpt
	! $(COMPACT_CAND_RUN) $(COMPACT_CAND_DIR)/no_congestion --out $(COMPACT_CAND_DIR)/no_congestion.rst \
	    > $(COMPACT_CAND_DIR)/no_congestion.log 2>&1
	grep -q "FAIL, .*no_congestion: .*groute.congestion.rpt" $(COMPACT_CAND_DIR)/no_congestion.log

	$(call compact_cand_copy,other_congestion)
	ln -sf $(abspath $(COMPACT_CAND_OTHER))/reports/groute.congestion.rpt \
	    $(COMPACT_CAND_DIR)/other_congestion/reports/groute.congestion.rpt
	! $(COMPACT_CAND_RUN) $(COMPACT_CAND_DIR)/other_congestion --out $(COMPACT_CAND_DIR)/other_congestion.rst \
	    > $(COMPACT_CAND_DIR)/other_congestion.log 2>&1
	grep -q "FAIL, .*other_congestion: .*the final congestion report" $(COMPACT_CAND_DIR)/other_congestion.log

	$(call compact_cand_copy,no_frame_rams)
	rm $(COMPACT_CAND_DIR)/no_frame_rams/3_place.def
	sed '/u_llr_ram_[01]\\\/u_sram RM_IHPSG13/d' $(COMPACT_CAND_SOURCE)/3_place.def > $(COMPACT_CAND_DIR)/no_frame_rams/3_place.def
	! cmp -s $(COMPACT_CAND_SOURCE)/3_place.def $(COMPACT_CAND_DIR)/no_frame_rams/3_place.def
	! $(COMPACT_CAND_RUN) $(COMPACT_CAND_DIR)/no_frame_rams --out $(COMPACT_CAND_DIR)/no_frame_rams.rst \
	    > $(COMPACT_CAND_DIR)/no_frame_rams.log 2>&1
	grep -q "FAIL, .*no_frame_rams: no u_input_buffer/u_llr_ram_0/u_sram in" $(COMPACT_CAND_DIR)/no_frame_rams.log

	$(call compact_cand_copy,no_power)
	rm -f $(COMPACT_CAND_DIR)/no_power/reports/place_read.power.rpt
	! $(COMPACT_CAND_RUN) $(COMPACT_CAND_DIR)/no_power --require-power --out $(COMPACT_CAND_DIR)/no_power.rst \
	    > $(COMPACT_CAND_DIR)/no_power.log 2>&1
	grep -q "FAIL, no_power has no reports/place_read.power.rpt" $(COMPACT_CAND_DIR)/no_power.log
	@echo "compact-candidates-bad: a missing or foreign congestion report, a DEF without frame RAMs and a missing power read each stop the table"
