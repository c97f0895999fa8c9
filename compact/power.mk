# ============================================================================
# power.mk
# Compact derivative: corrected power
# ============================================================================

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------
# The simulator needs the single-port model whatever REVISION is, so the run
# takes its SRAM masters from the design file.
COMPACT_SRAM_MASTERS := $(shell python3 -c "import json; print(' '.join(json.load(open('design_compact.json'))['macros']))")

.PHONY: register-activity-compact
register-activity-compact: $(ACTIVITY_DIR)/compact/register_activity.rst

$(ACTIVITY_DIR)/compact/register_activity.rst: export SRAM_MASTERS := $(COMPACT_SRAM_MASTERS)
$(ACTIVITY_DIR)/compact/register_activity.rst: $(COMPACT_DIR)/rtl.applied design_compact.json tb/sundress_tpd_tb.sv \
                                               scripts/register_activity.py tools/activity.mk
	$(call activity_run,design_compact.json)
	python3 scripts/register_activity.py --design design_compact.json --vcd $(@D)/workload.vcd \
	    --title "Register activity of the compact derivative" --rst $@ --csv $(@D)/register_activity.csv

# ----------------------------------------------------------------------------
# Frame RAM energy a pair
# ----------------------------------------------------------------------------
# The frame RAMs and the banks counted apart, for release 1.4 and the
# derivative, over the pairs and at the pair period of each workload run
COMPACT_POWER_DIR := build/compact_power
COMPACT_SRAM_LIB  := $(dir $(SRAM_TYP_LIB))
COMPACT_VIEWS     := $(foreach master,$(COMPACT_SRAM_MASTERS),--lib $(master)=$(COMPACT_SRAM_LIB)$(master)_typ_1p20V_25C.lib)

# $(1): level, $(2): its views, $(3): report name, $(4): instance pattern,
# $(5): title
define compact_group_count
	python3 scripts/macro_energy.py --vcd $(ACTIVITY_DIR)/$(1)/workload.vcd $(2) --period-ns 8.47 --instance '$(4)' \
	    --pairs $$(awk '/ pairs decoded,/ { print $$1 }' $(ACTIVITY_DIR)/$(1)/workload.log) \
	    --pair-cycles $$(awk '$$1 == "FIGURE" && $$2 == "pair_cycles" { print $$3 }' $(ACTIVITY_DIR)/$(1)/workload.log) \
	    --title "$(5)" --out $(COMPACT_POWER_DIR)/$(3).rst > /dev/null
endef

COMPACT_FRAME_RAMS := u_llr_ram_[01]\.u_sram$$
COMPACT_BANKS      := u_bank_[0-7]\.u_sram$$

.PHONY: compact-frame-energy
compact-frame-energy: $(ACTIVITY_DIR)/counter/register_activity.rst $(ACTIVITY_DIR)/compact/register_activity.rst \
                      scripts/macro_energy.py
	@mkdir -p $(COMPACT_POWER_DIR)
	$(call compact_group_count,counter,--lib $(SRAM_TYP_LIB),counter_frame_rams,$(COMPACT_FRAME_RAMS),Frame RAMs of release 1.4)
	$(call compact_group_count,counter,--lib $(SRAM_TYP_LIB),counter_banks,$(COMPACT_BANKS),Cube banks of release 1.4)
	$(call compact_group_count,compact,$(COMPACT_VIEWS),compact_frame_rams,$(COMPACT_FRAME_RAMS),Frame RAMs of release 3.0)
	$(call compact_group_count,compact,$(COMPACT_VIEWS),compact_banks,$(COMPACT_BANKS),Cube banks of release 3.0)
	@grep -H "these macros a pair" $(addprefix $(COMPACT_POWER_DIR)/,$(addsuffix .rst, \
	  counter_frame_rams compact_frame_rams counter_banks compact_banks))

# ----------------------------------------------------------------------------
# Single-port count on a handmade dump
# ----------------------------------------------------------------------------
# Both views are given, so the macro's master is found from its pins in the
# dump as in the derivative's own count.
COMPACT_SAMPLE := --vcd tests/power/macro_sample_1p.vcd --period-ns 5

.PHONY: power-corrected-sample-1p power-corrected-bad-1p
power-corrected-sample-1p: tests/power/macro_sample_1p.vcd scripts/macro_energy.py
	@mkdir -p $(COMPACT_POWER_DIR)/sample
	python3 scripts/macro_energy.py $(COMPACT_SAMPLE) $(COMPACT_VIEWS) --expect-pj 178.9739 \
	    --out $(COMPACT_POWER_DIR)/sample/macro_energy_1p.rst

