# ============================================================================
# activity.mk
# Simulator options of the register activity dump
# ============================================================================

# $(SIM_DUMP_OPTION) FILE dumps every signal of the run, since the simulator
# takes no scope for it. $(SIM_DUMP_ARRAYS) adds the unpacked arrays, which
# hold most of the SISO registers.
SIM_DUMP_OPTION = -vcd
SIM_DUMP_ARRAYS = +vcd_arrays
