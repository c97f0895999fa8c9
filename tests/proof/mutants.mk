# ============================================================================
# mutants.mk
# Property checks of the mutants that no testbench run catches
# ============================================================================
# Each check is a miter of one unit and its mutated copy, built by
# scripts/mutant_proof.sh in build/proof/. Names are mutant_level, and the
# sby task of each follows its level's ports and clock.

PROOF_DIR    := build/proof
PROOF_INPUTS := scripts/mutant_proof.sh $(wildcard tests/proof/*.sv tests/proof/*.sby tests/proof/*.py) fast/proof/siso_gates.py \
                $(METAL_DIR)/rtl.applied $(FAST_DIR)/rtl.applied $(LOWPOWER_DIR)/rtl.applied

# Check, sby task and design file of each proof
PROOF_15_base  := ring base design.json
PROOF_15_final := ring final design_drop.json
PROOF_15_metal := ring final design_metal.json
PROOF_15_fast  := ring fast design_fast.json
PROOF_15_lowpower := ring lowpower design_lowpower.json
PROOF_93_fast  := sequencer proof design_fast.json
PROOF_91_base  := siso base design.json
PROOF_91_final := siso final design_drop.json
PROOF_91_metal := siso final design_metal.json
PROOF_91_fast  := siso fast design_fast.json
PROOF_91_lowpower := siso lowpower design_lowpower.json
PROOFS         := 15_base 15_final 15_metal 15_fast 15_lowpower 91_base 91_final 91_metal 91_fast 91_lowpower

# Mutant 93's check takes from under a minute to more than half an hour by
# the course of PDR on the same model, so it runs apart from
# mutant-proofs and CI
PROOFS_SLOW    := 93_fast

# The sequencer and input buffer are the same files at every level, and
# mutant 93 survives only on the speed grade, so the other levels run apart
PROOF_93_base  := sequencer proof design.json
PROOF_93_final := sequencer proof design_drop.json
PROOF_93_metal := sequencer proof design_metal.json
PROOFS_OPEN    := 93_base 93_final 93_metal

# Bad inputs: one clk edge per ring_clk period, a sequencer that starts a
# pair whenever it is idle, a Hamming path enabled only while a row enters,
# and the Hamming stage lemmas without their valid bits
PROOF_BAD_15       := ring base_slow design.json
PROOF_BAD_93       := sequencer proof design_fast.json bad
PROOF_BAD_91       := siso base_deep design.json bad
PROOF_BAD_91_lemma := siso base_deep design.json ungated
PROOFS_BAD         := 15 93 91 91_lemma

.PHONY: mutant-proofs mutant-proofs-slow mutant-proofs-bad $(addprefix mutant-proof-,$(PROOFS) $(PROOFS_SLOW) $(PROOFS_OPEN)) $(addprefix mutant-proof-bad-,$(PROOFS_BAD))

mutant-proofs: $(addprefix mutant-proof-,$(PROOFS))
	@echo "mutant-proofs: $(words $(PROOFS)) checks proved"

mutant-proofs-slow: $(addprefix mutant-proof-,$(PROOFS_SLOW))
	@echo "mutant-proofs-slow: $(words $(PROOFS_SLOW)) checks proved"

$(addprefix mutant-proof-,$(PROOFS) $(PROOFS_SLOW) $(PROOFS_OPEN)): mutant-proof-%: $(PROOF_INPUTS)
	@echo "mutant-proof-$*:"
	scripts/mutant_proof.sh $(word 1,$(PROOF_$*)) $(word 2,$(PROOF_$*)) $(word 3,$(PROOF_$*)) $(PROOF_DIR)/$*

mutant-proofs-bad: $(addprefix mutant-proof-bad-,$(PROOFS_BAD))
	@echo "mutant-proofs-bad: $(words $(PROOFS_BAD)) bad inputs failed"

$(addprefix mutant-proof-bad-,$(PROOFS_BAD)): mutant-proof-bad-%: $(PROOF_INPUTS)
	@echo "mutant-proof-bad-$*:"
	! scripts/mutant_proof.sh $(word 1,$(PROOF_BAD_$*)) $(word 2,$(PROOF_BAD_$*)) $(word 3,$(PROOF_BAD_$*)) \
	  $(PROOF_DIR)/bad_$* $(word 4,$(PROOF_BAD_$*))
	@grep -q "DONE (FAIL" $(PROOF_DIR)/bad_$*/sby.log
