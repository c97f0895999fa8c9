# ============================================================================
# global_place.tcl
# Timing-driven global placement
# ============================================================================

source flow/setup.tcl

set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density -random_seed $place_seed

require_constrained global_place
save_stage 3_1_gplace
