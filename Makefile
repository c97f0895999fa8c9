# ============================================================================
# Makefile
# Build flow of sundress_tpd
# ============================================================================

# Machine defaults, used where the environment does not set them
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

include tools/tools.mk

# REVISION=base builds the base revision, REVISION=drop the final revision
# (release 1.0), REVISION=metal the metal revision (release 1.1) and
# REVISION=fast the 125 MHz speed grade (release 1.2), REVISION=lowpower
# the low-power revision (release 1.3) and REVISION=counter the counter
# revision (release 1.4), an ECO on release 1.3's routed layout, and
# REVISION=square the square derivative (release 2.0), release 1.4's RTL
# laid out anew in a square outline, and REVISION=compact the compact
# derivative (release 3.0), release 1.4's function with single-port frame
# RAMs in a smaller outline. Each has its own
# design file, build folder, sign-off configuration and sign-off folder. The
# first two share the flow's scripts and settings; the metal revision is an
# ECO on release 1.0's routed layout; the speed grade and the low-power
# revision run the same scripts with their own settings (FLOW_SETTINGS) and
# constraints.
REVISION ?= base
ifeq ($(REVISION),base)
DESIGN_FILE    := design.json
FLOW_DIR       := build/flow
SIGNOFF_CONFIG := signoff/sundress_tpd.toml
SIGNOFF_OUT    := build/signoff/full
HANDOFF_DIR    := build/handoff
PICTURE_ROUTED := doc/layout_routed.png
FLOORPLAN_PINS :=
FLOORPLAN_BASE :=
else ifeq ($(REVISION),drop)
DESIGN_FILE    := design_drop.json
FLOW_DIR       := build/flow_drop
SIGNOFF_CONFIG := signoff/sundress_tpd_drop.toml
SIGNOFF_OUT    := build/signoff/full_drop
HANDOFF_DIR    := build/handoff_drop
PICTURE_ROUTED := doc/layout_routed_drop.png
FLOORPLAN_PINS := build/flow/pins.tcl
FLOORPLAN_BASE := build/flow/1_floorplan.def
else ifeq ($(REVISION),metal)
DESIGN_FILE    := design_metal.json
FLOW_DIR       := build/flow_metal
SIGNOFF_CONFIG := signoff/sundress_tpd_metal.toml
SIGNOFF_OUT    := build/signoff/full_metal
HANDOFF_DIR    := build/handoff_metal
PICTURE_ROUTED := doc/layout_routed_metal.png
FLOORPLAN_PINS :=
FLOORPLAN_BASE :=
else ifeq ($(REVISION),fast)
DESIGN_FILE    := design_fast.json
FLOW_DIR       := build/flow_fast
SIGNOFF_CONFIG := signoff/sundress_tpd_fast.toml
SIGNOFF_OUT    := build/signoff/full_fast
HANDOFF_DIR    := build/handoff_fast
PICTURE_ROUTED := doc/layout_routed_fast.png
FLOORPLAN_PINS := build/flow/pins.tcl
FLOORPLAN_BASE := build/flow/1_floorplan.def
FLOW_SETTINGS  := flow/fast_settings.tcl flow/fast_wire_rc.tcl
CONSTRAINTS    := constraints/fast
else ifeq ($(REVISION),lowpower)
DESIGN_FILE    := design_lowpower.json
FLOW_DIR       := build/flow_lowpower
SIGNOFF_CONFIG := signoff/sundress_tpd_lowpower.toml
SIGNOFF_OUT    := build/signoff/full_lowpower
HANDOFF_DIR    := build/handoff_lowpower
PICTURE_ROUTED := doc/layout_routed_lowpower.png
FLOORPLAN_PINS := build/flow/pins.tcl
FLOORPLAN_BASE := build/flow/1_floorplan.def
FLOW_SETTINGS  := flow/lowpower_settings.tcl
CONSTRAINTS    := constraints/lowpower
CTS_INPUT      := $(FLOW_DIR)/3_3_reset.odb
JUDGED_NAME    := 8_power
else ifeq ($(REVISION),counter)
DESIGN_FILE    := design_counter.json
FLOW_DIR       := build/flow_counter
SIGNOFF_CONFIG := signoff/sundress_tpd_counter.toml
SIGNOFF_OUT    := build/signoff/full_counter
HANDOFF_DIR    := build/handoff_counter
PICTURE_ROUTED := doc/layout_routed_counter.png
FLOORPLAN_PINS :=
FLOORPLAN_BASE :=
FLOW_SETTINGS  := flow/lowpower_settings.tcl
CONSTRAINTS    := constraints/lowpower
JUDGED_NAME    := 9_counter
else ifeq ($(REVISION),square)
# The square derivative: release 1.4's RTL laid out anew in a square outline
# with a floorplan of its own, by the low-power revision's flow. A candidate
# arrangement other than the chosen one builds in a folder of its own.
SQUARE_CHOSEN      := pinwheel
SQUARE_ARRANGEMENT ?= $(SQUARE_CHOSEN)
export SQUARE_ARRANGEMENT
DESIGN_FILE    := design_square.json
FLOW_DIR       := build/flow_square$(if $(filter-out $(SQUARE_CHOSEN),$(SQUARE_ARRANGEMENT)),_$(SQUARE_ARRANGEMENT))
SIGNOFF_CONFIG := signoff/sundress_tpd_square.toml
SIGNOFF_OUT    := build/signoff/full_square
HANDOFF_DIR    := build/handoff_square
PICTURE_ROUTED := doc/layout_routed_square.png
FLOORPLAN_PINS := build/flow/pins.tcl
FLOORPLAN_BASE :=
FLOORPLAN_TCL  := flow/square_floorplan.tcl flow/square_pdn.tcl
FLOW_SETTINGS  := flow/square_settings.tcl flow/lowpower_settings.tcl
CONSTRAINTS    := constraints/lowpower
CTS_INPUT      := $(FLOW_DIR)/3_3_reset.odb
JUDGED_NAME    := 8_power
POWER_SOURCES_DEF := $(FLOW_DIR)/1_floorplan.def
POWER_SOURCES  := signoff/power_sources_square.toml
else ifeq ($(REVISION),compact)
# The compact derivative: release 1.4's RTL with single-port frame RAMs,
# laid out anew in a smaller outline by the low-power revision's flow. A
# candidate arrangement other than the chosen one builds in a folder of its
# own.
COMPACT_CHOSEN      := backtoback
COMPACT_ARRANGEMENT ?= $(COMPACT_CHOSEN)
export COMPACT_ARRANGEMENT
DESIGN_FILE    := design_compact.json
COMPACT_TRIAL  ?=
export COMPACT_TRIAL_SETTINGS
FLOW_DIR       := build/flow_compact$(if $(filter-out $(COMPACT_CHOSEN),$(COMPACT_ARRANGEMENT)),_$(COMPACT_ARRANGEMENT))$(if $(COMPACT_TRIAL),_$(COMPACT_TRIAL))
SIGNOFF_CONFIG := signoff/sundress_tpd_compact.toml
SIGNOFF_OUT    := build/signoff/full_compact
HANDOFF_DIR    := build/handoff_compact
PICTURE_ROUTED := doc/layout_routed_compact.png
FLOORPLAN_PINS := build/flow/pins.tcl
FLOORPLAN_BASE :=
FLOORPLAN_TCL  := flow/compact_floorplan.tcl flow/compact_pdn.tcl
FLOW_SETTINGS  := flow/compact_settings.tcl flow/lowpower_settings.tcl
CONSTRAINTS    := constraints/lowpower
CTS_INPUT      := $(FLOW_DIR)/3_3_reset.odb
JUDGED_NAME    := 8_power
POWER_SOURCES_DEF := $(FLOW_DIR)/1_floorplan.def
POWER_SOURCES  := signoff/power_sources_compact.toml
SRAM_MASTERS   := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
else
$(error REVISION must be base, drop, metal, fast, lowpower, counter, square or compact, not $(REVISION))
endif
# The released revisions keep the shared settings and constraints, and build
# the clock trees on the placed design
FLOW_SETTINGS ?=
CONSTRAINTS   ?= constraints
CTS_INPUT     ?= $(FLOW_DIR)/3_place.odb
# The floorplan script and its grid, and the floorplan whose grid gives the
# chip's feed points
FLOORPLAN_TCL ?= flow/floorplan.tcl flow/pdn.tcl
POWER_SOURCES_DEF ?= build/flow/1_floorplan.def
POWER_SOURCES ?= signoff/power_sources.toml
# SRAM masters of the netlist, whose views synthesis, simulation,
# equivalence and the layout read
SRAM_MASTERS  ?= RM_IHPSG13_2P_512x32_c2_bm_bist
export SRAM_MASTERS
# Stage whose folder sign-off judges: the timing ECO's, or for the low-power
# revision the power recovery's after it
JUDGED_NAME   ?= 7_eco
FUNC_SDC      := $(CONSTRAINTS)/func.sdc
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))")
# The first file of FLOW_SETTINGS is the one that the layout scripts source
export REVISION DESIGN_FILE FLOORPLAN_PINS
export FLOW_SETTINGS_FILE := $(firstword $(FLOW_SETTINGS))
SDC_FILES := $(sort $(wildcard $(CONSTRAINTS)/*.sdc))
FLOW_TCL  := flow/settings.tcl flow/setup.tcl flow/checks.tcl $(PNR_HOOKS) $(FLOW_SETTINGS)

export FLOW_DIR PLATFORM_DIR
export NETLIST := $(FLOW_DIR)/synth/sundress_tpd.v

.DELETE_ON_ERROR:

.PHONY: synth floorplan scan gplace stitch place cts repair groute route routed-repair final gds picture-routed eco eco-check clock-report signoff signoff-drop signoff-metal signoff-fast signoff-lowpower signoff-counter signoff-square signoff-compact signoff-scripts worst-paths picture early-def check-floorplan equiv ci print-tools clean-flow FORCE

synth:     $(NETLIST)
floorplan: $(FLOW_DIR)/1_floorplan.odb
scan:      $(FLOW_DIR)/2_scan.odb
gplace:    $(FLOW_DIR)/3_1_gplace.odb
stitch:    $(FLOW_DIR)/3_2_stitch.odb
place:     $(FLOW_DIR)/3_place.odb
cts:       $(FLOW_DIR)/4_1_cts.odb
repair:    $(FLOW_DIR)/4_2_repair.odb
groute:    $(FLOW_DIR)/5_1_groute.odb
route:     $(FLOW_DIR)/5_2_route.odb
routed-repair: $(FLOW_DIR)/5_3_routed_repair.odb
final:     $(FLOW_DIR)/6_final.odb
gds:       $(FLOW_DIR)/6_final.gds
eco:       $(FLOW_DIR)/$(JUDGED_NAME)/6_final.gds
ifeq ($(REVISION),metal)
eco:       $(NETLIST)
endif
picture-routed: $(PICTURE_ROUTED)
early-def: $(FLOW_DIR)/3_place.def
picture:   $(FLOW_DIR)/sundress_tpd.png

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the hash of its inputs changes, not their dates: each
# stamp is rewritten only when its content differs.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

$(FLOW_DIR)/synth.hash: tools/synth.tcl $(DESIGN_FILE) $(RTL_FILES) $(SDC_FILES) FORCE
	$(call stamp)

$(FLOW_DIR)/floorplan.hash: $(NETLIST) $(FLOORPLAN_TCL) $(FLOW_TCL) $(SDC_FILES) $(FLOORPLAN_PINS) FORCE
	$(call stamp)

$(FLOW_DIR)/scan.hash: $(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_TCL) FORCE
	$(call stamp)

$(FLOW_DIR)/global_place.hash: $(FLOW_DIR)/2_scan.odb flow/global_place.tcl $(FLOW_TCL) FORCE
	$(call stamp)

$(FLOW_DIR)/stitch.hash: $(FLOW_DIR)/3_1_gplace.odb flow/scan_stitch.tcl flow/spares.tcl $(FLOW_TCL) FORCE
	$(call stamp)

$(FLOW_DIR)/place.hash: $(FLOW_DIR)/3_2_stitch.odb flow/place.tcl flow/report.tcl $(FLOW_TCL) FORCE
	$(call stamp)

$(FLOW_DIR)/cts.hash: $(CTS_INPUT) flow/cts.tcl flow/clock_measure.tcl flow/report.tcl $(FLOW_TCL) FORCE
	$(call stamp)

$(FLOW_DIR)/repair.hash: $(FLOW_DIR)/4_1_cts.odb flow/repair.tcl flow/report.tcl $(FLOW_TCL) FORCE
	$(call stamp)

$(FLOW_DIR)/groute.hash: $(FLOW_DIR)/4_2_repair.odb flow/groute.tcl flow/report.tcl $(FLOW_TCL) FORCE
	$(call stamp)

$(FLOW_DIR)/route.hash: $(FLOW_DIR)/5_1_groute.odb flow/route.tcl flow/report.tcl $(FLOW_TCL) FORCE
	$(call stamp)

$(FLOW_DIR)/routed_repair.hash: $(FLOW_DIR)/5_2_route.odb flow/routed_repair.tcl flow/report.tcl $(FLOW_TCL) FORCE
	$(call stamp)

$(FLOW_DIR)/final.hash: $(FLOW_DIR)/5_3_routed_repair.odb flow/final.tcl $(FLOW_TCL) FORCE
	$(call stamp)

$(FLOW_DIR)/gds.hash: $(FLOW_DIR)/6_final.def flow/gds.py FORCE
	$(call stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(NETLIST): $(FLOW_DIR)/synth.hash
	@mkdir -p $(@D)
	$(call synth_run,$(@D),$(FUNC_SDC),$(RTL_FILES),$(@D)/synth.log)
	python3 flow/unit_cells.py $@ > $(FLOW_DIR)/unit_cells.rst
	@grep -E "FLOW-040|^area|^wns|^tns" $(@D)/synth.log

$(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/pins.tcl &: $(FLOW_DIR)/floorplan.hash
	STAGE_INPUT= $(call pnr_run,$(firstword $(FLOORPLAN_TCL)),$(FLOW_DIR)/1_floorplan.log)

# The final revision, the speed grade and the low-power revision start from
# the base revision's floorplan, which the base's own rules build.
ifneq ($(filter drop fast lowpower square compact,$(REVISION)),)
build/flow/pins.tcl build/flow/1_floorplan.def build/flow/1_floorplan.odb &: FORCE
	$(MAKE) REVISION=base floorplan
endif

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/scan.hash
	STAGE_INPUT=$(FLOW_DIR)/1_floorplan.odb $(call pnr_run,flow/scan_swap.tcl,$(FLOW_DIR)/2_scan.log)

$(FLOW_DIR)/3_1_gplace.odb: $(FLOW_DIR)/global_place.hash
	STAGE_INPUT=$(FLOW_DIR)/2_scan.odb $(call pnr_run,flow/global_place.tcl,$(FLOW_DIR)/3_1_gplace.log)

$(FLOW_DIR)/3_2_stitch.odb $(FLOW_DIR)/scan_chains.txt &: $(FLOW_DIR)/stitch.hash
	STAGE_INPUT=$(FLOW_DIR)/3_1_gplace.odb $(call pnr_run,flow/scan_stitch.tcl,$(FLOW_DIR)/3_2_stitch.log)

$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v &: $(FLOW_DIR)/place.hash
	STAGE_INPUT=$(FLOW_DIR)/3_2_stitch.odb $(call pnr_run,flow/place.tcl,$(FLOW_DIR)/3_place.log)

# The low-power revision's core reset gets a tree of its own first
$(FLOW_DIR)/reset.hash: $(FLOW_DIR)/3_place.odb flow/reset_tree.tcl flow/report.tcl $(FLOW_TCL) FORCE
	$(call stamp)

$(FLOW_DIR)/3_3_reset.odb: $(FLOW_DIR)/reset.hash
	STAGE_INPUT=$(FLOW_DIR)/3_place.odb $(call pnr_run,flow/reset_tree.tcl,$(FLOW_DIR)/3_3_reset.log)

$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/cts.hash
	STAGE_INPUT=$(CTS_INPUT) $(call pnr_run,flow/cts.tcl,$(FLOW_DIR)/4_1_cts.log)

$(FLOW_DIR)/4_2_repair.odb: $(FLOW_DIR)/repair.hash
	STAGE_INPUT=$(FLOW_DIR)/4_1_cts.odb $(call pnr_run,flow/repair.tcl,$(FLOW_DIR)/4_2_repair.log)

$(FLOW_DIR)/5_1_groute.odb: $(FLOW_DIR)/groute.hash scripts/congestion_map.py
	STAGE_INPUT=$(FLOW_DIR)/4_2_repair.odb $(call pnr_run,flow/groute.tcl,$(FLOW_DIR)/5_1_groute.log)
	python3 scripts/congestion_map.py --report $(FLOW_DIR)/reports/groute.congestion.rpt \
	  --def $(FLOW_DIR)/5_1_groute.def --png $(FLOW_DIR)/reports/groute.congestion.png

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/route.hash
	STAGE_INPUT=$(FLOW_DIR)/5_1_groute.odb $(call pnr_run,flow/route.tcl,$(FLOW_DIR)/5_2_route.log)

$(FLOW_DIR)/5_3_routed_repair.odb: $(FLOW_DIR)/routed_repair.hash
	STAGE_INPUT=$(FLOW_DIR)/5_2_route.odb $(call pnr_run,flow/routed_repair.tcl,$(FLOW_DIR)/5_3_routed_repair.log)

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v &: $(FLOW_DIR)/final.hash
	STAGE_INPUT=$(FLOW_DIR)/5_3_routed_repair.odb $(call pnr_run,flow/final.tcl,$(FLOW_DIR)/6_final.log)

# The cell and SRAM layouts are read where the kit keeps them.
KIT_REF   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_LEFS  = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
GDS_CELLS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
            $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
# The SRAM views hold bit cells with no layout of their own
GDS_ALLOW_EMPTY := $(if $(filter RM_IHPSG13_1P_%,$(SRAM_MASTERS)),RM_IHPSG13_[12]P_BITKIT_16x2_.*,RM_IHPSG13_2P_BITKIT_16x2_.*)
GDS_LEFS  += $(foreach master,$(filter-out RM_IHPSG13_2P_512x32_c2_bm_bist,$(SRAM_MASTERS)),$(KIT_REF)/sg13g2_sram/lef/$(master).lef)
GDS_CELLS += $(foreach master,$(filter-out RM_IHPSG13_2P_512x32_c2_bm_bist,$(SRAM_MASTERS)),$(KIT_REF)/sg13g2_sram/gds/$(master).gds)

# $(1): routed DEF, $(2): log
define merge_gds
	klayout -zz -rd def_file=$(1) -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd top=sundress_tpd -rd out=$@ -r flow/gds.py > $(2) 2>&1 \
	  || (grep -v "No mapping" $(2); false)
endef

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/gds.hash
	$(call merge_gds,$(FLOW_DIR)/6_final.def,$(FLOW_DIR)/6_final_gds.log)

# ----------------------------------------------------------------------------
# Timing ECO on sign-off's parasitics
# ----------------------------------------------------------------------------
# Sign-off extracts the final layout, and the ECO repairs on that SPEF. The
# judged ECO layout is a folder of its own that -D layout= can name, with the
# synthesized netlist linked in.
ECO_DIR    := $(FLOW_DIR)/7_eco

ifneq ($(REVISION),metal)
ECO_INPUT  := build/signoff/eco_input_$(REVISION)
ECO_CHECK  := build/signoff/eco_check_$(REVISION)
ECO_SPEFS  := $(addprefix $(ECO_INPUT)/parasitics/,slow_1p08V_125C.spef fast_1p32V_m40C.spef)

# Slack fails on the layout before the ECO, so the run counts as made when
# it leaves both SPEFs behind.
$(ECO_SPEFS) &: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds $(NETLIST) $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) -D layout=$(FLOW_DIR) --only parasitics,slack,electrical \
	  --out $(ECO_INPUT) || true
	test -s $(word 1,$(ECO_SPEFS)) && test -s $(word 2,$(ECO_SPEFS))

$(FLOW_DIR)/eco.hash: $(FLOW_DIR)/6_final.odb $(ECO_SPEFS) flow/eco.tcl flow/report.tcl $(FLOW_TCL) FORCE
	$(call stamp)

$(FLOW_DIR)/7_eco.odb $(ECO_DIR)/6_final.def &: $(FLOW_DIR)/eco.hash
	ECO_NAME=7_eco ECO_SPEF_DIR=$(ECO_INPUT)/parasitics STAGE_INPUT=$(FLOW_DIR)/6_final.odb \
	  $(call pnr_run,flow/eco.tcl,$(FLOW_DIR)/7_eco.log)
	ln -sfn ../synth $(ECO_DIR)/synth
	ln -sf 7_eco/6_final.def $(FLOW_DIR)/7_eco.def


else
# ----------------------------------------------------------------------------
# Metal ECO on release 1.0's routed layout
# ----------------------------------------------------------------------------
# The start is make's rebuild of release 1.0, which must equal the checksums
# recorded from a build of the release commit before the ECO may use it.
METAL_START     := build/flow_drop/7_eco/6_final.def
METAL_START_GDS := build/flow_drop/7_eco/6_final.gds
METAL_SUMS      := runs/10_release_1_0_layout.sha256
METAL_LAYERS    := Metal1,Via1,Metal2,Via2,Metal3

$(METAL_START) $(METAL_START_GDS) &: FORCE
	$(MAKE) REVISION=drop eco

$(FLOW_DIR)/start.ok: $(METAL_START) $(METAL_START_GDS) $(METAL_SUMS) scripts/layout_checksum.py
	@mkdir -p $(@D)
	python3 scripts/layout_checksum.py --check $(METAL_SUMS) $(METAL_START) $(METAL_START_GDS)
	@sha256sum $(METAL_START) > $@

$(FLOW_DIR)/metal.hash: $(FLOW_DIR)/start.ok eco/metal_change.tcl flow/metal_eco.tcl flow/metal_final.tcl \
                        flow/metal_settings.tcl flow/settings.tcl $(PNR_METAL_HOOKS) scripts/def_splice.py FORCE
	$(call stamp)

$(FLOW_DIR)/7_eco.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v &: $(FLOW_DIR)/metal.hash
	METAL_START=$(METAL_START) $(call pnr_run,flow/metal_eco.tcl,$(FLOW_DIR)/7_eco.log)
	python3 scripts/def_splice.py --start $(METAL_START) --patched $(ECO_DIR)/patched.def \
	  --routed $(ECO_DIR)/routed_change.def --change $(ECO_DIR)/change.txt --layers $(METAL_LAYERS) \
	  --out $(ECO_DIR)/6_final.def --report $(ECO_DIR)/splice.rpt
	$(call pnr_run,flow/metal_final.tcl,$(FLOW_DIR)/7_eco_final.log)
	ln -sfn ../synth $(ECO_DIR)/synth
	ln -sf 7_eco/6_final.def $(FLOW_DIR)/7_eco.def

# Tables of the change for the run record: gates, spares and nets, and the
# slack of the change's own paths on the last full sign-off's parasitics,
# one corner a session
.PHONY: metal-report
metal-report: $(FLOW_DIR)/7_eco.odb $(ECO_DIR)/6_final.def scripts/metal_report.py flow/metal_paths.tcl
	python3 scripts/metal_report.py --def $(ECO_DIR)/6_final.def --change $(ECO_DIR)/change.txt \
	  --out $(FLOW_DIR)/reports/metal_change.rpt
	for corner in slow fast; do \
	  CORNER=$$corner METAL_SPEF_DIR=$(SIGNOFF_OUT)/parasitics STAGE_INPUT=$(FLOW_DIR)/7_eco.odb \
	    $(call pnr_run,flow/metal_paths.tcl,$(FLOW_DIR)/metal_paths_$$corner.log) || exit 1; \
	done
	cat $(FLOW_DIR)/reports/metal_paths_slow.rpt $(FLOW_DIR)/reports/metal_paths_fast.rpt

# The splice check must fail when a net outside the change differs from the
# start (the first routed net of the patched DEF with one wire end moved by
# 1 nm), and when the change's nets use a layer that is not allowed
.PHONY: metal-splice-bad
metal-splice-bad: $(ECO_DIR)/6_final.def scripts/def_splice.py
	@mkdir -p $(FLOW_DIR)/splice_bad
	awk '!done && /\+ ROUTED Metal[0-9] \( [0-9]+ / { match($$0, /\( [0-9]+/); \
	  value = substr($$0, RSTART + 2, RLENGTH - 2); sub(/\( [0-9]+/, "( " value + 1); done = 1 } { print }' \
	  $(ECO_DIR)/patched.def > $(FLOW_DIR)/splice_bad/patched.def
	! cmp -s $(ECO_DIR)/patched.def $(FLOW_DIR)/splice_bad/patched.def
	! python3 scripts/def_splice.py --start $(METAL_START) --patched $(FLOW_DIR)/splice_bad/patched.def \
	  --routed $(ECO_DIR)/routed_change.def --change $(ECO_DIR)/change.txt --layers $(METAL_LAYERS) \
	  --out $(FLOW_DIR)/splice_bad/6_final.def --report $(FLOW_DIR)/splice_bad/splice.rpt
	@grep "error" $(FLOW_DIR)/splice_bad/splice.rpt
	! python3 scripts/def_splice.py --start $(METAL_START) --patched $(ECO_DIR)/patched.def \
	  --routed $(ECO_DIR)/routed_change.def --change $(ECO_DIR)/change.txt --layers Metal1,Via1,Metal2,Via2 \
	  --out $(FLOW_DIR)/splice_bad/6_final.def --report $(FLOW_DIR)/splice_bad/layers.rpt > /dev/null 2>&1
	@grep -c "above the change's layers" $(FLOW_DIR)/splice_bad/layers.rpt
	@echo "metal-splice-bad: a net outside the change that differs from the start, or a net of the change"
	@echo "metal-splice-bad: above the allowed layers (Metal3 taken out here), stops the ECO"

# The checksum check on a start with one cell moved by 1 nm must fail
.PHONY: metal-start-bad
metal-start-bad: $(METAL_START) $(METAL_SUMS) scripts/layout_checksum.py
	@mkdir -p $(FLOW_DIR)/start_bad
	sed '0,/ + PLACED ( \([0-9]*\)0 /s// + PLACED ( \11 /' $(METAL_START) > $(FLOW_DIR)/start_bad/6_final.def
	! cmp -s $(METAL_START) $(FLOW_DIR)/start_bad/6_final.def
	cp $(METAL_START_GDS) $(FLOW_DIR)/start_bad/6_final.gds
	sed 's|build/flow_drop/7_eco/|$(FLOW_DIR)/start_bad/|' $(METAL_SUMS) > $(FLOW_DIR)/start_bad/sums
	! python3 scripts/layout_checksum.py --check $(FLOW_DIR)/start_bad/sums \
	  $(FLOW_DIR)/start_bad/6_final.def $(FLOW_DIR)/start_bad/6_final.gds
	@echo "metal-start-bad: a changed start DEF stops the ECO"

endif

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def flow/gds.py
	$(call merge_gds,$(ECO_DIR)/6_final.def,$(FLOW_DIR)/7_eco_gds.log)
	ln -sf 7_eco/6_final.gds $(FLOW_DIR)/7_eco.gds

# ----------------------------------------------------------------------------
# Power recovery on sign-off's parasitics of the ECO's layout
# ----------------------------------------------------------------------------
# Cells are downsized and buffers removed on paths with slack, keeping the
# ECO's margins, and the changed nets are routed again. Only the low-power
# revision runs it.
ifneq ($(filter lowpower square compact,$(REVISION)),)
POWER_INPUT := build/signoff/power_input_$(REVISION)
POWER_SPEFS := $(addprefix $(POWER_INPUT)/parasitics/,slow_1p08V_125C.spef fast_1p32V_m40C.spef)
POWER_DIR   := $(FLOW_DIR)/8_power

$(POWER_SPEFS) &: $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.gds $(NETLIST) $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) -D layout=$(ECO_DIR) --only parasitics,slack,electrical \
	  --out $(POWER_INPUT) || true
	test -s $(word 1,$(POWER_SPEFS)) && test -s $(word 2,$(POWER_SPEFS))

$(FLOW_DIR)/power.hash: $(FLOW_DIR)/7_eco.odb $(POWER_SPEFS) flow/power_recovery.tcl flow/report.tcl \
                        $(PNR_POWER_HOOKS) $(FLOW_TCL) FORCE
	$(call stamp)

$(FLOW_DIR)/8_power.odb $(POWER_DIR)/6_final.def &: $(FLOW_DIR)/power.hash
	POWER_SPEF_DIR=$(POWER_INPUT)/parasitics STAGE_INPUT=$(FLOW_DIR)/7_eco.odb \
	  $(call pnr_run,flow/power_recovery.tcl,$(FLOW_DIR)/8_power.log)
	ln -sfn ../synth $(POWER_DIR)/synth

$(POWER_DIR)/6_final.gds: $(POWER_DIR)/6_final.def flow/gds.py
	$(call merge_gds,$(POWER_DIR)/6_final.def,$(FLOW_DIR)/8_power_gds.log)

# Five bad copies of the stage, each of which must stop on its own check
.PHONY: power-recovery-bad
power-recovery-bad: $(FLOW_DIR)/7_eco.odb $(POWER_SPEFS) flow/power_recovery.tcl scripts/power_recovery_bad.sh
	scripts/power_recovery_bad.sh $(FLOW_DIR)/power_bad sh -c 'POWER_SPEF_DIR=$(POWER_INPUT)/parasitics \
	  STAGE_INPUT=$(FLOW_DIR)/7_eco.odb $(PNR) -exit $$STAGE_SCRIPT'
endif

eco-check: $(FLOW_DIR)/$(JUDGED_NAME)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -D layout=$(FLOW_DIR)/$(JUDGED_NAME) --only slack,electrical,clocks,routing,antenna \
	  --out $(ECO_CHECK)

ifeq ($(REVISION),metal)
# The change's cells and nets are marked, over the die and around the
# register ring where they stand.
METAL_PICTURE_AREA := 1230 680 1900 1260

$(PICTURE_ROUTED) doc/layout_metal_zoom.png &: $(ECO_DIR)/6_final.def flow/picture_metal.tcl
	METAL_PICTURE_AREA="$(METAL_PICTURE_AREA)" $(call picture_gui_run,flow/picture_metal.tcl,$(FLOW_DIR)/picture_metal.log)
	/usr/bin/convert $(FLOW_DIR)/layout_metal.png -colors 64 $(PICTURE_ROUTED)
	/usr/bin/convert $(FLOW_DIR)/layout_metal_zoom.png -colors 64 doc/layout_metal_zoom.png
else ifeq ($(REVISION),counter)
# The ECO's cells are marked, over the die and around the register ring and
# the corrections' sources south of it.
COUNTER_PICTURE_AREA := 1350 350 1950 1250

$(PICTURE_ROUTED) doc/layout_counter_zoom.png &: $(FLOW_DIR)/9_counter/6_final.def flow/picture_counter.tcl
	COUNTER_PICTURE_AREA="$(COUNTER_PICTURE_AREA)" $(call picture_gui_run,flow/picture_counter.tcl,$(FLOW_DIR)/picture_counter.log)
	/usr/bin/convert $(FLOW_DIR)/layout_counter.png -colors 64 $(PICTURE_ROUTED)
	/usr/bin/convert $(FLOW_DIR)/layout_counter_zoom.png -colors 64 doc/layout_counter_zoom.png
else
$(PICTURE_ROUTED): $(FLOW_DIR)/6_final.def flow/picture_routed.tcl
	$(call picture_run,flow/picture_routed.tcl,$(FLOW_DIR)/picture_routed.log)
	/usr/bin/convert $(FLOW_DIR)/layout_routed.png -colors 64 $@
endif

$(FLOW_DIR)/sundress_tpd.png: $(FLOW_DIR)/3_place.def flow/picture.tcl
	$(call picture_run,flow/picture.tcl,$(FLOW_DIR)/picture.log)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
ifeq ($(REVISION),square)
check-floorplan: check-square-floorplan
else ifeq ($(REVISION),compact)
check-floorplan: check-compact-floorplan
else
check-floorplan: $(FLOW_DIR)/3_place.def $(FLOW_DIR)/2_scan.odb $(FLOW_DIR)/scan_chains.txt $(FLOORPLAN_BASE)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/3_place.def --settings $(or $(FLOW_SETTINGS_FILE),flow/settings.tcl) \
	  --chains $(FLOW_DIR)/scan_chains.txt --start-def $(FLOW_DIR)/2_scan.def \
	  $(if $(FLOORPLAN_BASE),--base-def $(FLOORPLAN_BASE))
endif

equiv: $(FLOW_DIR)/3_place.odb
	$(call equiv_run,$(FLOW_DIR)/equiv)

# One corner a session, because several loaded mix their clock latencies.
# The metal revision's tree is release 1.0's, read from the ECO's database.
ifeq ($(REVISION),metal)
CLOCK_LAYOUT := $(FLOW_DIR)/7_eco.odb
else ifeq ($(REVISION),counter)
CLOCK_LAYOUT := $(FLOW_DIR)/9_counter.odb
else ifneq ($(filter lowpower square compact,$(REVISION)),)
CLOCK_LAYOUT := $(FLOW_DIR)/8_power.odb
else
CLOCK_LAYOUT := $(FLOW_DIR)/6_final.odb
endif

clock-report: $(CLOCK_LAYOUT) flow/clock_report.tcl flow/clock_measure.tcl
	CORNER=slow STAGE_INPUT=$(CLOCK_LAYOUT) $(call pnr_run,flow/clock_report.tcl,$(FLOW_DIR)/clock_slow.log)
	CORNER=fast STAGE_INPUT=$(CLOCK_LAYOUT) $(call pnr_run,flow/clock_report.tcl,$(FLOW_DIR)/clock_fast.log)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The views are written from the signed-off layout and its sign-off SPEF as
# they stand, so make signoff must have run first. These rules never rebuild
# the layout: a stamp of its files stands in for it.
HANDOFF_LAYOUT   := $(FLOW_DIR)/$(JUDGED_NAME).odb
HANDOFF_FOLDER   := $(FLOW_DIR)/$(JUDGED_NAME)
# The metal revision keeps release 1.0's chains
ifeq ($(REVISION),metal)
SCAN_CHAINS_FILE := build/flow_drop/scan_chains.txt
else ifeq ($(REVISION),counter)
SCAN_CHAINS_FILE := $(FLOW_DIR)/9_counter/scan_chains.txt
else
SCAN_CHAINS_FILE := $(FLOW_DIR)/scan_chains.txt
endif
HANDOFF_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
HANDOFF_CORNERS  := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
HANDOFF_MODES    := func shift
HANDOFF_INPUTS   := $(HANDOFF_LAYOUT) $(HANDOFF_FOLDER)/6_final.def $(HANDOFF_FOLDER)/6_final.gds \
                    $(addprefix $(HANDOFF_SPEF_DIR)/,$(addsuffix .spef,$(HANDOFF_CORNERS)))
export HANDOFF_DIR HANDOFF_LAYOUT HANDOFF_SPEF_DIR
export HANDOFF_CONSTRAINTS := $(CONSTRAINTS)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/sundress_tpd,.gds .lef .v) $(HANDOFF_DIR)/scan_chains.txt \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sundress_tpd_$(corner).lib $(HANDOFF_DIR)/sundress_tpd_$(corner).spef) \
                 $(addprefix $(HANDOFF_DIR)/sdc/,$(notdir $(SDC_FILES)) $(addsuffix .written.sdc,$(HANDOFF_MODES)))

.PHONY: handoff
handoff: $(HANDOFF_DIR)/check.log

$(HANDOFF_DIR)/layout.hash: FORCE
	@mkdir -p $(@D)/reports $(@D)/sdc
	@sha256sum $(HANDOFF_INPUTS) > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(HANDOFF_DIR)/sundress_tpd.gds: $(HANDOFF_DIR)/layout.hash
	cp $(HANDOFF_FOLDER)/6_final.gds $@

$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_DIR)/layout.hash
	cp $(SCAN_CHAINS_FILE) $@

$(HANDOFF_DIR)/sundress_tpd_%.spef: $(HANDOFF_DIR)/layout.hash
	cp $(HANDOFF_SPEF_DIR)/$*.spef $@

$(HANDOFF_DIR)/sundress_tpd.lef $(HANDOFF_DIR)/sundress_tpd.v &: $(HANDOFF_DIR)/layout.hash flow/handoff_abstract.tcl flow/settings.tcl
	$(call pnr_run,flow/handoff_abstract.tcl,$(HANDOFF_DIR)/abstract.log)

$(HANDOFF_DIR)/sdc/%.sdc: $(CONSTRAINTS)/%.sdc $(HANDOFF_DIR)/layout.hash
	cp $< $@

# The timing views take the functional constraints without the port drivers.
$(HANDOFF_DIR)/func_view.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/sundress_tpd_%.lib: $(HANDOFF_DIR)/layout.hash $(HANDOFF_DIR)/func_view.sdc $(CONSTRAINTS)/crossings.sdc flow/handoff.tcl flow/settings.tcl
	HANDOFF_CORNER=$(firstword $(subst _, ,$*)) HANDOFF_SDC=$(HANDOFF_DIR)/func_view.sdc \
	  $(call pnr_run,flow/handoff.tcl,$(HANDOFF_DIR)/view_$*.log)

$(HANDOFF_DIR)/sdc/%.written.sdc: $(HANDOFF_DIR)/layout.hash $(CONSTRAINTS)/%.sdc $(CONSTRAINTS)/crossings.sdc flow/handoff_constraints.tcl flow/settings.tcl
	HANDOFF_MODE=$* $(call pnr_run,flow/handoff_constraints.tcl,$(HANDOFF_DIR)/constraints_$*.log)

$(HANDOFF_DIR)/check.log: $(HANDOFF_VIEWS) flow/handoff_check.py
	python3 flow/handoff_check.py --top sundress_tpd --netlist $(HANDOFF_DIR)/sundress_tpd.v \
	  --def $(HANDOFF_FOLDER)/6_final.def --lef $(HANDOFF_DIR)/sundress_tpd.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--lib $(HANDOFF_DIR)/sundress_tpd_$(corner).lib) \
	  --clock clk --clock ring_clk --constant scan_en --constant test_mode \
	  --no-hold rst_n --no-hold ring_rst_n --supply-layer TopMetal1 \
	  --blocked Metal1,Metal2,Metal3,Metal4,Metal5 > $@.new; status=$$?; cat $@.new; \
	  test $$status -eq 0 && mv $@.new $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Feed points of the chip's TopMetal2 straps, from the base floorplan's grid,
# which both revisions share. The file is committed, and the check holds it
# equal to what the floorplan gives.
# The square derivative has its own floorplan and feed points.

.PHONY: power-sources power-sources-check
power-sources: $(POWER_SOURCES_DEF) scripts/feed_points.py
	python3 scripts/feed_points.py --def $(POWER_SOURCES_DEF) --out $(POWER_SOURCES)

power-sources-check: $(POWER_SOURCES_DEF) scripts/feed_points.py
	@mkdir -p build/signoff
	python3 scripts/feed_points.py --def $(POWER_SOURCES_DEF) --out build/signoff/$(notdir $(POWER_SOURCES))
	@cmp $(POWER_SOURCES) build/signoff/$(notdir $(POWER_SOURCES)) \
	  || (echo "$(POWER_SOURCES) differs from the floorplan's feed points: run make power-sources"; false)
	@echo "power sources match the floorplan"

# The full sign-off, then the project's own checks. Every target named in
# SIGNOFF_SCRIPTS must exist, and a missing one fails the run by name. A
# failing target that signoff/pending lists by name is printed as open, as
# sign-off prints its own open items, and a listed one that passes fails
# the run until its row is removed.
ifeq ($(REVISION),counter)
SIGNOFF_SCRIPTS ?= clock-report scan-shift reset-xcheck loop-latency utilization groute-overflow \
                   counter-power-corrected power-corrected-bad ring-counter ring-counter-bad counter-report counter-report-bad \
                   counter-clock-hold counter-frozen-check counter-frozen-bad
else ifeq ($(REVISION),metal)
SIGNOFF_SCRIPTS ?= clock-report scan-shift reset-xcheck loop-latency utilization ring-saturation \
                   ring-saturation-bad groute-overflow
else ifeq ($(REVISION),lowpower)
SIGNOFF_SCRIPTS ?= check-floorplan clock-report scan-shift reset-xcheck loop-latency utilization groute-overflow \
                   power-corrected power-corrected-bad
else ifeq ($(REVISION),square)
SIGNOFF_SCRIPTS ?= check-floorplan square-floorplan-bad clock-report scan-shift reset-xcheck loop-latency utilization \
                   groute-overflow power-corrected power-corrected-bad square-workload-equal square-workload-equal-bad
else ifeq ($(REVISION),compact)
SIGNOFF_SCRIPTS ?= check-floorplan compact-floorplan-bad clock-report scan-shift reset-xcheck loop-latency utilization \
                   groute-overflow power-corrected compact-power-corrected-bad compact-workload-equal compact-workload-equal-bad
else
SIGNOFF_SCRIPTS ?= check-floorplan clock-report scan-shift reset-xcheck loop-latency utilization groute-overflow
endif

signoff: eco power-sources-check
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	exit $$status

# Worst setup and hold paths of the last full sign-off, for its run record
worst-paths:
	python3 scripts/worst_paths.py $(SIGNOFF_OUT) "Worst paths" --output $(SIGNOFF_OUT)/worst_paths.rst

signoff-scripts:
	@failed=""; open=""; passed=""; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  listed=$$(awk -v key=$$target '$$1 == key' signoff/pending); \
	  if ! $(MAKE) -n $$target > /dev/null 2>&1; then \
	    echo "signoff-scripts: no make target $$target"; failed="$$failed $$target"; continue; \
	  fi; \
	  if $(MAKE) $$target; then \
	    if [ -n "$$listed" ]; then \
	      echo "signoff-scripts: $$target passed but signoff/pending lists it: remove the row"; \
	      failed="$$failed $$target"; \
	    else passed="$$passed $$target"; fi; \
	  elif [ -n "$$listed" ]; then open="$$open $$target"; \
	  else failed="$$failed $$target"; fi; \
	done; \
	echo "signoff-scripts: passed:$${passed:- none}"; \
	for target in $$open; do \
	  echo "signoff-scripts: OPEN $$(awk -v key=$$target '$$1 == key' signoff/pending)"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: FAILED:$$failed"; exit 1; fi; \
	echo "signoff-scripts: $(REVISION): every own check passed$${open:+ but the open items of signoff/pending}"

# The counter revision's sign-off, on the ECO of release 1.3's layout
signoff-counter:
	$(MAKE) REVISION=counter signoff

# The square derivative's sign-off, laid out anew in its own floorplan
signoff-square:
	$(MAKE) REVISION=square signoff

# The compact derivative's sign-off, laid out anew in its own outline
signoff-compact:
	$(MAKE) REVISION=compact signoff

# The final revision's sign-off, from the same flow
signoff-drop:
	$(MAKE) REVISION=drop signoff

# The metal revision's sign-off, on the ECO of release 1.0's layout
signoff-metal:
	$(MAKE) REVISION=metal signoff

# The speed grade's sign-off, laid out anew from its own synthesis
signoff-fast:
	$(MAKE) REVISION=fast signoff

# The low-power revision's sign-off, laid out anew from its own synthesis
signoff-lowpower:
	$(MAKE) REVISION=lowpower signoff

ci:
	bash scripts/ci.sh

print-tools:
	@echo $(SYNTH) $(PNR) $(EQUIV) $(SIM)

clean-flow:
	rm -rf $(FLOW_DIR)/*.hash $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def

# Final revision and the project's own sign-off scripts
include eco/eco.mk
include eco/metal.mk
include fast/fast.mk
include lowpower/lowpower.mk
include lowpower/activity.mk
include counter/counter.mk
include counter/tests.mk
include lowpower/proof.mk
include counter/proof.mk
include square/square.mk
include compact/compact.mk
include compact/tests.mk
include compact/power.mk
include compact/candidates.mk
include scripts/own.mk
include tests/proof/mutants.mk