# Every copy must stop the count: a wrong expected energy, a view whose
# condition names a pin of no strobe, a view with a state given twice, and
# the macro mapped onto the two-port master. Each is matched on its message,
# so that a count that fails for another reason does not pass here, and the
# earlier results are removed first.
COMPACT_1P_VIEW := $(COMPACT_SRAM_LIB)RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
COMPACT_BAD     := $(COMPACT_POWER_DIR)/sample_bad

power-corrected-bad-1p: power-corrected-sample-1p
	@mkdir -p $(COMPACT_BAD)
	rm -f $(addprefix $(COMPACT_BAD)/,energy.rst pin.log state.log master.log)
	! python3 scripts/macro_energy.py $(COMPACT_SAMPLE) $(COMPACT_VIEWS) --expect-pj 178.9 \
	    --out $(COMPACT_BAD)/energy.rst > $(COMPACT_BAD)/energy.log 2>&1
	grep -q "counted 178.9739 pJ: different" $(COMPACT_BAD)/energy.rst

	sed 's/"A_MEN  & A_WEN  & !A_REN"/"A_MEN  \& A_WEN  \& !A_BIST_REN"/' $(COMPACT_1P_VIEW) > $(COMPACT_BAD)/pin.lib
	! cmp -s $(COMPACT_1P_VIEW) $(COMPACT_BAD)/pin.lib
	! python3 scripts/macro_energy.py $(COMPACT_SAMPLE) --lib RM_IHPSG13_1P_256x64_c2_bm_bist=$(COMPACT_BAD)/pin.lib \
	    --out $(COMPACT_BAD)/pin.rst > $(COMPACT_BAD)/pin.log 2>&1
	grep -q "names A_BIST_REN, which is not a strobe of port A" $(COMPACT_BAD)/pin.log

	sed 's/"!A_MEN & A_WEN  & A_REN"/"!A_MEN \& !A_WEN \& A_REN"/' $(COMPACT_1P_VIEW) > $(COMPACT_BAD)/state.lib
	! cmp -s $(COMPACT_1P_VIEW) $(COMPACT_BAD)/state.lib
	! python3 scripts/macro_energy.py $(COMPACT_SAMPLE) --lib RM_IHPSG13_1P_256x64_c2_bm_bist=$(COMPACT_BAD)/state.lib \
	    --out $(COMPACT_BAD)/state.rst > $(COMPACT_BAD)/state.log 2>&1
	grep -q "A_CLK has two conditions for the state" $(COMPACT_BAD)/state.log

	! python3 scripts/macro_energy.py $(COMPACT_SAMPLE) $(COMPACT_VIEWS) \
	    --master 'u_llr_ram_0=RM_IHPSG13_2P_512x32_c2_bm_bist' --out $(COMPACT_BAD)/master.rst > $(COMPACT_BAD)/master.log 2>&1
	grep -q "has no signal B_CLK" $(COMPACT_BAD)/master.log
	@echo "power-corrected-bad-1p: a wrong energy, two bad views and a wrong master each stop the count"

# ----------------------------------------------------------------------------
# Corrected power held against a lower goal
# ----------------------------------------------------------------------------
# The derivative's corrected figure against a goal of 90 mW must miss it.
ifeq ($(REVISION),compact)
.PHONY: compact-power-corrected-bad
compact-power-corrected-bad: $(ACTIVITY_DIR)/compact/register_activity.rst scripts/macro_energy.py
	@mkdir -p $(COMPACT_BAD)
	rm -f $(COMPACT_BAD)/power_corrected.rst
	sed 's/^max    = 103.0$$/max    = 90.0/' signoff/sundress_tpd_compact.limits.toml > $(COMPACT_BAD)/limits.toml
	! cmp -s signoff/sundress_tpd_compact.limits.toml $(COMPACT_BAD)/limits.toml
	! python3 scripts/macro_energy.py --vcd $(ACTIVITY_DIR)/compact/workload.vcd $(SRAM_TYP_VIEWS) \
	    --period-ns 8.47 --activity $(SIGNOFF_OUT)/activity/activity.tcl --report $(SIGNOFF_OUT)/report.json \
	    --limits $(COMPACT_BAD)/limits.toml --out $(COMPACT_BAD)/power_corrected.rst
	grep -q "misses the goal of 90.0 mW" $(COMPACT_BAD)/power_corrected.rst
	@echo "compact-power-corrected-bad: a goal below the corrected figure fails"
endif
