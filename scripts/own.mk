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

# The placed netlist is the first one that holds the stitched chains
SCAN_NETLIST ?= $(FLOW_DIR)/3_place.v
SCAN_CHAINS  ?= $(FLOW_DIR)/scan_chains.txt

# Empty for the base revision's range; 48 holds the final revision to 48 +- 0.5
ifeq ($(REVISION),drop)
UTILIZATION_LIMIT ?= 48
else
UTILIZATION_LIMIT ?=
endif

.PHONY: own-checks reset-xcheck loop-latency utilization scan-shift groute-overflow

own-checks: reset-xcheck loop-latency utilization scan-shift

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------
reset-xcheck: $(NETLIST) $(OWN_RTL) tests/reset/reset_xcheck_tb.sv
	python3 scripts/reset_xcheck.py --design $(DESIGN_FILE) --simulator "$(SIM_RUN)" --timeout $(SIM_TIMEOUT) \
	    --netlist $(NETLIST) --out-dir $(OWN_DIR) --result $(OWN_DIR)/reset_xcheck.txt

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
utilization: $(FLOW_DIR)/2_scan.odb
	python3 scripts/utilization.py --def $(FLOW_DIR)/2_scan.def --outline $(FLOW_DIR)/reports/outline.rpt \
	    --placed $(FLOW_DIR)/3_place.def $(if $(UTILIZATION_LIMIT),--limit $(UTILIZATION_LIMIT)) \
	    --result $(OWN_DIR)/utilization.txt

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Overflow against the adjusted capacity, before detailed routing
groute-overflow: $(FLOW_DIR)/5_1_groute.odb
	python3 scripts/groute_overflow.py --log $(FLOW_DIR)/5_1_groute.log
