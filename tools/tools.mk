# ============================================================================
# tools.mk
# Tool names and command lines of the flow
# ============================================================================

SYNTH        = gatesyn
PNR          = laypnr
EQUIV        = eqcheck
SIM          = poppy
PICTURE      = openroad

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

# Layout steps that need the place-and-route tool's own commands
export PNR_HOOKS = tools/pnr_hooks.tcl
export PNR_METAL_HOOKS = tools/pnr_metal_hooks.tcl
export PNR_POWER_HOOKS = tools/pnr_power_hooks.tcl
export PNR_COUNTER_HOOKS = tools/pnr_counter_hooks.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(1): output folder, $(2): SDC, $(3): RTL files, $(4): log
synth_run = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) > $(4) 2>&1 || (tail -30 $(4); false); \
            tools/log_hook.sh $(4)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(1): script, $(2): log. The hook stops the run on messages that mean a
# constraint matched nothing.
pnr_run = $(PNR) -exit $(1) > $(2) 2>&1; status=$$?; tail -25 $(2); \
          test $$status -eq 0 && tools/log_hook.sh $(2)

# $(1): script, $(2): log
picture_run = QT_QPA_PLATFORM=offscreen $(PICTURE) -exit $(1) > $(2) 2>&1

# Selection and highlights are drawn only with the GUI started, here on an
# offscreen display. $(1): script, $(2): log
picture_gui_run = QT_QPA_PLATFORM=offscreen $(PICTURE) -gui -exit $(1) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(1): folder of the check
equiv_run = tools/equiv.sh $(1)
