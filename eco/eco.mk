# ============================================================================
# eco.mk
# Final revision patch, synthesis, area and smoke test
# ============================================================================

PDK_ROOT ?= /opt/pdk
export PDK_ROOT

ifndef synth_run
include tools/tools.mk
endif

DROP_DIR       := build/drop
DROP_RTL       := $(DROP_DIR)/rtl
DROP_BASE_RTL  := $(sort $(wildcard rtl/*.sv))
DROP_RTL_FILES := $(patsubst rtl/%,$(DROP_RTL)/%,$(DROP_BASE_RTL))
DROP_SDC_FILES := $(sort $(wildcard constraints/*.sdc))
DROP_NETLIST   := $(DROP_DIR)/synth/sundress_tpd.v
BASE_NETLIST   := build/flow/synth/sundress_tpd.v

.PHONY: drop-rtl drop-synth drop-area drop-smoke drop-smoke-bad drop-patch drop-patch-check FORCE

drop-rtl:   $(DROP_DIR)/rtl.applied
drop-synth: $(DROP_NETLIST)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Same rule as the main flow: a stamp is rewritten only when the hash of its
# inputs changes, so a touched file alone reruns nothing.
define drop_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

$(DROP_DIR)/rtl.hash: eco/drop.patch $(DROP_BASE_RTL) FORCE
	$(call drop_stamp)

$(DROP_DIR)/synth.hash: $(DROP_DIR)/rtl.hash tools/synth.tcl $(DROP_SDC_FILES) FORCE
	$(call drop_stamp)

$(DROP_DIR)/smoke.hash: $(DROP_DIR)/rtl.hash eco/drop_smoke_tb.sv model/sundress_drop.py model/sundress_model.py tests/cases/pairs_in.hex FORCE
	$(call drop_stamp)

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# The final revision's units stand whole in rtl/drop. The patch is written
# from them, and a check holds the committed patch and a patched copy of the
# base RTL equal to them.
DROP_UNITS := $(sort $(wildcard rtl/drop/*.sv))

define write_drop_patch
	@echo "Final revision against the base revision, written by make drop-patch from rtl/ and rtl/drop/" > $(1)
	@for unit in $(notdir $(DROP_UNITS)); do \
	  diff -u --label a/rtl/$$unit --label b/rtl/$$unit rtl/$$unit rtl/drop/$$unit; test $$? -le 1; \
	done >> $(1)
endef

drop-patch:
	$(call write_drop_patch,eco/drop.patch)

drop-patch-check: $(DROP_DIR)/rtl.applied
	@mkdir -p $(DROP_DIR)
	$(call write_drop_patch,$(DROP_DIR)/drop.patch)
	@cmp eco/drop.patch $(DROP_DIR)/drop.patch || (echo "eco/drop.patch is older than rtl/drop: run make drop-patch"; false)
	@for unit in $(notdir $(DROP_UNITS)); do \
	  cmp $(DROP_RTL)/$$unit rtl/drop/$$unit || { echo "patched $$unit differs from rtl/drop/$$unit"; exit 1; }; \
	done
	@echo "drop patch matches rtl/drop ($(words $(DROP_UNITS)) units)"

# ----------------------------------------------------------------------------
# Patched copy of the RTL
# ----------------------------------------------------------------------------
# The base RTL stays as it is. The patch goes onto a fresh copy every time,
# so a failed patch never leaves a half-patched tree behind.
$(DROP_DIR)/rtl.applied: $(DROP_DIR)/rtl.hash
	rm -rf $(DROP_RTL)
	cp -r rtl $(DROP_RTL)
	patch -p1 --quiet --no-backup-if-mismatch -d $(DROP_DIR) < eco/drop.patch
	touch $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(DROP_NETLIST): $(DROP_DIR)/synth.hash $(DROP_DIR)/rtl.applied
	@mkdir -p $(@D)
	$(call synth_run,$(@D),constraints/func.sdc,$(DROP_RTL_FILES),$(@D)/synth.log)
	python3 flow/unit_cells.py $@ > $(DROP_DIR)/unit_cells.rst
	@grep -E "FLOW-040|^area|^wns|^tns" $(@D)/synth.log

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
drop-area: $(DROP_NETLIST) $(BASE_NETLIST)
	python3 eco/drop_area.py --base $(BASE_NETLIST) --drop $(DROP_NETLIST)

# ----------------------------------------------------------------------------
# Smoke test
# ----------------------------------------------------------------------------
PDK_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SMOKE_DIR   := $(DROP_DIR)/smoke
SMOKE_MODELS := $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
SMOKE_ARGS  := +beats=$(DROP_DIR)/pairs_out_drop.hex +counts=$(DROP_DIR)/pairs_counts.hex

$(DROP_DIR)/pairs_out_drop.hex $(DROP_DIR)/pairs_counts.hex &: model/sundress_drop.py model/sundress_model.py tests/cases/pairs_in.hex
	python3 model/sundress_drop.py --output $(DROP_DIR)

$(SMOKE_DIR)/sim: $(DROP_DIR)/smoke.hash $(DROP_DIR)/rtl.applied
	@mkdir -p $(SMOKE_DIR)
	verilator --binary --timing -j 4 --top-module drop_smoke_tb +define+FUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
	  -Mdir $(SMOKE_DIR)/obj -o ../sim \
	  $(DROP_RTL)/sundress_pkg.sv $(filter-out %/sundress_pkg.sv,$(DROP_RTL_FILES)) \
	  $(SMOKE_MODELS) eco/drop_smoke_tb.sv > $(SMOKE_DIR)/build.log 2>&1 || (tail -20 $(SMOKE_DIR)/build.log; false)

drop-smoke: $(SMOKE_DIR)/sim $(DROP_DIR)/pairs_out_drop.hex $(DROP_DIR)/pairs_counts.hex
	$(SMOKE_DIR)/sim $(SMOKE_ARGS) | tee $(SMOKE_DIR)/smoke.log | grep -E "^(pair|counts|FIGURE|SMOKE)"
	@grep -q "^SMOKE PASS" $(SMOKE_DIR)/smoke.log

# The same run against the base revision's beats, which lack the flag, must
# fail. It shows that the bench sees the flag at all.
drop-smoke-bad: $(SMOKE_DIR)/sim $(DROP_DIR)/pairs_counts.hex
	! $(SMOKE_DIR)/sim +beats=tests/cases/pairs_out.hex +counts=$(DROP_DIR)/pairs_counts.hex \
	  > $(SMOKE_DIR)/smoke_bad.log 2>&1
	@grep "SMOKE FAIL" $(SMOKE_DIR)/smoke_bad.log

FORCE:
