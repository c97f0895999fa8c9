# ----------------------------------------------------------------------------
# sundress_tpd.toml
# Sign-off configuration of the base revision
# ----------------------------------------------------------------------------

include = "signoff/sundress_tpd.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/sundress_tpd.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# The resets come from the chip's reset controller and are asynchronous,
# so they get a driver but no budget.
[[timing.port]]
name   = "*rst_n"
modes  = ["func"]
driver = "sg13g2_buf_4"
