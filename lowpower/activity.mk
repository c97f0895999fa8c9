# ============================================================================
# activity.mk
# Idle share of the register groups in the workload run
# ============================================================================

include tools/activity.mk

ACTIVITY_DIR     := build/activity
ACTIVITY_TIMEOUT := 600
ACTIVITY_PERIOD  := 8.47

.PHONY: register-activity-metal register-activity-lowpower register-activity-sample register-activity-bad

register-activity-metal: $(ACTIVITY_DIR)/metal/register_activity.rst
register-activity-lowpower: $(ACTIVITY_DIR)/lowpower/register_activity.rst

# ----------------------------------------------------------------------------
# Workload runs
# ----------------------------------------------------------------------------
# $(1): design file
activity_files   = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
activity_defines = $(shell python3 -c "import json; print(' '.join('+define+' + name for name in json.load(open('$(1)'))['bench']['defines']))")

# The dump holds the whole testbench, about 250 MB a level, and is read as a
# stream. A failed run can still leave a dump, so the log must end with the
# testbench's pass line before the dump is counted. The earlier results are
# removed first, so that a failed run leaves none.
# $(1): design file
activity_run = rm -f $@ $(@D)/register_activity.csv $(@D)/workload.vcd; mkdir -p $(@D); \
  $(SIM_RUN) --timeout $(ACTIVITY_TIMEOUT) sundress_tpd_tb $(@D)/workload.log \
      $(SIM_DUMP_OPTION) $(@D)/workload.vcd $(SIM_DUMP_ARRAYS) $(call activity_defines,$(1)) \
      $(call activity_files,$(1)) tb/sundress_tpd_tb.sv +test=workload +period_ns=$(ACTIVITY_PERIOD) \
    && grep -q '^BENCH PASS' $(@D)/workload.log || { tail -5 $(@D)/workload.log; false; }

$(ACTIVITY_DIR)/metal/register_activity.rst: $(METAL_DIR)/rtl.applied design_metal.json tb/sundress_tpd_tb.sv \
                                             scripts/register_activity.py tools/activity.mk
	$(call activity_run,design_metal.json)
	python3 scripts/register_activity.py --design design_metal.json --vcd $(@D)/workload.vcd \
	    --title "Register activity of the metal revision" --rst $@ --csv $(@D)/register_activity.csv

$(ACTIVITY_DIR)/lowpower/register_activity.rst: $(LOWPOWER_DIR)/rtl.applied design_lowpower.json tb/sundress_tpd_tb.sv \
                                                scripts/register_activity.py tools/activity.mk
	$(call activity_run,design_lowpower.json)
	python3 scripts/register_activity.py --design design_lowpower.json --vcd $(@D)/workload.vcd \
	    --title "Register activity of the low-power revision" --rst $@ --csv $(@D)/register_activity.csv

# ----------------------------------------------------------------------------
# Handmade sample
# ----------------------------------------------------------------------------
ACTIVITY_SAMPLE = --rtl rtl/clock_gate.sv tests/activity/activity_sample.sv tests/activity/activity_stage.sv \
                  --top activity_sample --scope activity_tb.dut --vcd tests/activity/activity_sample.vcd \
                  --rst $(ACTIVITY_DIR)/sample/register_activity.rst --csv $(ACTIVITY_DIR)/sample/register_activity.csv

register-activity-sample:
	python3 scripts/register_activity.py $(ACTIVITY_SAMPLE) --expect tests/activity/expected.csv

# Passes only when the script reports a difference (exit 1), so a script that
# fails to run does not pass here.
register-activity-bad: register-activity-sample
	@status=0; python3 scripts/register_activity.py $(ACTIVITY_SAMPLE) --expect tests/activity/expected_wrong.csv \
	  || status=$$?; \
	if [ $$status -eq 1 ]; then echo "register-activity-bad: the wrong expectation fails as it must"; \
	else echo "register-activity-bad: exit $$status, where a difference (exit 1) was expected"; exit 1; fi
