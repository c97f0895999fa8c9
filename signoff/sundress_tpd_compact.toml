# ----------------------------------------------------------------------------
# sundress_tpd_compact.toml
# Sign-off configuration of the compact derivative (release 3.0)
# ----------------------------------------------------------------------------

include = ["signoff/sundress_tpd_compact.limits.toml", "signoff/decks_$decks.toml", "signoff/power_sources_compact.toml"]
design  = "design_compact.json"

# The layout to judge, after the power recovery stage; -D layout=FOLDER
# judges a saved copy of a run
[vars]
decks  = "main"
layout = "build/flow_compact/8_power"

[files]
synth = "$layout/synth/sundress_tpd.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# The derivative is laid out anew in an outline of its own, so no earlier
# layout is frozen. Its ports keep the sides and the order along each side
# of the other levels' pin map, which its floorplan check holds.

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lowpower/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lowpower/shift.sdc"]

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

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_ring.u_core_domain.clear_ack", "u_register_ring.u_core_domain.snapshot_request",
          "u_register_ring.u_ring_domain.clear_request", "u_register_ring.u_ring_domain.snapshot_ack"]
reason = "four-phase request and acknowledge levels of the counter refresh and of CLEAR, each through sync_2ff"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset_sync.meta"]
reason = "core reset from the chip's reset controller, asserted and released through reset_sync"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.meta"]
reason = "ring reset from the chip's reset controller, asserted and released through reset_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_register_ring.u_core_domain.snapshot_held"]
to     = ["u_register_ring.u_ring_domain.drop_count_copy", "u_register_ring.u_ring_domain.pair_count_copy",
          "u_register_ring.u_ring_domain.corrected_bits_copy", "u_register_ring.u_ring_domain.failed_frames_copy"]
reason = "held counter snapshot, loaded on the ring side only on the synchronized refresh request, and not changed while the request is high"

# The scan ports keep their shift-mode budget in the functional mode, where
# the chip's test controller still drives them from clk.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "sg13g2_buf_4"
load_ff   = 10
