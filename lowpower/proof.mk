# ============================================================================
# proof.mk
# Low-power units proved against release 1.1
# ============================================================================

LOWPOWER_PROOF        := $(LOWPOWER_DIR)/proof
LOWPOWER_PROOF_UNITS  := siso crossbar ring sram
LOWPOWER_PROOF_INPUTS := $(METAL_DIR)/rtl.applied $(LOWPOWER_DIR)/rtl.applied scripts/lowpower_proof.sh fast/proof/siso_cell.sv \
                         fast/proof/siso_release_unit.sv \
                         $(wildcard lowpower/proof/*.sv lowpower/proof/*.py lowpower/proof/*.unmatched)

.PHONY: lowpower-proofs $(addprefix lowpower-proof-,$(LOWPOWER_PROOF_UNITS))

lowpower-proofs: $(addprefix lowpower-proof-,$(LOWPOWER_PROOF_UNITS))
	@echo "lowpower-proofs: SISO with update, crossbar, ring counters and macro wrapper equal release 1.1's"

$(addprefix lowpower-proof-,$(LOWPOWER_PROOF_UNITS)): lowpower-proof-%: $(LOWPOWER_PROOF_INPUTS)
	scripts/lowpower_proof.sh $* $(LOWPOWER_PROOF)/$* $(METAL_RTL) $(LOWPOWER_RTL)

# ----------------------------------------------------------------------------
# Bad copies
# ----------------------------------------------------------------------------
# Each is the revision's RTL with one unit edited, and passes only if its
# proof fails on the signal named in _SEEN. A copy with _SEEN_ANY must also
# fail the proof with test_mode free on that signal.

# Frame 1 gate enabled without the register's own !tag.last
LOWPOWER_BAD_frame1_UNIT := siso
LOWPOWER_BAD_frame1_FILE := extrinsic_update.sv
LOWPOWER_BAD_frame1_EDIT := /u_frame1_gate (/,/\.enable/ s/(write_row)/(siso_valid \&\& tag.frame)/
LOWPOWER_BAD_frame1_LOG  := functional/equiv.log
LOWPOWER_BAD_frame1_SEEN := Unproven .*u_extrinsic_update\.frame1_q

# Decision beat gate enabled by every valid row
LOWPOWER_BAD_beat_UNIT := siso
LOWPOWER_BAD_beat_FILE := extrinsic_update.sv
LOWPOWER_BAD_beat_EDIT := /u_beat_gate (/,/\.enable/ s/(check_beat)/(siso_valid)/
LOWPOWER_BAD_beat_LOG  := functional/equiv.log
LOWPOWER_BAD_beat_SEEN := Unproven .*hd_out_data

# SISO output scaling rounded with 1 in place of 2
LOWPOWER_BAD_scale_UNIT     := siso
LOWPOWER_BAD_scale_FILE     := component_siso.sv
LOWPOWER_BAD_scale_EDIT     := s/\(10.d3 + 10.d\)2) >> 2/\11) >> 2/
LOWPOWER_BAD_scale_LOG      := functional/equiv.log
LOWPOWER_BAD_scale_SEEN     := Unproven .*seen_scaled
LOWPOWER_BAD_scale_SEEN_ANY := Unproven .*u_extrinsic_update\.scaled

# SISO output decision inverted
LOWPOWER_BAD_decision_UNIT     := siso
LOWPOWER_BAD_decision_FILE     := component_siso.sv
LOWPOWER_BAD_decision_EDIT     := s/done_decision\[position\] = total\[8\];/done_decision[position] = ~total[8];/
LOWPOWER_BAD_decision_LOG      := functional/equiv.log
LOWPOWER_BAD_decision_SEEN     := Unproven .*seen_decision
LOWPOWER_BAD_decision_SEEN_ANY := Unproven .*u_extrinsic_update\.decision

# Port A write strobe from the enable, read strobe as in release 1.1
LOWPOWER_BAD_strobes_UNIT := sram
LOWPOWER_BAD_strobes_FILE := sram_2p_512x32.sv
LOWPOWER_BAD_strobes_EDIT := s/(a_write_strobe),/(a_enable),/; s/(a_read_strobe),/(~a_write),/
LOWPOWER_BAD_strobes_LOG  := sat.log
LOWPOWER_BAD_strobes_SEEN := model found: FAIL

# Half-row register loaded on both halves
LOWPOWER_BAD_half_UNIT := crossbar
LOWPOWER_BAD_half_FILE := access_crossbar.sv
LOWPOWER_BAD_half_EDIT := s/if (read_valid \&\& !read_half) begin/if (read_valid) begin/
LOWPOWER_BAD_half_LOG  := functional/equiv.log
LOWPOWER_BAD_half_SEEN := Unproven .*u_access_crossbar\.half0_q

# Counter gate that misses a CLEAR with no counted event
LOWPOWER_BAD_clear_UNIT := ring
LOWPOWER_BAD_clear_FILE := register_ring_core.sv
LOWPOWER_BAD_clear_EDIT := s/assign count_event = clear_now | /assign count_event = /
LOWPOWER_BAD_clear_LOG  := functional/equiv.log
LOWPOWER_BAD_clear_SEEN := Unproven .*u_register_ring_core\.failed_count

LOWPOWER_BAD := frame1 beat scale decision strobes half clear

.PHONY: lowpower-proofs-bad $(addprefix lowpower-proof-bad-,$(LOWPOWER_BAD))

lowpower-proofs-bad: $(addprefix lowpower-proof-bad-,$(LOWPOWER_BAD))
	@echo "lowpower-proofs-bad: each of the $(words $(LOWPOWER_BAD)) bad copies fails its proof"

$(addprefix lowpower-proof-bad-,$(LOWPOWER_BAD)): lowpower-proof-bad-%: $(LOWPOWER_PROOF_INPUTS)
	rm -rf $(LOWPOWER_PROOF)/rtl_bad_$*
	mkdir -p $(LOWPOWER_PROOF)/rtl_bad_$*
	cp $(LOWPOWER_RTL_FILES) $(LOWPOWER_PROOF)/rtl_bad_$*/
	sed '$(LOWPOWER_BAD_$*_EDIT)' $(LOWPOWER_RTL)/$(LOWPOWER_BAD_$*_FILE) > $(LOWPOWER_PROOF)/rtl_bad_$*/$(LOWPOWER_BAD_$*_FILE)
	! cmp -s $(LOWPOWER_RTL)/$(LOWPOWER_BAD_$*_FILE) $(LOWPOWER_PROOF)/rtl_bad_$*/$(LOWPOWER_BAD_$*_FILE)
	! scripts/lowpower_proof.sh $(LOWPOWER_BAD_$*_UNIT) $(LOWPOWER_PROOF)/bad_$* $(METAL_RTL) $(LOWPOWER_PROOF)/rtl_bad_$*
	@grep -q "$(LOWPOWER_BAD_$*_SEEN)" $(LOWPOWER_PROOF)/bad_$*/$(LOWPOWER_BAD_$*_LOG)
	@$(if $(LOWPOWER_BAD_$*_SEEN_ANY),grep -q "$(LOWPOWER_BAD_$*_SEEN_ANY)" $(LOWPOWER_PROOF)/bad_$*/any/equiv.log)
	@echo "lowpower-proof-bad-$*: the bad copy fails its proof on $(LOWPOWER_BAD_$*_SEEN)"

# ----------------------------------------------------------------------------
# First-pass write check in simulation
# ----------------------------------------------------------------------------
# The testbench's workload on the revision's RTL with frame 0's channel LLRs
# written for frame 1 must stop on the cube store's first_write_channel
# assertion.
LOWPOWER_BAD_CHANNEL := $(LOWPOWER_PROOF)/rtl_bad_channel

.PHONY: lowpower-first-write-bad
lowpower-first-write-bad: $(LOWPOWER_DIR)/rtl.applied
	rm -rf $(LOWPOWER_BAD_CHANNEL)
	mkdir -p $(LOWPOWER_BAD_CHANNEL)
	cp $(LOWPOWER_RTL_FILES) $(LOWPOWER_BAD_CHANNEL)/
	sed 's/= {channel1_q\[position\], channel0_q\[position\]};/= {channel0_q[position], channel0_q[position]};/' \
	  $(LOWPOWER_RTL)/extrinsic_update.sv > $(LOWPOWER_BAD_CHANNEL)/extrinsic_update.sv
	! cmp -s $(LOWPOWER_RTL)/extrinsic_update.sv $(LOWPOWER_BAD_CHANNEL)/extrinsic_update.sv
	! $(SIM_RUN) --timeout 300 sundress_tpd_tb $(LOWPOWER_PROOF)/first_write_bad.log +define+SUNDRESS_FINAL +define+SUNDRESS_METAL \
	  $(addprefix $(LOWPOWER_BAD_CHANNEL)/,$(notdir $(LOWPOWER_RTL_FILES))) tb/sundress_tpd_tb.sv +test=workload +period_ns=8.47
	@grep -q "first_write_channel" $(LOWPOWER_PROOF)/first_write_bad.log
	@echo "lowpower-first-write-bad: the workload stops on first_write_channel ($$(grep -c 'first_write_channel' $(LOWPOWER_PROOF)/first_write_bad.log) failures)"
