# ============================================================================
# square.mk
# Square derivative: candidate floorplans and the floorplan check's bad
# copies
# ============================================================================
# The derivative (REVISION=square, release 2.0) builds release 1.4's RTL,
# the counter revision's copy as a whole, with the low-power revision's
# flow in a square outline.

.PHONY: square-design-check

# design_square.json lists the counter revision's copy, unit for unit
square-design-check:
	@python3 -c "import json,sys; a=json.load(open('design_counter.json')); b=json.load(open('design_square.json')); \
	  sys.exit(0 if a['files'] == b['files'] and a['bench'] == b['bench'] else 'design_square.json differs from release 1.4\'s files or bench')"
	@echo "design_square.json lists release 1.4's $(words $(COUNTER_RTL_FILES)) RTL files and bench"

# ----------------------------------------------------------------------------
# Power read before routing
# ----------------------------------------------------------------------------
# The flow's power at the typical corner on a stage's wire estimates, with
# the workload activity of release 1.4's last full sign-off (the same RTL):
# at placement with ideal clocks, and after the repair with the tree.
SQUARE_ACTIVITY ?= build/signoff/full_counter/activity/activity.tcl

$(SQUARE_ACTIVITY):
	@echo "$@ is missing: make signoff-counter writes it"; false

ifeq ($(REVISION),square)
$(FLOW_DIR)/reports/place_read.power.rpt: $(FLOW_DIR)/3_place.odb flow/power_read.tcl $(SQUARE_ACTIVITY) $(FLOW_TCL)
	POWER_READ_NAME=place_read POWER_ACTIVITY=$(SQUARE_ACTIVITY) STAGE_INPUT=$(FLOW_DIR)/3_place.odb \
	  $(call pnr_run,flow/power_read.tcl,$(FLOW_DIR)/place_read.log)

$(FLOW_DIR)/reports/repair_read.power.rpt: $(FLOW_DIR)/4_2_repair.odb flow/power_read.tcl $(SQUARE_ACTIVITY) $(FLOW_TCL)
	POWER_READ_NAME=repair_read POWER_READ_PROPAGATED=1 POWER_ACTIVITY=$(SQUARE_ACTIVITY) STAGE_INPUT=$(FLOW_DIR)/4_2_repair.odb \
	  $(call pnr_run,flow/power_read.tcl,$(FLOW_DIR)/repair_read.log)

# ----------------------------------------------------------------------------
# Candidate floorplans
# ----------------------------------------------------------------------------
# One candidate (SQUARE_ARRANGEMENT) through global route, with its power
# reads
.PHONY: square-candidate
square-candidate: $(FLOW_DIR)/5_1_groute.odb $(FLOW_DIR)/reports/place_read.power.rpt \
                  $(FLOW_DIR)/reports/repair_read.power.rpt
endif

# Both candidates side by side
SQUARE_CANDIDATES := pinwheel columns
.PHONY: square-candidates
square-candidates: scripts/square_candidates.py
	for arrangement in $(SQUARE_CANDIDATES); do \
	  $(MAKE) REVISION=square SQUARE_ARRANGEMENT=$$arrangement square-candidate || exit 1; \
	done
	@mkdir -p build/square
	python3 scripts/square_candidates.py build/flow_square build/flow_square_columns --out build/square/candidates.rst

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------
# The RTL workload run of the derivative, dumped for the corrected power
.PHONY: register-activity-square
register-activity-square: $(ACTIVITY_DIR)/square/register_activity.rst

$(ACTIVITY_DIR)/square/register_activity.rst: $(COUNTER_DIR)/rtl.applied design_square.json tb/sundress_tpd_tb.sv \
                                              scripts/register_activity.py tools/activity.mk
	$(call activity_run,design_square.json)
	python3 scripts/register_activity.py --design design_square.json --vcd $(@D)/workload.vcd \
	    --title "Register activity of the square derivative" --rst $@ --csv $(@D)/register_activity.csv
include square/floorplan_check.mk

# ----------------------------------------------------------------------------
# Corrected power before routing
# ----------------------------------------------------------------------------
# The same reads with the derivative's own workload activity, from its last
# full sign-off, and the macro clock correction of that sign-off's corrected
# power added, for the run record
ifeq ($(REVISION),square)
.PHONY: square-power-reads
square-power-reads: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/4_2_repair.odb flow/power_read.tcl scripts/power_reads.py
	POWER_READ_NAME=place_own POWER_ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl STAGE_INPUT=$(FLOW_DIR)/3_place.odb \
	  $(call pnr_run,flow/power_read.tcl,$(FLOW_DIR)/place_own_read.log)
	POWER_READ_NAME=repair_own POWER_READ_PROPAGATED=1 POWER_ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl \
	  STAGE_INPUT=$(FLOW_DIR)/4_2_repair.odb $(call pnr_run,flow/power_read.tcl,$(FLOW_DIR)/repair_own_read.log)
	python3 scripts/power_reads.py --corrected build/own/square/power_corrected.rst \
	  --read placement=$(FLOW_DIR)/reports/place_own.power.rpt --read "before routing=$(FLOW_DIR)/reports/repair_own.power.rpt" \
	  --out $(FLOW_DIR)/reports/power_reads.rst
endif

# ----------------------------------------------------------------------------
# Workload equal to release 1.4's
# ----------------------------------------------------------------------------
# The pair period, fixed latency and spread of the last full sign-off against
# release 1.4's recorded row; the bad copy changes that row's latency by one
# cycle and must fail.
.PHONY: square-workload-equal square-workload-equal-bad
square-workload-equal: scripts/workload_equal.py
	python3 scripts/workload_equal.py --report build/signoff/full_square/report.json \
	  --recorded runs/signoff.csv --level sundress_tpd_counter

square-workload-equal-bad: scripts/workload_equal.py
	@mkdir -p build/square
	awk -F, -v OFS=, '$$1 == "sundress_tpd_counter" && $$2 == "bench_pair_latency_cycles" { $$3 = $$3 + 1 } { print }' \
	  runs/signoff.csv > build/square/signoff_bad.csv
	! cmp -s runs/signoff.csv build/square/signoff_bad.csv
	! python3 scripts/workload_equal.py --report build/signoff/full_square/report.json \
	  --recorded build/square/signoff_bad.csv --level sundress_tpd_counter
	@echo "square-workload-equal-bad: a latency one cycle off release 1.4's fails"

# ----------------------------------------------------------------------------
# Port windows
# ----------------------------------------------------------------------------
# Each window's ports and facing bank nets against its tracks, and its cells
# on the facing pin strips, on the placed design
ifeq ($(REVISION),square)
.PHONY: square-windows
square-windows: $(FLOW_DIR)/3_place.odb flow/square_windows.tcl
	STAGE_INPUT=$(FLOW_DIR)/3_place.odb $(call pnr_run,flow/square_windows.tcl,$(FLOW_DIR)/windows.log)
endif
