# ============================================================================
# crossings.sdc
# Bounds on the clk and ring_clk crossings, low-power revision
# ============================================================================

# Every crossing ends on a sync_2ff first stage or on a held-data capture in
# the register ring. Each is bounded to one core period without clock latency,
# which leaves the synchronizers nearly a full cycle to settle and keeps held
# data ahead of its synchronized request. Hold does not apply across the
# asynchronous clocks.
set crossing_bound 8.47

# ----------------------------------------------------------------------------
# clk to ring_clk
# ----------------------------------------------------------------------------
# Snapshot request into the ring side's synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells u_register_ring/u_core_domain/snapshot_request*] \
  -to   [get_pins  u_register_ring/u_snapshot_request_sync/meta*/D]
# Asynchronous clocks, so no hold check
set_false_path -hold \
  -from [get_cells u_register_ring/u_core_domain/snapshot_request*] \
  -to   [get_pins  u_register_ring/u_snapshot_request_sync/meta*/D]

# Held snapshot into every counter copy on the ring side, loaded only after the
# synchronized request
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells u_register_ring/u_core_domain/snapshot_held*] \
  -to   [get_cells u_register_ring/u_ring_domain/*_copy*]
# Asynchronous clocks, so no hold check
set_false_path -hold \
  -from [get_cells u_register_ring/u_core_domain/snapshot_held*] \
  -to   [get_cells u_register_ring/u_ring_domain/*_copy*]

# Clear acknowledge into the ring side's synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells u_register_ring/u_core_domain/clear_ack*] \
  -to   [get_pins  u_register_ring/u_clear_ack_sync/meta*/D]
# Asynchronous clocks, so no hold check
set_false_path -hold \
  -from [get_cells u_register_ring/u_core_domain/clear_ack*] \
  -to   [get_pins  u_register_ring/u_clear_ack_sync/meta*/D]

# ----------------------------------------------------------------------------
# ring_clk to clk
# ----------------------------------------------------------------------------
# Snapshot acknowledge into the core side's synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells u_register_ring/u_ring_domain/snapshot_ack*] \
  -to   [get_pins  u_register_ring/u_snapshot_ack_sync/meta*/D]
# Asynchronous clocks, so no hold check
set_false_path -hold \
  -from [get_cells u_register_ring/u_ring_domain/snapshot_ack*] \
  -to   [get_pins  u_register_ring/u_snapshot_ack_sync/meta*/D]

# Clear request into the core side's synchronizer
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells u_register_ring/u_ring_domain/clear_request*] \
  -to   [get_pins  u_register_ring/u_clear_request_sync/meta*/D]
# Asynchronous clocks, so no hold check
set_false_path -hold \
  -from [get_cells u_register_ring/u_ring_domain/clear_request*] \
  -to   [get_pins  u_register_ring/u_clear_request_sync/meta*/D]
