# ============================================================================
# metal_settings.tcl
# Settings of the metal revision's ECO
# ============================================================================

# Kept apart from settings.tcl, whose content stamps every stage of release
# 1.0: a change here must never rebuild the start of the ECO.

# ----------------------------------------------------------------------------
# Routing of the change
# ----------------------------------------------------------------------------
# The change's nets take the lowest layers that reach the spares, so that
# Metal5 and above keep release 1.0's masks.
set metal_layers           Metal1-Metal3
set metal_route_iterations 16
# Rounds of setting aside spares whose pins the router cannot reach
set metal_rounds           6
