# ============================================================================
# global_place.tcl
# Timing-driven global placement
# ============================================================================

source flow/setup.tcl

set_routing_layers -signal $signal_layers
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Buffers that the timing-driven placement added inside the SISO's own nets
join_siso_group
global_placement -incremental -density $place_density

require_constrained global_place
save_stage 3_1_gplace
