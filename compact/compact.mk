# ============================================================================
# compact.mk
# Compact derivative: RTL copy and design check
# ============================================================================
# The derivative (REVISION=compact, release 3.0) is release 1.4's RTL, the
# counter revision's copy as a whole, with the input buffer of compact/rtl/
# in place of its own and the single-port frame RAM wrapper added.

COMPACT_DIR       := build/compact
COMPACT_RTL       := $(COMPACT_DIR)/rtl
COMPACT_OWN_FILES := $(sort $(wildcard compact/rtl/*.sv))
COMPACT_NEW_UNITS := sram_1p_256x64.sv
COMPACT_RTL_FILES_FROM_COUNTER := $(addprefix $(COMPACT_RTL)/,$(notdir $(COUNTER_RTL_FILES)))
COMPACT_RTL_FILES := $(sort $(COMPACT_RTL_FILES_FROM_COUNTER) $(addprefix $(COMPACT_RTL)/,$(notdir $(COMPACT_OWN_FILES))))

.PHONY: compact-rtl compact-design-check

compact-rtl: $(COMPACT_DIR)/rtl.applied

$(COMPACT_DIR)/rtl.hash: $(COUNTER_DIR)/rtl.applied $(COUNTER_RTL_FILES) $(COMPACT_OWN_FILES) design_compact.json FORCE
	$(call metal_stamp)

# A fresh copy every time. A unit of the derivative replaces one of the
# counter copy, except the new wrapper, so that no file is left out.
$(COMPACT_DIR)/rtl.applied $(COMPACT_RTL_FILES) &: $(COMPACT_DIR)/rtl.hash
	rm -rf $(COMPACT_RTL)
	mkdir -p $(COMPACT_RTL)
	cp $(COUNTER_RTL_FILES) $(COMPACT_RTL)/
	@for file in $(COMPACT_OWN_FILES); do \
	  name=$$(basename $$file); \
	  if ! test -f $(COUNTER_RTL)/$$name && ! echo " $(COMPACT_NEW_UNITS) " | grep -qF " $$name "; then \
	    echo "$$file replaces no unit of the counter copy"; exit 1; fi; \
	  cp $$file $(COMPACT_RTL)/; echo "compact-rtl: $$name from compact/rtl"; \
	done
	touch $(COMPACT_DIR)/rtl.applied

include compact/floorplan_check.mk

# design_compact.json lists the derivative's copy: release 1.4's files with
# the new wrapper ahead of the two-port one, and release 1.4's bench
compact-design-check:
	@python3 -c "import json,sys; a=json.load(open('design_counter.json')); b=json.load(open('design_compact.json')); \
	  files=[f.replace('$(COUNTER_RTL)/','$(COMPACT_RTL)/') for f in a['files']]; \
	  files.insert(files.index('$(COMPACT_RTL)/sram_2p_512x32.sv'), '$(COMPACT_RTL)/sram_1p_256x64.sv'); \
	  sys.exit(0 if b['files'] == files and b['bench'] == a['bench'] else 'design_compact.json differs from release 1.4\'s files and bench')"
	@echo "design_compact.json lists release 1.4's $(words $(COUNTER_RTL_FILES)) RTL files, the new wrapper and release 1.4's bench"

# ----------------------------------------------------------------------------
# Workload equal to release 1.4's
# ----------------------------------------------------------------------------
# The pair period, fixed latency and spread of the last full sign-off against
# release 1.4's recorded row; the bad copy changes that row's period by one
# cycle and must fail.
.PHONY: compact-workload-equal compact-workload-equal-bad
compact-workload-equal: scripts/workload_equal.py
	python3 scripts/workload_equal.py --report build/signoff/full_compact/report.json \
	  --recorded runs/signoff.csv --level sundress_tpd_counter

compact-workload-equal-bad: scripts/workload_equal.py
	@mkdir -p $(COMPACT_DIR)
	awk -F, -v OFS=, '$$1 == "sundress_tpd_counter" && $$2 == "bench_pair_cycles" { $$3 = $$3 - 1 } { print }' \
	  runs/signoff.csv > $(COMPACT_DIR)/signoff_bad.csv
	! cmp -s runs/signoff.csv $(COMPACT_DIR)/signoff_bad.csv
	! python3 scripts/workload_equal.py --report build/signoff/full_compact/report.json \
	  --recorded $(COMPACT_DIR)/signoff_bad.csv --level sundress_tpd_counter
	@echo "compact-workload-equal-bad: a pair period one cycle off release 1.4's fails"

# ----------------------------------------------------------------------------
# Power read before routing
# ----------------------------------------------------------------------------
# The flow's power at the typical corner on a stage's wire estimates, with
# the workload activity of the derivative's last full sign-off: at placement
# with ideal clocks, and after the repair with the tree. The corrected
# power's macro count is added for the run record.
COMPACT_ACTIVITY ?= build/signoff/full_compact/activity/activity.tcl

$(COMPACT_ACTIVITY):
	@echo "$@ is missing: make signoff-compact writes it"; false

ifeq ($(REVISION),compact)
$(FLOW_DIR)/reports/place_read.power.rpt: $(FLOW_DIR)/3_place.odb flow/power_read.tcl $(COMPACT_ACTIVITY) $(FLOW_TCL)
	POWER_READ_NAME=place_read POWER_ACTIVITY=$(COMPACT_ACTIVITY) STAGE_INPUT=$(FLOW_DIR)/3_place.odb \
	  $(call pnr_run,flow/power_read.tcl,$(FLOW_DIR)/place_read.log)

$(FLOW_DIR)/reports/repair_read.power.rpt: $(FLOW_DIR)/4_2_repair.odb flow/power_read.tcl $(COMPACT_ACTIVITY) $(FLOW_TCL)
	POWER_READ_NAME=repair_read POWER_READ_PROPAGATED=1 POWER_ACTIVITY=$(COMPACT_ACTIVITY) \
	  STAGE_INPUT=$(FLOW_DIR)/4_2_repair.odb $(call pnr_run,flow/power_read.tcl,$(FLOW_DIR)/repair_read.log)

.PHONY: compact-power-reads
compact-power-reads: $(FLOW_DIR)/reports/place_read.power.rpt $(FLOW_DIR)/reports/repair_read.power.rpt scripts/power_reads.py
	python3 scripts/power_reads.py --corrected build/own/compact/power_corrected.rst \
	  --read placement=$(FLOW_DIR)/reports/place_read.power.rpt \
	  --read "before routing=$(FLOW_DIR)/reports/repair_read.power.rpt" --out $(FLOW_DIR)/reports/power_reads.rst

# The candidates' placed databases are read as they stand, without their
# stages' rules, which would build them again with the chosen settings
COMPACT_CANDIDATE_FOLDERS ?= build/flow_compact_c100 build/flow_compact_facing_c100

.PHONY: compact-candidate-power
compact-candidate-power: flow/power_read.tcl $(COMPACT_ACTIVITY)
	for folder in $(COMPACT_CANDIDATE_FOLDERS); do \
	  FLOW_DIR=$$folder POWER_READ_NAME=place_read POWER_ACTIVITY=$(COMPACT_ACTIVITY) STAGE_INPUT=$$folder/3_place.odb \
	    $(PNR) -exit flow/power_read.tcl > $$folder/place_read.log 2>&1 || { tail -20 $$folder/place_read.log; exit 1; }; \
	  tools/log_hook.sh $$folder/place_read.log || exit 1; \
	done
endif

# ----------------------------------------------------------------------------
# Cells on the frame RAMs' inputs
# ----------------------------------------------------------------------------
# The delay cells and buffers between each frame RAM input and its driver in
# the judged layout; the base floorplan, whose frame RAMs are two-port, must
# be refused
.PHONY: compact-frame-inputs compact-frame-inputs-bad
compact-frame-inputs: scripts/frame_input_cells.py
	@mkdir -p build/own/compact
	python3 scripts/frame_input_cells.py --def $(FLOW_DIR)/$(JUDGED_NAME)/6_final.def \
	  --out build/own/compact/frame_input_cells.rst

compact-frame-inputs-bad: scripts/frame_input_cells.py build/flow/1_floorplan.def
	@mkdir -p build/own/compact
	! python3 scripts/frame_input_cells.py --def build/flow/1_floorplan.def --out build/own/compact/frame_input_cells_bad.rst
	@echo "compact-frame-inputs-bad: a layout without single-port frame RAMs is refused"
