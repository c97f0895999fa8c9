# ============================================================================
# fast.mk
# Speed grade: release 1.1's patched RTL with the grade's own units on top
# ============================================================================
# The grade's RTL (REVISION=fast, release 1.2) is the metal revision's
# patched copy with every unit that fast/rtl/ holds put in place of the
# patched one of the same name. rtl/, rtl/drop/ and eco/ stay as released;
# the grade's changes live only in fast/rtl/.

FAST_DIR       := build/fast
FAST_RTL       := $(FAST_DIR)/rtl
FAST_OWN_FILES := $(sort $(wildcard fast/rtl/*.sv))
FAST_RTL_FILES := $(addprefix $(FAST_RTL)/,$(notdir $(METAL_SRC_FILES)))

.PHONY: fast-rtl fast-design-check

fast-rtl: $(FAST_DIR)/rtl.applied

$(FAST_DIR)/rtl.hash: $(METAL_DIR)/rtl.applied $(METAL_RTL_FILES) $(FAST_OWN_FILES) design_fast.json FORCE
	$(call metal_stamp)

# A fresh copy every time. A unit of the grade must replace one of the
# patched copy, so that no file of its own is left out of the design.
$(FAST_DIR)/rtl.applied $(FAST_RTL_FILES) &: $(FAST_DIR)/rtl.hash
	rm -rf $(FAST_RTL)
	mkdir -p $(FAST_RTL)
	cp $(METAL_RTL_FILES) $(FAST_RTL)/
	@for file in $(FAST_OWN_FILES); do \
	  test -f $(METAL_RTL)/$$(basename $$file) || { echo "$$file replaces no unit of the patched copy"; exit 1; }; \
	  cp $$file $(FAST_RTL)/; echo "fast-rtl: $$(basename $$file) from fast/rtl"; \
	done
	touch $(FAST_DIR)/rtl.applied

# design_fast.json lists the grade's copy, unit for unit in the final
# revision's order
fast-design-check:
	@python3 -c "import json,os,sys; a=[os.path.basename(f) for f in json.load(open('design_drop.json'))['files']]; \
	  b=json.load(open('design_fast.json'))['files']; \
	  sys.exit(0 if b == ['$(FAST_RTL)/'+f for f in a] else 'design_fast.json does not list the grade\'s copy of design_drop.json\'s files')"
	@echo "design_fast.json lists the $(words $(METAL_SRC_FILES)) units of the grade's copy"

# ----------------------------------------------------------------------------
# The grade against release 1.1
# ----------------------------------------------------------------------------
# The grade's synthesized netlist proved equal to release 1.1's patched RTL,
# with every register of the grade matched to one of release 1.1, the
# copies of a replicated register to their original. Sign-off proves the
# same netlist equal to the grade's own RTL.
.PHONY: fast-equiv
fast-equiv: build/flow_fast/synth/sundress_tpd.v $(METAL_DIR)/rtl.applied
	EQUIV_NETLIST=build/flow_fast/synth/sundress_tpd.v EQUIV_STAGES=build/flow_fast/synth/stages \
	  EQUIV_DESIGN=design_metal.json $(call equiv_run,build/flow_fast/equiv_1_1)

# Each change of the grade alone: release 1.1's patched copy with only that
# change's units put in, synthesized as the grade is and proved equal to
# release 1.1's RTL. A change is named by its units in fast/rtl/.
FAST_CHANGE_crossbar    := access_crossbar.sv
FAST_CHANGE_siso_output := component_siso.sv extrinsic_update.sv sundress_tpd.sv
FAST_CHANGES            := crossbar siso_output

.PHONY: fast-equiv-changes $(addprefix fast-equiv-,$(FAST_CHANGES))
fast-equiv-changes: $(addprefix fast-equiv-,$(FAST_CHANGES))

$(addprefix fast-equiv-,$(FAST_CHANGES)): fast-equiv-%: $(METAL_DIR)/rtl.applied
	rm -rf $(FAST_DIR)/change_$*
	mkdir -p $(FAST_DIR)/change_$*/rtl $(FAST_DIR)/change_$*/synth
	cp $(METAL_RTL_FILES) $(FAST_DIR)/change_$*/rtl/
	cp $(addprefix fast/rtl/,$(FAST_CHANGE_$*)) $(FAST_DIR)/change_$*/rtl/
	$(call synth_run,$(FAST_DIR)/change_$*/synth,$(FUNC_SDC),$(addprefix $(FAST_DIR)/change_$*/rtl/,$(notdir $(METAL_SRC_FILES))),$(FAST_DIR)/change_$*/synth/synth.log)
	EQUIV_NETLIST=$(FAST_DIR)/change_$*/synth/sundress_tpd.v EQUIV_STAGES=$(FAST_DIR)/change_$*/synth/stages \
	  EQUIV_DESIGN=design_metal.json EQUIV_MODE=settled $(call equiv_run,$(FAST_DIR)/change_$*/equiv)

# Macro paths at both corners on the last full sign-off's parasitics: the
# advance, the read path's setup, the capture registers' hold and the
# macro inputs' setup and hold
.PHONY: fast-macro-report
fast-macro-report: build/flow_fast/7_eco.odb flow/fast_macro_paths.tcl
	for corner in slow fast; do \
	  CORNER=$$corner MACRO_SPEF_DIR=$(SIGNOFF_OUT)/parasitics STAGE_INPUT=build/flow_fast/7_eco.odb \
	    $(call pnr_run,flow/fast_macro_paths.tcl,build/flow_fast/macro_paths_$$corner.log) || exit 1; \
	done
	cat build/flow_fast/reports/macro_paths_slow.rpt build/flow_fast/reports/macro_paths_fast.rpt

# ----------------------------------------------------------------------------
# Crossbar copies proved by model checking
# ----------------------------------------------------------------------------
# The equivalence checker pairs no copy of the crossbar's selects with
# release 1.1's registers and ends without an answer, so the two crossbars
# are compared by an unbounded property check (Yosys and SymbiYosys, PDR):
# from every register at 0, with the same inputs, every output is equal in
# every cycle. The check must fail on a grade crossbar whose bank rotation
# copies load stage 0's row.
FAST_PROOF := $(FAST_DIR)/proof
CROSSBAR_PROOF_INPUTS := $(METAL_DIR)/rtl.applied fast/rtl/access_crossbar.sv fast/proof/crossbar_miter.sv \
                         fast/proof/crossbar.sby scripts/crossbar_proof.sh

.PHONY: fast-crossbar-proof fast-crossbar-proof-bad
fast-crossbar-proof: $(CROSSBAR_PROOF_INPUTS)
	scripts/crossbar_proof.sh $(FAST_PROOF)/crossbar fast/rtl/access_crossbar.sv $(METAL_RTL)
	@echo "fast-crossbar-proof: the grade's crossbar equals release 1.1's in every cycle"

fast-crossbar-proof-bad: $(CROSSBAR_PROOF_INPUTS)
	@mkdir -p $(FAST_PROOF)
	sed 's/<= row_rotation(tag_row_q\[1\]);/<= row_rotation(tag_row_q[0]);/' fast/rtl/access_crossbar.sv \
	  > $(FAST_PROOF)/bad_crossbar.sv
	! cmp -s fast/rtl/access_crossbar.sv $(FAST_PROOF)/bad_crossbar.sv
	! scripts/crossbar_proof.sh $(FAST_PROOF)/crossbar_bad $(FAST_PROOF)/bad_crossbar.sv $(METAL_RTL)
	@grep -q "DONE (FAIL" $(FAST_PROOF)/crossbar_bad/sby.log
	@echo "fast-crossbar-proof-bad: a crossbar whose rotation copies load stage 0's row fails the check"

# ----------------------------------------------------------------------------
# SISO output register proved by induction
# ----------------------------------------------------------------------------
# The grade's SISO registers the scaled extrinsic and the decision (80 bits)
# where release 1.1 registers the raw extrinsic and a-priori values (224
# bits). Both SISO and update units of each release are flattened, the clock
# gates become register enables, and Yosys's equiv_induct proves every
# signal of the same name equal, release 1.1's scaled and decision wires
# included, for one step from any state where they are all equal. A second
# proof holds test_mode low and matches registers and ports only, with the
# scaled and decision values compared while siso_out_valid is high, which
# a reset brings about whatever the output registers hold. The row SISOs
# are the same files in both releases and are shared as black boxes.
# The check must fail on a grade SISO with the rounding constant of the
# scaling at 1 and on one with the decision inverted.
SISO_PROOF_INPUTS := $(METAL_DIR)/rtl.applied $(FAST_DIR)/rtl.applied fast/rtl/component_siso.sv \
                     fast/proof/siso_cell.sv fast/proof/siso_release_unit.sv fast/proof/siso_grade_unit.sv \
                     fast/proof/siso_gates.py scripts/siso_proof.sh

.PHONY: fast-siso-proof fast-siso-proof-bad
fast-siso-proof: $(SISO_PROOF_INPUTS)
	scripts/siso_proof.sh $(FAST_PROOF)/siso $(FAST_RTL)/component_siso.sv $(METAL_RTL) $(FAST_RTL)
	@echo "fast-siso-proof: the grade's SISO and update equal release 1.1's from every corresponding state"

fast-siso-proof-bad: fast-siso-proof-bad-scale fast-siso-proof-bad-decision
	@echo "fast-siso-proof-bad: a scaling rounded with 1 and an inverted decision both fail the proof"

.PHONY: fast-siso-proof-bad-scale fast-siso-proof-bad-decision
fast-siso-proof-bad-scale: $(SISO_PROOF_INPUTS)
	@mkdir -p $(FAST_PROOF)
	sed "s/10'd3 + 10'd2) >> 2/10'd3 + 10'd1) >> 2/" $(FAST_RTL)/component_siso.sv > $(FAST_PROOF)/bad_siso_scale.sv
	! cmp -s $(FAST_RTL)/component_siso.sv $(FAST_PROOF)/bad_siso_scale.sv
	! scripts/siso_proof.sh $(FAST_PROOF)/siso_bad_scale $(FAST_PROOF)/bad_siso_scale.sv $(METAL_RTL) $(FAST_RTL)
	@grep -q "Unproven .*u_extrinsic_update\.scaled" $(FAST_PROOF)/siso_bad_scale/any/equiv.log
	@grep -q "Unproven .*seen_scaled" $(FAST_PROOF)/siso_bad_scale/functional/equiv.log

fast-siso-proof-bad-decision: $(SISO_PROOF_INPUTS)
	@mkdir -p $(FAST_PROOF)
	sed 's/done_decision\[position\] = total\[8\];/done_decision[position] = ~total[8];/' \
	  $(FAST_RTL)/component_siso.sv > $(FAST_PROOF)/bad_siso_decision.sv
	! cmp -s $(FAST_RTL)/component_siso.sv $(FAST_PROOF)/bad_siso_decision.sv
	! scripts/siso_proof.sh $(FAST_PROOF)/siso_bad_decision $(FAST_PROOF)/bad_siso_decision.sv $(METAL_RTL) $(FAST_RTL)
	@grep -q "Unproven .*u_extrinsic_update\.decision" $(FAST_PROOF)/siso_bad_decision/any/equiv.log
	@grep -q "Unproven .*seen_decision" $(FAST_PROOF)/siso_bad_decision/functional/equiv.log
