# ============================================================================
# own.mk
# Project checks beside the sign-off command
# ============================================================================

include tools/sim.mk

FLOW_DIR     ?= build/flow
NETLIST      ?= $(FLOW_DIR)/synth/sundress_tpd.v
DESIGN_FILE  ?= design.json
REVISION     ?= base
OWN_DIR      := build/own/$(REVISION)
OWN_RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))")

# The placed netlist is the first one that holds the stitched chains. The
# metal revision keeps release 1.0's placement and chains, so its checks
# read release 1.0's placement stages and the ECO's netlist.
ifeq ($(REVISION),metal)
PLACE_DIR    := build/flow_drop
SCAN_NETLIST ?= $(FLOW_DIR)/7_eco/6_final.v
PLACED_DEF   := $(FLOW_DIR)/7_eco/6_final.def
XCHECK_NETLIST := $(FLOW_DIR)/7_eco/6_final.v
else ifeq ($(REVISION),counter)
# The counter revision keeps release 1.3's placement, with its own chains
PLACE_DIR    := build/flow_lowpower
SCAN_NETLIST ?= $(FLOW_DIR)/9_counter/6_final.v
PLACED_DEF   := $(FLOW_DIR)/9_counter/6_final.def
XCHECK_NETLIST := $(FLOW_DIR)/9_counter/6_final.v
SCAN_CHAINS  ?= $(FLOW_DIR)/9_counter/scan_chains.txt
else
PLACE_DIR    := $(FLOW_DIR)
SCAN_NETLIST ?= $(FLOW_DIR)/3_place.v
PLACED_DEF   := $(FLOW_DIR)/3_place.def
XCHECK_NETLIST := $(NETLIST)
endif
SCAN_CHAINS  ?= $(PLACE_DIR)/scan_chains.txt

# Empty for the base revision's range; 48 holds the final and metal
# revisions to 48 +- 0.5, and 48.3 the low-power revision to its trial's
# figure
ifeq ($(REVISION),base)
UTILIZATION_LIMIT ?=
else ifeq ($(REVISION),lowpower)
UTILIZATION_LIMIT ?= 48.3
else ifeq ($(REVISION),counter)
UTILIZATION_LIMIT ?= 48.3
else
UTILIZATION_LIMIT ?= 48
endif

.PHONY: own-checks reset-xcheck loop-latency utilization scan-shift groute-overflow ring-saturation ring-saturation-bad

own-checks: reset-xcheck loop-latency utilization scan-shift

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------
reset-xcheck: $(XCHECK_NETLIST) $(OWN_RTL) tests/reset/reset_xcheck_tb.sv
	python3 scripts/reset_xcheck.py --design $(DESIGN_FILE) --simulator "$(SIM_RUN)" --timeout $(SIM_TIMEOUT) \
	    --netlist $(XCHECK_NETLIST) --out-dir $(OWN_DIR) --result $(OWN_DIR)/reset_xcheck.txt

loop-latency: $(OWN_RTL) tests/loop/loop_latency_tb.sv
	python3 scripts/loop_latency.py --design $(DESIGN_FILE) --simulator "$(SIM_RUN)" --timeout $(SIM_TIMEOUT) \
	    --out-dir $(OWN_DIR) --result $(OWN_DIR)/loop_latency.txt

scan-shift: $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv
	python3 scripts/scan_shift.py --simulator "$(SIM_RUN)" --timeout $(SIM_TIMEOUT) \
	    --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out-dir $(OWN_DIR) --result $(OWN_DIR)/scan_shift.txt

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The scan stage's DEF is the design as placement starts
utilization: $(PLACE_DIR)/2_scan.odb $(PLACED_DEF)
	python3 scripts/utilization.py --def $(PLACE_DIR)/2_scan.def --outline $(PLACE_DIR)/reports/outline.rpt \
	    --placed $(PLACED_DEF) $(if $(UTILIZATION_LIMIT),--limit $(UTILIZATION_LIMIT)) \
	    --result $(OWN_DIR)/utilization.txt

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Overflow against the adjusted capacity, before detailed routing. The
# metal revision's wiring is release 1.0's but for the change, so its figure
# is release 1.0's.
groute-overflow: $(PLACE_DIR)/5_1_groute.odb
	python3 scripts/groute_overflow.py --log $(PLACE_DIR)/5_1_groute.log

# ----------------------------------------------------------------------------
# Held FAILED_FRAMES
# ----------------------------------------------------------------------------
# The unit testbench needs 65,535 failing frames, which the top level cannot
# reach in time. It must miss on the final revision, which wraps.
ring-saturation: build/metal/rtl.applied tests/unit/ring_saturation_tb.sv scripts/ring_saturation.py
	python3 scripts/ring_saturation.py --design design_metal.json --simulator "$(SIM_RUN)" --timeout $(SIM_TIMEOUT) \
	    --out-dir build/own/metal --result build/own/metal/ring_saturation.txt

ring-saturation-bad: tests/unit/ring_saturation_tb.sv scripts/ring_saturation.py
	python3 scripts/ring_saturation.py --design design_drop.json --expect-miss --simulator "$(SIM_RUN)" \
	    --timeout $(SIM_TIMEOUT) --out-dir build/own/drop --result build/own/drop/ring_saturation_bad.txt
