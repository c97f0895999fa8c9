# ============================================================================
# tests.mk
# Compact derivative: lockstep and unit tests
# ============================================================================
# Release 1.4's RTL is copied with every unit renamed, so that its top and
# the derivative's can stand in one lockstep simulation. Bad copies are made
# by sed in the build folder.

COMPACT_VERIF       := build/compact_verif
COMPACT_RELEASE_RTL := $(COMPACT_VERIF)/release14_rtl
COMPACT_RUNS         = python3 tests/lockstep/compact_runs.py --simulator "$(SIM_RUN)" --timeout $(SIM_TIMEOUT)
COMPACT_TEST_INPUTS := $(COMPACT_DIR)/rtl.applied tests/lockstep/compact_runs.py scripts/simulation.py

# Coverage data of the locked testbench, written by the sign-off command's
# coverage check into its --out folder
COMPACT_COVERAGE_DATA ?= build/signoff/compact_mutants/coverage/line0

.PHONY: compact-lockstep compact-lockstep-bad compact-assert-bad compact-unit compact-unit-bad compact-coverage \
        compact-revision

# The single-port model reaches the simulator only with this revision's
# SRAM_MASTERS
compact-revision:
	@test "$(REVISION)" = compact || { echo "the compact tests run with make REVISION=compact"; exit 1; }

$(COMPACT_RELEASE_RTL)/files.txt: $(COUNTER_DIR)/rtl.applied $(COUNTER_RTL_FILES) design_counter.json scripts/lockstep_rtl.py
	python3 scripts/lockstep_rtl.py --design design_counter.json --prefix release14_ --out-dir $(COMPACT_RELEASE_RTL)

# ----------------------------------------------------------------------------
# Lockstep
# ----------------------------------------------------------------------------
compact-lockstep: compact-revision $(COMPACT_RELEASE_RTL)/files.txt $(COMPACT_TEST_INPUTS) tests/lockstep/compact_lockstep_tb.sv
	$(COMPACT_RUNS) lockstep --design design_compact.json --release-files $(COMPACT_RELEASE_RTL)/files.txt \
	    --out-dir $(COMPACT_VERIF)/lockstep --result $(COMPACT_VERIF)/lockstep.txt

compact-lockstep-bad: compact-revision $(COMPACT_RELEASE_RTL)/files.txt $(COMPACT_TEST_INPUTS) tests/lockstep/compact_lockstep_tb.sv
	$(COMPACT_RUNS) lockstep-bad --design design_compact.json --release-files $(COMPACT_RELEASE_RTL)/files.txt \
	    --out-dir $(COMPACT_VERIF)/lockstep_bad --result $(COMPACT_VERIF)/lockstep_bad.txt

# ----------------------------------------------------------------------------
# Assertion
# ----------------------------------------------------------------------------
# With the source always ready, reads and writes alternate and never meet,
# so the bad copy runs the locked bench's line-rate run, where a write
# finds its RAM read. The same run must pass on the derivative as built.
COMPACT_ASSERT_BAD := $(COMPACT_VERIF)/assert_bad
COMPACT_BENCH_ARGS := +define+SUNDRESS_FINAL +define+SUNDRESS_METAL +define+SUNDRESS_COUNTER

compact-assert-bad: compact-revision $(COMPACT_DIR)/rtl.applied
	rm -rf $(COMPACT_ASSERT_BAD)
	mkdir -p $(COMPACT_ASSERT_BAD)/rtl
	cp $(COMPACT_RTL_FILES) $(COMPACT_ASSERT_BAD)/rtl/
	sed "s/^  assign ram_write = ram_read ? 2'b00 : write_q;$$/  assign ram_write = write_q;/" $(COMPACT_RTL)/input_buffer.sv \
	  > $(COMPACT_ASSERT_BAD)/rtl/input_buffer.sv
	! cmp -s $(COMPACT_RTL)/input_buffer.sv $(COMPACT_ASSERT_BAD)/rtl/input_buffer.sv
	$(SIM_RUN) --timeout 300 sundress_tpd_tb $(COMPACT_ASSERT_BAD)/good_linerate.log $(COMPACT_BENCH_ARGS) \
	  $(COMPACT_RTL_FILES) tb/sundress_tpd_tb.sv +test=linerate +period_ns=8.47
	@grep -q "^BENCH PASS" $(COMPACT_ASSERT_BAD)/good_linerate.log
	! $(SIM_RUN) --timeout 300 sundress_tpd_tb $(COMPACT_ASSERT_BAD)/linerate.log $(COMPACT_BENCH_ARGS) \
	  $(addprefix $(COMPACT_ASSERT_BAD)/rtl/,$(notdir $(COMPACT_RTL_FILES))) tb/sundress_tpd_tb.sv +test=linerate +period_ns=8.47
	@grep -q "u_input_buffer\.read_and_write" $(COMPACT_ASSERT_BAD)/linerate.log
	@echo "compact-assert-bad: the line-rate run fails on read_and_write ($$(grep -c 'u_input_buffer\.read_and_write' $(COMPACT_ASSERT_BAD)/linerate.log) failures)"

# ----------------------------------------------------------------------------
# Unit test and coverage
# ----------------------------------------------------------------------------
# The model is checked on release 1.4's input buffer, then the derivative's
compact-unit: compact-revision $(COMPACT_TEST_INPUTS) $(COUNTER_DIR)/rtl.applied tests/unit/compact_input_buffer_tb.sv
	$(COMPACT_RUNS) unit --design design_compact.json --release-design design_counter.json \
	    --out-dir $(COMPACT_VERIF)/unit --result $(COMPACT_VERIF)/unit.txt

compact-unit-bad: compact-revision $(COMPACT_TEST_INPUTS) tests/unit/compact_input_buffer_tb.sv
	$(COMPACT_RUNS) unit-bad --design design_compact.json \
	    --out-dir $(COMPACT_VERIF)/unit_bad --result $(COMPACT_VERIF)/unit_bad.txt

compact-coverage: compact-revision $(COMPACT_TEST_INPUTS) tests/unit/compact_input_buffer_tb.sv
	$(COMPACT_RUNS) coverage --design design_compact.json --coverage-data $(COMPACT_COVERAGE_DATA) \
	    --out-dir $(COMPACT_VERIF)/coverage --result $(COMPACT_VERIF)/coverage.txt
