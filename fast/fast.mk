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
