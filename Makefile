# ============================================================================
# Makefile
# Build flow of sundress_tpd
# ============================================================================

# Machine defaults, used where the environment does not set them
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

include tools/tools.mk

FLOW_DIR  := build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_TCL  := flow/settings.tcl flow/setup.tcl flow/checks.tcl

export FLOW_DIR PLATFORM_DIR
export NETLIST := $(FLOW_DIR)/synth/sundress_tpd.v

.DELETE_ON_ERROR:

.PHONY: synth floorplan scan gplace stitch place cts repair groute picture early-def check-floorplan equiv ci print-tools clean-flow FORCE

synth:     $(NETLIST)
floorplan: $(FLOW_DIR)/1_floorplan.odb
scan:      $(FLOW_DIR)/2_scan.odb
gplace:    $(FLOW_DIR)/3_1_gplace.odb
stitch:    $(FLOW_DIR)/3_2_stitch.odb
place:     $(FLOW_DIR)/3_place.odb
cts:       $(FLOW_DIR)/4_1_cts.odb
repair:    $(FLOW_DIR)/4_2_repair.odb
groute:    $(FLOW_DIR)/5_1_groute.odb
early-def: $(FLOW_DIR)/3_place.def
picture:   $(FLOW_DIR)/sundress_tpd.png

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the hash of its inputs changes, not their dates: each
# stamp is rewritten only when its content differs.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/synth.hash: tools/synth.tcl $(RTL_FILES) $(SDC_FILES) FORCE
	$(call stamp)

$(FLOW_DIR)/floorplan.hash: $(NETLIST) flow/floorplan.tcl $(FLOW_TCL) $(SDC_FILES) FORCE
	$(call stamp)

$(FLOW_DIR)/scan.hash: $(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_TCL) FORCE
	$(call stamp)

$(FLOW_DIR)/global_place.hash: $(FLOW_DIR)/2_scan.odb flow/global_place.tcl $(FLOW_TCL) FORCE
	$(call stamp)

$(FLOW_DIR)/stitch.hash: $(FLOW_DIR)/3_1_gplace.odb flow/scan_stitch.tcl $(FLOW_TCL) FORCE
	$(call stamp)

$(FLOW_DIR)/place.hash: $(FLOW_DIR)/3_2_stitch.odb flow/place.tcl flow/report.tcl $(FLOW_TCL) FORCE
	$(call stamp)

$(FLOW_DIR)/cts.hash: $(FLOW_DIR)/3_place.odb flow/cts.tcl flow/clock_measure.tcl flow/report.tcl $(FLOW_TCL) FORCE
	$(call stamp)

$(FLOW_DIR)/repair.hash: $(FLOW_DIR)/4_1_cts.odb flow/repair.tcl flow/report.tcl $(FLOW_TCL) FORCE
	$(call stamp)

$(FLOW_DIR)/groute.hash: $(FLOW_DIR)/4_2_repair.odb flow/groute.tcl flow/report.tcl $(FLOW_TCL) FORCE
	$(call stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(NETLIST): $(FLOW_DIR)/synth.hash
	@mkdir -p $(@D)
	$(call synth_run,$(@D),constraints/func.sdc,$(RTL_FILES),$(@D)/synth.log)
	python3 flow/unit_cells.py $@ > $(FLOW_DIR)/unit_cells.rst
	@grep -E "FLOW-040|^area|^wns|^tns" $(@D)/synth.log

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.hash
	STAGE_INPUT= $(call pnr_run,flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/scan.hash
	STAGE_INPUT=$(FLOW_DIR)/1_floorplan.odb $(call pnr_run,flow/scan_swap.tcl,$(FLOW_DIR)/2_scan.log)

$(FLOW_DIR)/3_1_gplace.odb: $(FLOW_DIR)/global_place.hash
	STAGE_INPUT=$(FLOW_DIR)/2_scan.odb $(call pnr_run,flow/global_place.tcl,$(FLOW_DIR)/3_1_gplace.log)

$(FLOW_DIR)/3_2_stitch.odb $(FLOW_DIR)/scan_chains.txt &: $(FLOW_DIR)/stitch.hash
	STAGE_INPUT=$(FLOW_DIR)/3_1_gplace.odb $(call pnr_run,flow/scan_stitch.tcl,$(FLOW_DIR)/3_2_stitch.log)

$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v &: $(FLOW_DIR)/place.hash
	STAGE_INPUT=$(FLOW_DIR)/3_2_stitch.odb $(call pnr_run,flow/place.tcl,$(FLOW_DIR)/3_place.log)

$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/cts.hash
	STAGE_INPUT=$(FLOW_DIR)/3_place.odb $(call pnr_run,flow/cts.tcl,$(FLOW_DIR)/4_1_cts.log)

$(FLOW_DIR)/4_2_repair.odb: $(FLOW_DIR)/repair.hash
	STAGE_INPUT=$(FLOW_DIR)/4_1_cts.odb $(call pnr_run,flow/repair.tcl,$(FLOW_DIR)/4_2_repair.log)

$(FLOW_DIR)/5_1_groute.odb: $(FLOW_DIR)/groute.hash
	STAGE_INPUT=$(FLOW_DIR)/4_2_repair.odb $(call pnr_run,flow/groute.tcl,$(FLOW_DIR)/5_1_groute.log)

$(FLOW_DIR)/sundress_tpd.png: $(FLOW_DIR)/3_place.def flow/picture.tcl
	$(call picture_run,flow/picture.tcl,$(FLOW_DIR)/picture.log)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: $(FLOW_DIR)/3_place.def
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/3_place.def --settings flow/settings.tcl

equiv: $(FLOW_DIR)/3_place.odb
	$(call equiv_run,$(FLOW_DIR)/equiv)

ci:
	bash scripts/ci.sh

print-tools:
	@echo $(SYNTH) $(PNR) $(EQUIV) $(SIM)

clean-flow:
	rm -rf $(FLOW_DIR)/*.hash $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def

# Final revision and the project's own sign-off scripts
include eco/eco.mk
-include scripts/own.mk
