# ============================================================================
# proof.mk
# Counter revision proved against release 1.3
# ============================================================================

COUNTER_PROOF        := $(COUNTER_DIR)/proof
COUNTER_PROOF_INPUTS := $(LOWPOWER_DIR)/rtl.applied $(COUNTER_DIR)/rtl.applied scripts/counter_proof.sh \
                        lowpower/proof/gate_enables.py fast/proof/siso_cell.sv \
                        $(wildcard counter/proof/*.sv counter/proof/*.py counter/proof/*.unmatched counter/proof/*.unpaired)

.PHONY: counter-proofs

counter-proofs: $(COUNTER_PROOF_INPUTS)
	scripts/counter_proof.sh $(COUNTER_PROOF)/ring $(LOWPOWER_RTL) $(COUNTER_RTL)
	@echo "counter-proofs: the revision equals release 1.3 outside the counter's path"

# ----------------------------------------------------------------------------
# Bad copies
# ----------------------------------------------------------------------------
# Each is the revision's RTL with one unit edited, and passes only if the
# proof fails with the text of _SEEN in the log of _LOG.

# Another node's packet at address 0x12 forwarded with bit 0 inverted
COUNTER_BAD_forward_FILE := register_ring_node.sv
COUNTER_BAD_forward_EDIT := s/ring_out_data <= ring_in_data;/ring_out_data <= {ring_in_data[31:1], ring_in_data[0] ^ (packet_address == ADDRESS_CORRECTED_HI)};/
COUNTER_BAD_forward_LOG  := equiv.log
COUNTER_BAD_forward_SEEN := Unproven .*ring_out_compared

# FAILED_FRAMES answered with the new latch ORed in
COUNTER_BAD_failed_FILE := register_ring_node.sv
COUNTER_BAD_failed_EDIT := s/response_data = failed_frames_copy;/response_data = failed_frames_copy | corrected_bits_hi;/
COUNTER_BAD_failed_LOG  := equiv.log
COUNTER_BAD_failed_SEEN := Unproven .*ring_out_compared

# CORRECTED_BITS answered from bits 31:16 of the copy
COUNTER_BAD_high_FILE := register_ring_node.sv
COUNTER_BAD_high_EDIT := s/response_data = corrected_bits_copy\[15:0\];/response_data = corrected_bits_copy[31:16];/
COUNTER_BAD_high_LOG  := equiv.log
COUNTER_BAD_high_SEEN := Unproven .*ring_out_compared

# Bits 15:0 read as 0xFFFF once the high half is full, before the hold
COUNTER_BAD_hold_FILE := register_ring_core.sv
COUNTER_BAD_hold_EDIT := s/corrected_count\[15:0\] | {16{corrected_held}}/corrected_count[15:0] | {16{\&corrected_count[31:16]}}/
COUNTER_BAD_hold_LOG  := equiv.log
COUNTER_BAD_hold_SEEN := Unproven .*snapshot_held_low

# PAIR_COUNT copy loaded from the snapshot's new bits
COUNTER_BAD_pair_FILE := register_ring_node.sv
COUNTER_BAD_pair_EDIT := s/pair_count_copy     <= snapshot_held\[15:0\];/pair_count_copy     <= snapshot_held[79:64];/
COUNTER_BAD_pair_LOG  := equiv.log
COUNTER_BAD_pair_SEEN := Unproven .*pair_count_copy

# CLEAR raised again before the last acknowledge has fallen
COUNTER_BAD_clear_FILE := register_ring_node.sv
COUNTER_BAD_clear_EDIT := s/assign clear_raise = clear_pending \& ~clear_request \& ~clear_ack_sync;/assign clear_raise = clear_pending \& ~clear_request;/
COUNTER_BAD_clear_LOG  := equiv.log
COUNTER_BAD_clear_SEEN := Unproven .*clear_request

# SCRATCH renamed, so the register pairing must miss it
COUNTER_BAD_rename_FILE := register_ring_node.sv
COUNTER_BAD_rename_EDIT := s/\bscratch\b/scratch_value/g
COUNTER_BAD_rename_LOG  := pairs.log
COUNTER_BAD_rename_SEEN := scratch_value\[15:0\] has no partner

# A unit outside the ring changed
COUNTER_BAD_unit_FILE := sequencer.sv
COUNTER_BAD_unit_EDIT := 1s/$$/ /
COUNTER_BAD_unit_LOG  := units.log
COUNTER_BAD_unit_SEEN := sequencer.sv differs

COUNTER_BAD := forward failed high hold pair clear rename unit

.PHONY: counter-proofs-bad counter-proof-unassumed $(addprefix counter-proof-bad-,$(COUNTER_BAD))

counter-proofs-bad: $(addprefix counter-proof-bad-,$(COUNTER_BAD)) counter-proof-unassumed
	@echo "counter-proofs-bad: each of the $(words $(COUNTER_BAD)) bad copies fails the proof"

$(addprefix counter-proof-bad-,$(COUNTER_BAD)): counter-proof-bad-%: $(COUNTER_PROOF_INPUTS)
	rm -rf $(COUNTER_PROOF)/rtl_bad_$*
	mkdir -p $(COUNTER_PROOF)/rtl_bad_$*
	cp $(COUNTER_RTL_FILES) $(COUNTER_PROOF)/rtl_bad_$*/
	sed '$(COUNTER_BAD_$*_EDIT)' $(COUNTER_RTL)/$(COUNTER_BAD_$*_FILE) > $(COUNTER_PROOF)/rtl_bad_$*/$(COUNTER_BAD_$*_FILE)
	! cmp -s $(COUNTER_RTL)/$(COUNTER_BAD_$*_FILE) $(COUNTER_PROOF)/rtl_bad_$*/$(COUNTER_BAD_$*_FILE)
	! scripts/counter_proof.sh $(COUNTER_PROOF)/bad_$* $(LOWPOWER_RTL) $(COUNTER_PROOF)/rtl_bad_$*
	@grep -q "$(COUNTER_BAD_$*_SEEN)" $(COUNTER_PROOF)/bad_$*/$(COUNTER_BAD_$*_LOG)
	@echo "counter-proof-bad-$*: the bad copy fails on $(COUNTER_BAD_$*_SEEN)"

# ----------------------------------------------------------------------------
# Saturation left in
# ----------------------------------------------------------------------------
# Without the below-saturation assumption the revision's own RTL must fail on
# the held snapshot's bits 47:32 alone, so the proof does see the hold.
counter-proof-unassumed: $(COUNTER_PROOF_INPUTS)
	! scripts/counter_proof.sh $(COUNTER_PROOF)/unassumed $(LOWPOWER_RTL) $(COUNTER_RTL) unassumed
	@test "$$(grep -c 'Unproven' $(COUNTER_PROOF)/unassumed/equiv.log)" = "$$(grep -c 'Unproven .*snapshot_held_low' $(COUNTER_PROOF)/unassumed/equiv.log)"
	@grep -q "Unproven .*snapshot_held_low" $(COUNTER_PROOF)/unassumed/equiv.log
	@echo "counter-proof-unassumed: without the assumption only snapshot_held_low fails ($$(grep -c 'Unproven' $(COUNTER_PROOF)/unassumed/equiv.log) bits)"
