# ============================================================================
# lowpower_settings.tcl
# Layout settings of the low-power revision (REVISION=lowpower)
# ============================================================================
# The revision starts from the shared settings and changes only what is
# named here, so that the released revisions' settings stay as they were
# built.

source flow/settings.tcl

set sdc_file constraints/lowpower/func.sdc

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A larger macro clock advance than release 1.0's 0.35 (about 0.5 ns at the
# slow corner) gives the macro inputs more hold time, so that hold repair
# puts fewer delay cells on them. The write and address registers stand
# beside their macros and keep their setup at 8.47 ns. The speed grade built
# 0.65 (about 0.9 ns) at 8.00 ns.
set macro_clock_advance  0.65
