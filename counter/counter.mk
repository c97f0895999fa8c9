# ============================================================================
# counter.mk
# Counter revision: the low-power revision's RTL with the revision's units on
# top
# ============================================================================
# The counter revision's RTL (REVISION=counter, release 1.4) is the low-power
# revision's copy with every unit that counter/rtl/ holds put in place of the
# one of the same name. rtl/, rtl/drop/, eco/, fast/ and lowpower/ stay as
# released; the revision's changes live only in counter/rtl/.

COUNTER_DIR       := build/counter
COUNTER_RTL       := $(COUNTER_DIR)/rtl
COUNTER_OWN_FILES := $(sort $(wildcard counter/rtl/*.sv))
COUNTER_RTL_FILES := $(addprefix $(COUNTER_RTL)/,$(notdir $(METAL_SRC_FILES)))

.PHONY: counter-rtl counter-design-check

counter-rtl: $(COUNTER_DIR)/rtl.applied

$(COUNTER_DIR)/rtl.hash: $(LOWPOWER_DIR)/rtl.applied $(LOWPOWER_RTL_FILES) $(COUNTER_OWN_FILES) design_counter.json FORCE
	$(call metal_stamp)

# A fresh copy every time. A unit of the revision must replace one of the
# low-power copy, so that no file of its own is left out of the design.
$(COUNTER_DIR)/rtl.applied $(COUNTER_RTL_FILES) &: $(COUNTER_DIR)/rtl.hash
	rm -rf $(COUNTER_RTL)
	mkdir -p $(COUNTER_RTL)
	cp $(LOWPOWER_RTL_FILES) $(COUNTER_RTL)/
	@for file in $(COUNTER_OWN_FILES); do \
	  test -f $(LOWPOWER_RTL)/$$(basename $$file) || { echo "$$file replaces no unit of the low-power copy"; exit 1; }; \
	  cp $$file $(COUNTER_RTL)/; echo "counter-rtl: $$(basename $$file) from counter/rtl"; \
	done
	touch $(COUNTER_DIR)/rtl.applied

# design_counter.json lists the revision's copy, unit for unit in the final
# revision's order
counter-design-check:
	@python3 -c "import json,os,sys; a=[os.path.basename(f) for f in json.load(open('design_drop.json'))['files']]; \
	  b=json.load(open('design_counter.json'))['files']; \
	  sys.exit(0 if b == ['$(COUNTER_RTL)/'+f for f in a] else 'design_counter.json does not list the revision\'s copy of design_drop.json\'s files')"
	@echo "design_counter.json lists the $(words $(METAL_SRC_FILES)) units of the revision's copy"

# ============================================================================
# Functional ECO on release 1.3's routed layout
# ============================================================================
# The start is make's rebuild of release 1.3, which must equal the checksums
# recorded from a build of a clean checkout before the ECO may use it. The
# patch copies the changed registers' cones from the synthesized changed
# RTL; two rounds of timing repair on the change alone, each followed by
# placement on clear sites, give the placed DEF; the change's nets are routed
# around the held wiring and spliced in, and fill goes back.
ifeq ($(REVISION),counter)
COUNTER_START     := build/flow_lowpower/8_power/6_final.def
COUNTER_START_GDS := build/flow_lowpower/8_power/6_final.gds
COUNTER_START_V   := build/flow_lowpower/8_power/6_final.v
COUNTER_CHAINS    := build/flow_lowpower/scan_chains.txt
COUNTER_SUMS      := runs/26_release_1_3_layout.sha256
COUNTER_ECO       := $(FLOW_DIR)/9_counter
COUNTER_LEFS      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
COUNTER_TCL       := flow/counter_settings.tcl flow/lowpower_settings.tcl flow/settings.tcl

$(COUNTER_START) $(COUNTER_START_GDS) $(COUNTER_START_V) $(COUNTER_CHAINS) &: FORCE
	$(MAKE) REVISION=lowpower eco

$(FLOW_DIR)/start.ok: $(COUNTER_START) $(COUNTER_START_GDS) $(COUNTER_SUMS) scripts/layout_checksum.py
	@mkdir -p $(@D)
	python3 scripts/layout_checksum.py --check $(COUNTER_SUMS) $(COUNTER_START) $(COUNTER_START_GDS)
	@sha256sum $(COUNTER_START) > $@

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
$(FLOW_DIR)/counter_patch.hash: $(FLOW_DIR)/start.ok $(COUNTER_START_V) $(COUNTER_CHAINS) $(NETLIST) counter/eco_registers.txt \
                        scripts/counter_patch.py scripts/eco_layout.py FORCE
	$(call stamp)

$(COUNTER_ECO)/patch.tcl $(COUNTER_ECO)/scan_chains.txt $(COUNTER_ECO)/removed.txt &: $(FLOW_DIR)/counter_patch.hash
	@mkdir -p $(COUNTER_ECO)
	python3 scripts/counter_patch.py --synth $(NETLIST) --start-netlist $(COUNTER_START_V) --start-def $(COUNTER_START) \
	  --chains $(COUNTER_CHAINS) --registers counter/eco_registers.txt --lef $(COUNTER_LEFS) \
	  --tcl $(COUNTER_ECO)/patch.tcl --chains-out $(COUNTER_ECO)/scan_chains.txt \
	  --report $(COUNTER_ECO)/patch.rpt --removed $(COUNTER_ECO)/removed.txt

# ----------------------------------------------------------------------------
# Repair and placement
# ----------------------------------------------------------------------------
$(FLOW_DIR)/counter_placement.hash: $(COUNTER_ECO)/patch.tcl flow/counter_eco.tcl flow/counter_patch_apply.tcl flow/counter_placed.tcl $(PNR_COUNTER_HOOKS) \
                            scripts/counter_legalize.py scripts/eco_layout.py $(COUNTER_TCL) $(SDC_FILES) FORCE
	$(call stamp)

$(COUNTER_ECO)/placed.def $(COUNTER_ECO)/placed.v &: $(FLOW_DIR)/counter_placement.hash
	COUNTER_ROUND=1 COUNTER_START=$(COUNTER_START) $(call pnr_run,flow/counter_eco.tcl,$(FLOW_DIR)/9_1_patch.log)
	python3 scripts/counter_legalize.py --start $(COUNTER_START) --repaired $(COUNTER_ECO)/repaired.def \
	  --lef $(COUNTER_LEFS) --out $(COUNTER_ECO)/placed_1.def --report $(COUNTER_ECO)/legalize_1.rpt \
	  --new-cells $(COUNTER_ECO)/new_cells.txt
	COUNTER_ROUND=2 COUNTER_INPUT=$(COUNTER_ECO)/placed_1.def $(call pnr_run,flow/counter_eco.tcl,$(FLOW_DIR)/9_2_repair.log)
	python3 scripts/counter_legalize.py --start $(COUNTER_START) --repaired $(COUNTER_ECO)/repaired.def \
	  --lef $(COUNTER_LEFS) --out $(COUNTER_ECO)/placed.def --report $(COUNTER_ECO)/legalize.rpt \
	  --new-cells $(COUNTER_ECO)/new_cells.txt
	$(call pnr_run,flow/counter_placed.tcl,$(FLOW_DIR)/9_3_placed.log)
	ln -sfn ../synth $(COUNTER_ECO)/synth

# ----------------------------------------------------------------------------
# Routing, splice and fill: pass 1
# ----------------------------------------------------------------------------
COUNTER_ROUTE_TCL := flow/counter_route.tcl flow/counter_final.tcl flow/checks.tcl scripts/counter_splice.py \
                     scripts/def_splice.py $(PNR_METAL_HOOKS) $(PNR_POWER_HOOKS) $(COUNTER_TCL)

$(FLOW_DIR)/counter_routing.hash: $(COUNTER_ECO)/placed.def $(COUNTER_ROUTE_TCL) FORCE
	$(call stamp)

$(COUNTER_ECO)/routed_1.def $(COUNTER_ECO)/routed_nets_1.txt &: $(FLOW_DIR)/counter_routing.hash
	COUNTER_PASS=1 $(call pnr_run,flow/counter_route.tcl,$(FLOW_DIR)/9_4_route.log)
	python3 scripts/counter_splice.py --start $(COUNTER_START) --placed $(COUNTER_ECO)/placed.def \
	  --routed $(COUNTER_ECO)/routed_change_1.def --patch $(COUNTER_ECO)/patch.tcl \
	  --routed-list $(COUNTER_ECO)/routed_nets_1.txt \
	  --out $(COUNTER_ECO)/spliced_1.def --report $(COUNTER_ECO)/splice_1.rpt
	COUNTER_PASS=1 $(call pnr_run,flow/counter_final.tcl,$(FLOW_DIR)/9_5_final.log)

# Pass 1's layout as a folder that sign-off can extract
COUNTER_ROUTED := $(FLOW_DIR)/9_counter_routed
$(COUNTER_ROUTED)/6_final.gds: $(COUNTER_ECO)/routed_1.def flow/gds.py
	@mkdir -p $(COUNTER_ROUTED)
	cp $(COUNTER_ECO)/routed_1.def $(COUNTER_ROUTED)/6_final.def
	ln -sfn ../synth $(COUNTER_ROUTED)/synth
	$(call merge_gds,$(COUNTER_ROUTED)/6_final.def,$(FLOW_DIR)/9_counter_routed_gds.log)

COUNTER_INPUT := build/signoff/counter_input
COUNTER_SPEFS := $(addprefix $(COUNTER_INPUT)/parasitics/,slow_1p08V_125C.spef fast_1p32V_m40C.spef)

# Slack may fail on pass 1's layout, so the run counts as made when it
# leaves both SPEFs behind.
$(COUNTER_SPEFS) &: $(COUNTER_ROUTED)/6_final.gds $(NETLIST) $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) -D layout=$(COUNTER_ROUTED) --only parasitics,slack,electrical \
	  --out $(COUNTER_INPUT) || true
	test -s $(word 1,$(COUNTER_SPEFS)) && test -s $(word 2,$(COUNTER_SPEFS))

# ----------------------------------------------------------------------------
# Repair on sign-off's parasitics: pass 2
# ----------------------------------------------------------------------------
$(FLOW_DIR)/counter_routed_repair.hash: $(COUNTER_ECO)/routed_1.def $(COUNTER_SPEFS) flow/counter_routed_repair.tcl $(PNR_COUNTER_HOOKS) \
                                scripts/counter_legalize.py $(COUNTER_ROUTE_TCL) FORCE
	$(call stamp)

$(COUNTER_ECO)/6_final.def $(COUNTER_ECO)/6_final.v $(FLOW_DIR)/9_counter.odb &: $(FLOW_DIR)/counter_routed_repair.hash
	COUNTER_INPUT=$(COUNTER_ECO)/routed_1.def COUNTER_SPEF_DIR=$(COUNTER_INPUT)/parasitics \
	  $(call pnr_run,flow/counter_routed_repair.tcl,$(FLOW_DIR)/9_6_routed_repair.log)
	python3 scripts/counter_legalize.py --start $(COUNTER_START) --previous $(COUNTER_ECO)/routed_1.def \
	  --repaired $(COUNTER_ECO)/repaired_routed.def --lef $(COUNTER_LEFS) \
	  --out $(COUNTER_ECO)/repaired_routed_placed.def --report $(COUNTER_ECO)/legalize_routed.rpt \
	  --new-cells $(COUNTER_ECO)/new_cells_routed.txt
	COUNTER_PASS=2 $(call pnr_run,flow/counter_route.tcl,$(FLOW_DIR)/9_7_route.log)
	python3 scripts/counter_splice.py --start $(COUNTER_ECO)/routed_1.def \
	  --placed $(COUNTER_ECO)/repaired_routed_placed.def --routed $(COUNTER_ECO)/routed_change_2.def \
	  --patch $(COUNTER_ECO)/patch.tcl --allowed $(COUNTER_ECO)/routed_nets_2.txt \
	  --routed-list $(COUNTER_ECO)/routed_nets_2.txt \
	  --out $(COUNTER_ECO)/spliced_2.def --report $(COUNTER_ECO)/splice_2.rpt
	COUNTER_PASS=2 $(call pnr_run,flow/counter_final.tcl,$(FLOW_DIR)/9_8_final.log)
	python3 scripts/counter_splice.py --start $(COUNTER_START) --placed $(COUNTER_ECO)/6_final.def \
	  --routed $(COUNTER_ECO)/6_final.def --patch $(COUNTER_ECO)/patch.tcl \
	  --allowed $(COUNTER_ECO)/routed_nets_1.txt --allowed $(COUNTER_ECO)/routed_nets_2.txt \
	  --out $(COUNTER_ECO)/held_check.def --report $(COUNTER_ECO)/held_check.rpt
	ln -sfn ../synth $(COUNTER_ECO)/synth

$(COUNTER_ECO)/6_final.gds: $(COUNTER_ECO)/6_final.def flow/gds.py
	$(call merge_gds,$(COUNTER_ECO)/6_final.def,$(FLOW_DIR)/9_counter_gds.log)

.PHONY: counter-place counter-equiv
counter-place: $(COUNTER_ECO)/placed.def

# The placed netlist against the changed RTL
counter-equiv: $(COUNTER_ECO)/placed.v
	EQUIV_NETLIST=$(COUNTER_ECO)/placed.v $(call equiv_run,$(FLOW_DIR)/equiv)
endif

# ----------------------------------------------------------------------------
# Frozen table
# ----------------------------------------------------------------------------
# The except list of the sign-off configuration names the patch's removed
# cells. counter-frozen writes it; counter-frozen-check, in CI, fails when
# the committed list and the patch differ, and must fail on a list with one
# name dropped.
.PHONY: counter-frozen counter-frozen-check counter-frozen-bad
counter-frozen: build/flow_counter/9_counter/removed.txt scripts/counter_frozen.py
	python3 scripts/counter_frozen.py --removed $< --config signoff/sundress_tpd_counter.toml

counter-frozen-check: build/flow_counter/9_counter/removed.txt scripts/counter_frozen.py
	python3 scripts/counter_frozen.py --removed $< --config signoff/sundress_tpd_counter.toml --check

counter-frozen-bad: build/flow_counter/9_counter/removed.txt scripts/counter_frozen.py
	@mkdir -p build/counter/frozen_bad
	awk 'done || !/^  "/ { print; next } { done = 1 }' signoff/sundress_tpd_counter.toml > build/counter/frozen_bad/config.toml
	! cmp -s signoff/sundress_tpd_counter.toml build/counter/frozen_bad/config.toml
	! python3 scripts/counter_frozen.py --removed $< --config build/counter/frozen_bad/config.toml --check
	@echo "counter-frozen-bad: a list with one removed cell left out fails the check"

# ----------------------------------------------------------------------------
# Run-record checks
# ----------------------------------------------------------------------------
# The chains against release 1.3's with the nets of the change against
# sign-off's nets_rerouted, and the hold of the old sinks below every clock
# net that gained a load, at the fast corner and the slow, on the last full
# sign-off's parasitics
.PHONY: counter-report counter-report-bad counter-clock-hold
counter-report: $(COUNTER_ECO)/6_final.def scripts/counter_report.py
	@mkdir -p $(FLOW_DIR)/reports
	python3 scripts/counter_report.py --chains $(COUNTER_ECO)/scan_chains.txt --start-chains $(COUNTER_CHAINS) \
	  --def $(COUNTER_ECO)/6_final.def --held-check $(COUNTER_ECO)/held_check.rpt \
	  --signoff-report $(SIGNOFF_OUT)/report.json --out $(FLOW_DIR)/reports/counter_eco.rpt

# A new core flip-flop moved from its clk chain to the end of the ring_clk
# chain must fail
counter-report-bad: $(COUNTER_ECO)/6_final.def scripts/counter_report.py
	@mkdir -p build/counter/report_bad
	awk '/^u_register_ring\/u_core_domain\/corrected_count\[2[0-9]\]/ && !moved { moved = $$0; next } \
	  { print } END { print moved }' $(COUNTER_ECO)/scan_chains.txt > build/counter/report_bad/scan_chains.txt
	! cmp -s $(COUNTER_ECO)/scan_chains.txt build/counter/report_bad/scan_chains.txt
	! python3 scripts/counter_report.py --chains build/counter/report_bad/scan_chains.txt \
	  --start-chains $(COUNTER_CHAINS) --def $(COUNTER_ECO)/6_final.def --out build/counter/report_bad/report.rpt
	@grep -q "of the other clock" build/counter/report_bad/report.rpt
	@echo "counter-report-bad: a core flip-flop on the ring_clk chain fails the chain check"

counter-clock-hold: $(COUNTER_ECO)/6_final.def flow/counter_clock_hold.tcl
	for corner in fast slow; do \
	  CORNER=$$corner COUNTER_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	    $(call pnr_run,flow/counter_clock_hold.tcl,$(FLOW_DIR)/counter_clock_hold_$$corner.log) || exit 1; \
	done
	cat $(FLOW_DIR)/reports/counter_clock_hold_fast.rpt

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------
.PHONY: register-activity-counter
register-activity-counter: $(ACTIVITY_DIR)/counter/register_activity.rst

$(ACTIVITY_DIR)/counter/register_activity.rst: $(COUNTER_DIR)/rtl.applied design_counter.json tb/sundress_tpd_tb.sv \
                                               scripts/register_activity.py tools/activity.mk
	$(call activity_run,design_counter.json)
	python3 scripts/register_activity.py --design design_counter.json --vcd $(@D)/workload.vcd \
	    --title "Register activity of the counter revision" --rst $@ --csv $(@D)/register_activity.csv

# The checksum check on a start with one cell moved by 1 nm must fail
.PHONY: counter-start-bad
counter-start-bad: $(COUNTER_START) $(COUNTER_SUMS) scripts/layout_checksum.py
	@mkdir -p build/counter/start_bad
	sed '0,/ + PLACED ( \([0-9]*\)0 /s// + PLACED ( \11 /' $(COUNTER_START) > build/counter/start_bad/6_final.def
	! cmp -s $(COUNTER_START) build/counter/start_bad/6_final.def
	cp $(COUNTER_START_GDS) build/counter/start_bad/6_final.gds
	sed 's|build/flow_lowpower/8_power/|build/counter/start_bad/|' $(COUNTER_SUMS) > build/counter/start_bad/sums
	! python3 scripts/layout_checksum.py --check build/counter/start_bad/sums \
	  build/counter/start_bad/6_final.def build/counter/start_bad/6_final.gds
	@echo "counter-start-bad: a changed start DEF stops the ECO"

# ----------------------------------------------------------------------------
# Masks of the revision
# ----------------------------------------------------------------------------
.PHONY: counter-masks
counter-masks: $(COUNTER_ECO)/6_final.gds $(COUNTER_START_GDS) scripts/mask_layers.py
	@mkdir -p $(FLOW_DIR)/reports
	python3 scripts/mask_layers.py --before $(COUNTER_START_GDS) --after $(COUNTER_ECO)/6_final.gds \
	  --top sundress_tpd --names $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  --out $(FLOW_DIR)/reports/counter_masks.rpt
	cat $(FLOW_DIR)/reports/counter_masks.rpt

# ----------------------------------------------------------------------------
# Corrected power
# ----------------------------------------------------------------------------
# The low-power revision's check of the corrected power against the goal,
# under a name of the revision's own, so that signoff/pending can hold it
# open for this level alone
.PHONY: counter-power-corrected
counter-power-corrected:
	$(MAKE) REVISION=counter power-corrected
