# ============================================================================
# tests.mk
# Counter revision unit cases of the register ring
# ============================================================================
# The top-level testbench cannot bring CORRECTED_BITS near 2^16 or 2^32, so
# the 32-bit count and CORRECTED_BITS_HI are tested at the ports of
# register_ring on the revision's copy. The simulator command comes from
# tools/sim.mk, which scripts/own.mk includes.

COUNTER_TESTS_DIR := build/own/counter

.PHONY: ring-counter ring-counter-bad

ring-counter: build/counter/rtl.applied tests/unit/ring_counter_tb.sv scripts/ring_counter.py
	python3 scripts/ring_counter.py --design design_counter.json --simulator "$(SIM_RUN)" \
	    --timeout $(SIM_TIMEOUT) --out-dir $(COUNTER_TESTS_DIR)/ring_counter --result $(COUNTER_TESTS_DIR)/ring_counter.txt

# Every bad copy is made from the revision's copy in the build folder and
# must make at least one case miss
ring-counter-bad: build/counter/rtl.applied tests/unit/ring_counter_tb.sv scripts/ring_counter.py
	python3 scripts/ring_counter.py --design design_counter.json --bad-copies --simulator "$(SIM_RUN)" \
	    --timeout $(SIM_TIMEOUT) --out-dir $(COUNTER_TESTS_DIR)/ring_counter_bad \
	    --result $(COUNTER_TESTS_DIR)/ring_counter_bad.txt
