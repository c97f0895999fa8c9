# ============================================================================
# lowpower.mk
# Low-power revision: release 1.1's patched RTL with the revision's units on
# top
# ============================================================================
# The low-power revision's RTL (REVISION=lowpower, release 1.3) is the metal
# revision's patched copy with every unit that lowpower/rtl/ holds put in
# place of the patched one of the same name. rtl/, rtl/drop/, eco/ and fast/
# stay as released; the revision's changes live only in lowpower/rtl/.

LOWPOWER_DIR       := build/lowpower
LOWPOWER_RTL       := $(LOWPOWER_DIR)/rtl
LOWPOWER_OWN_FILES := $(sort $(wildcard lowpower/rtl/*.sv))
LOWPOWER_RTL_FILES := $(addprefix $(LOWPOWER_RTL)/,$(notdir $(METAL_SRC_FILES)))

.PHONY: lowpower-rtl lowpower-design-check

lowpower-rtl: $(LOWPOWER_DIR)/rtl.applied

$(LOWPOWER_DIR)/rtl.hash: $(METAL_DIR)/rtl.applied $(METAL_RTL_FILES) $(LOWPOWER_OWN_FILES) design_lowpower.json FORCE
	$(call metal_stamp)

# A fresh copy every time. A unit of the revision must replace one of the
# patched copy, so that no file of its own is left out of the design.
$(LOWPOWER_DIR)/rtl.applied $(LOWPOWER_RTL_FILES) &: $(LOWPOWER_DIR)/rtl.hash
	rm -rf $(LOWPOWER_RTL)
	mkdir -p $(LOWPOWER_RTL)
	cp $(METAL_RTL_FILES) $(LOWPOWER_RTL)/
	@for file in $(LOWPOWER_OWN_FILES); do \
	  test -f $(METAL_RTL)/$$(basename $$file) || { echo "$$file replaces no unit of the patched copy"; exit 1; }; \
	  cp $$file $(LOWPOWER_RTL)/; echo "lowpower-rtl: $$(basename $$file) from lowpower/rtl"; \
	done
	touch $(LOWPOWER_DIR)/rtl.applied

# design_lowpower.json lists the revision's copy, unit for unit in the final
# revision's order
lowpower-design-check:
	@python3 -c "import json,os,sys; a=[os.path.basename(f) for f in json.load(open('design_drop.json'))['files']]; \
	  b=json.load(open('design_lowpower.json'))['files']; \
	  sys.exit(0 if b == ['$(LOWPOWER_RTL)/'+f for f in a] else 'design_lowpower.json does not list the revision\'s copy of design_drop.json\'s files')"
	@echo "design_lowpower.json lists the $(words $(METAL_SRC_FILES)) units of the revision's copy"

# ----------------------------------------------------------------------------
# Power with the macro strobes counted edge by edge
# ----------------------------------------------------------------------------
# Sign-off's power takes the static probabilities of MEN, WEN and REN as
# independent. The revision's strobes follow MEN, so its macro figure reads
# low. The clock pin power of the macros is counted edge by edge in the RTL
# workload run, which makes the same accesses, and put in place of sign-off's
# estimate; the low-power revision's corrected figure must meet the power
# goal. The RTL runs of the metal and low-power revisions are dumped.
SRAM_TYP_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
# A level with a master beside the banks' gives each master's view by name
SRAM_TYP_VIEWS = $(if $(filter-out RM_IHPSG13_2P_512x32_c2_bm_bist,$(SRAM_MASTERS)),$(foreach master,$(SRAM_MASTERS),--lib $(master)=$(dir $(SRAM_TYP_LIB))$(master)_typ_1p20V_25C.lib),--lib $(SRAM_TYP_LIB))

.PHONY: power-corrected
power-corrected: build/activity/$(REVISION)/register_activity.rst scripts/macro_energy.py
	@mkdir -p build/own/$(REVISION)
	python3 scripts/macro_energy.py --vcd build/activity/$(REVISION)/workload.vcd $(SRAM_TYP_VIEWS) \
	    --period-ns 8.47 --activity $(SIGNOFF_OUT)/activity/activity.tcl --report $(SIGNOFF_OUT)/report.json \
	    $(if $(filter lowpower counter square compact,$(REVISION)),--limits signoff/sundress_tpd_$(REVISION).limits.toml) \
	    --title "SRAM access energy of the $(REVISION) revision" --out build/own/$(REVISION)/power_corrected.rst

# The count on a handmade dump of known energy, and the corrected figure held
# against a goal below it, which must fail
.PHONY: power-corrected-sample power-corrected-bad
power-corrected-sample: tests/power/macro_sample.vcd scripts/macro_energy.py
	@mkdir -p build/own/sample
	python3 scripts/macro_energy.py --vcd tests/power/macro_sample.vcd --lib $(SRAM_TYP_LIB) --period-ns 5 \
	    --expect-pj 78.8653 --out build/own/sample/macro_energy.rst

power-corrected-bad: power-corrected-sample build/activity/lowpower/register_activity.rst
	@mkdir -p build/own/sample
	sed 's/^max    = 103.0$$/max    = 90.0/' signoff/sundress_tpd_lowpower.limits.toml > build/own/sample/limits.toml
	! cmp -s signoff/sundress_tpd_lowpower.limits.toml build/own/sample/limits.toml
	! python3 scripts/macro_energy.py --vcd build/activity/lowpower/workload.vcd --lib $(SRAM_TYP_LIB) \
	    --period-ns 8.47 --activity $(SIGNOFF_OUT)/activity/activity.tcl --report $(SIGNOFF_OUT)/report.json \
	    --limits build/own/sample/limits.toml --out build/own/sample/power_corrected.rst
	@grep -q "misses the goal of 90.0 mW" build/own/sample/power_corrected.rst
	! python3 scripts/macro_energy.py --vcd tests/power/macro_sample.vcd --lib $(SRAM_TYP_LIB) --period-ns 5 \
	    --expect-pj 78.9 --out build/own/sample/macro_energy_bad.rst
	@echo "power-corrected-bad: a goal below the corrected figure and a wrong expected energy both fail"

# ----------------------------------------------------------------------------
# Power split of the last full sign-off
# ----------------------------------------------------------------------------
# By cell class, by unit and by clock gate, from sign-off's instance power
# and workload activity, for any revision
.PHONY: power-split
power-split: scripts/power_split.py
	@mkdir -p build/own/$(REVISION)
	python3 scripts/power_split.py --instances $(SIGNOFF_OUT)/power/instances.tsv --netlist $(FLOW_DIR)/$(JUDGED_NAME)/6_final.v \
	    --activity $(SIGNOFF_OUT)/activity/activity.tcl --clock clk --clock ring_clk \
	    --title "Workload power of the $(REVISION) revision" --out build/own/$(REVISION)/power_split.rst \
	    --csv build/own/$(REVISION)/power_split.csv

# ----------------------------------------------------------------------------
# Capture gate assertion on a bad copy
# ----------------------------------------------------------------------------
# The input buffer's capture gate opened in the cycle of the read, one cycle
# early, closes while the macro outputs change, and the workload must stop
# on capture_gate_closed_hold.
LOWPOWER_BAD_CAPTURE := $(LOWPOWER_DIR)/bad_capture

.PHONY: lowpower-capture-bad
lowpower-capture-bad: $(LOWPOWER_DIR)/rtl.applied
	rm -rf $(LOWPOWER_BAD_CAPTURE)
	mkdir -p $(LOWPOWER_BAD_CAPTURE)
	cp $(LOWPOWER_RTL_FILES) $(LOWPOWER_BAD_CAPTURE)/
	sed 's/^    .enable    (read_done),$$/    .enable    (read_q),/' $(LOWPOWER_RTL)/input_buffer.sv \
	  > $(LOWPOWER_BAD_CAPTURE)/input_buffer.sv
	! cmp -s $(LOWPOWER_RTL)/input_buffer.sv $(LOWPOWER_BAD_CAPTURE)/input_buffer.sv
	! $(SIM_RUN) --timeout 300 sundress_tpd_tb $(LOWPOWER_BAD_CAPTURE)/workload.log +define+SUNDRESS_FINAL +define+SUNDRESS_METAL \
	  $(addprefix $(LOWPOWER_BAD_CAPTURE)/,$(notdir $(LOWPOWER_RTL_FILES))) tb/sundress_tpd_tb.sv +test=workload +period_ns=8.47
	@grep -q "capture_gate_closed_hold" $(LOWPOWER_BAD_CAPTURE)/workload.log
	@echo "lowpower-capture-bad: the workload stops on capture_gate_closed_hold"
