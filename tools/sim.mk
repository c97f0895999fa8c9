# ============================================================================
# sim.mk
# Simulator command of the project's own checks
# ============================================================================

# Usage: $(SIM_RUN) [--seed N] [--timeout S] TOP LOG FILE... [+PLUSARG...]
SIM_RUN     = tools/sim.sh
SIM_TIMEOUT = 120
