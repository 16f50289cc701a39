# Consuegra-LDPC build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:
MAKEFLAGS += --no-builtin-rules

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

include tools/tools.mk

# Cells and views
VT ?= LVT RVT
MACROS = fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBERTY = $(foreach macro,$(MACROS),$(BUILD)/lib/$(macro).lib)
BARRED = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*
export VT MACRO_LIBERTY

# Sources
RTL_COMMON = $(sort $(wildcard rtl/common/*.sv))
RTL_PACKAGES = $(filter %_pkg.sv,$(RTL_COMMON))
WINDOW_RTL ?= $(RTL_PACKAGES) $(filter-out %_pkg.sv,$(RTL_COMMON)) $(sort $(wildcard rtl/window/*.sv))
SLICE_RTL ?= $(WINDOW_RTL) $(sort $(wildcard rtl/slice/*.sv))

# A stamp's date changes only when the content of its inputs changes, so a stage is redone
# when its inputs' content changes and not when their dates do.
STAMP = scripts/stamp
FORCE:
.PHONY: FORCE

# Register files' run-time Liberty
$(BUILD)/lib/%.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(PLATFORM_DIR)/lib/NLDM/$*.lib scripts/macro_liberty.tcl scripts/check_macro_liberty.tcl

$(BUILD)/lib/%.lib: $(BUILD)/lib/%.stamp
	tclsh scripts/macro_liberty.tcl $(PLATFORM_DIR)/lib/NLDM/$*.lib $@
	tclsh scripts/check_macro_liberty.tcl $(PLATFORM_DIR)/lib/NLDM/$*.lib $@

macros: $(MACRO_LIBERTY)
.PHONY: macros

# Synthesis: $(call synthesis,TOP,FOLDER,RTL,SDC,RESETS,BLACKBOXES)
define synthesis
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) SYNTH_RESETS="$(5)" SYNTH_BLACKBOX="$(6)" \
	SYNTH_DONT_USE="$(BARRED) SDF*" SYNTH_NETLIST=$(2)/synth.v SYNTH_REPORTS=$(2) THREADS=$(THREADS) \
	$(SYNTHESIZE) 2>&1 | tee $(2)/synth.log
	grep -E '^(cells|registers|area|worst|total)' $(2)/synth_results.txt || true
endef

# Partition
WINDOW = $(BUILD)/ldpc_window
WINDOW_SDC = constraints/ldpc_window.func.sdc
WINDOW_FLOW = flow/common/platform.tcl flow/common/read.tcl flow/common/rc.tcl \
    flow/ldpc_window/settings.tcl flow/ldpc_window/setup.tcl $(WINDOW_SDC)
WINDOW_STAGE = BUILD_DIR=$(WINDOW) SDC=$(WINDOW_SDC) DONT_USE="$(BARRED)"
LAYOUT_WORDS = -- "$(LAYOUT)" "$(VT)" "$(BARRED)" "$(TOOL_VERSIONS)"
SYNTHESIS_WORDS = -- "$(SYNTHESIZE)" "$(VT)" "$(BARRED)" "$(TOOL_VERSIONS)"

$(WINDOW)/synth.stamp: $(MACRO_LIBERTY) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(WINDOW_RTL) $(WINDOW_SDC) $(MACRO_LIBERTY) tools/synth.tcl flow/common/platform.tcl $(SYNTHESIS_WORDS)

$(WINDOW)/synth.v: $(WINDOW)/synth.stamp
	$(call synthesis,ldpc_window,$(WINDOW),$(WINDOW_RTL),$(WINDOW_SDC),rst_n,)

$(WINDOW)/floorplan.stamp: $(WINDOW)/synth.v FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(WINDOW_FLOW) flow/common/tracks.tcl flow/common/scan.tcl flow/ldpc_window/floorplan.tcl \
	    $(LAYOUT_WORDS)

$(WINDOW)/floorplan.odb: $(WINDOW)/floorplan.stamp
	$(WINDOW_STAGE) $(LAYOUT) -log $(WINDOW)/floorplan.log flow/ldpc_window/floorplan.tcl

$(WINDOW)/grid.stamp: $(WINDOW)/floorplan.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(WINDOW_FLOW) flow/ldpc_window/grid.tcl \
	    $(LAYOUT_WORDS)

$(WINDOW)/grid.odb: $(WINDOW)/grid.stamp
	$(WINDOW_STAGE) $(LAYOUT) -log $(WINDOW)/grid.log flow/ldpc_window/grid.tcl

$(WINDOW)/scan.stamp: $(WINDOW)/grid.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(WINDOW_FLOW) flow/common/scan.tcl flow/ldpc_window/scan.tcl \
	    $(LAYOUT_WORDS)

$(WINDOW)/scan.odb: $(WINDOW)/scan.stamp
	$(WINDOW_STAGE) $(LAYOUT) -log $(WINDOW)/scan.log flow/ldpc_window/scan.tcl

$(WINDOW)/placed.stamp: $(WINDOW)/scan.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(WINDOW_FLOW) flow/common/stitch.tcl flow/ldpc_window/place.tcl \
	    $(LAYOUT_WORDS)

$(WINDOW)/placed.odb $(WINDOW)/placed.def $(WINDOW)/placed.v $(WINDOW)/chains.txt &: $(WINDOW)/placed.stamp
	$(WINDOW_STAGE) $(LAYOUT) -log $(WINDOW)/place.log flow/ldpc_window/place.tcl

synth-window: $(WINDOW)/synth.v
floorplan-window: $(WINDOW)/floorplan.odb
grid-window: $(WINDOW)/grid.odb
scan-window: $(WINDOW)/scan.odb
place-window: $(WINDOW)/placed.odb
.PHONY: synth-window floorplan-window grid-window scan-window place-window

# Equivalence with the RTL
# The placed netlist has scan chains that the RTL lacks, so it is compared with scan_en
# held low, and without the scan outputs on either side.
EQUIVALENCE_LIBERTY = $(foreach vt,$(VT),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*))) $(MACRO_LIBERTY)

equivalence-synth-window: $(WINDOW)/synth.v
	$(call equivalence,$(WINDOW)/equivalence_synth,$(WINDOW)/reference.v,$(WINDOW)/synth.v,ldpc_window,$(WINDOW)/stages,)

$(WINDOW)/equivalence_placed/placed.v: $(WINDOW)/placed.v scripts/drop_outputs.tcl
	mkdir -p $(@D)
	tclsh scripts/drop_outputs.tcl $< $@ scan_out

$(WINDOW)/equivalence_placed/reference.v: $(WINDOW)/synth.v
	mkdir -p $(@D)
	$(call reference,ldpc_window,$(WINDOW_RTL),,scan_out,$@)

equivalence-window: $(WINDOW)/equivalence_placed/placed.v $(WINDOW)/equivalence_placed/reference.v
	$(call equivalence,$(WINDOW)/equivalence_placed/job,$(WINDOW)/equivalence_placed/reference.v,$(WINDOW)/equivalence_placed/placed.v,ldpc_window,,scan_en: 0)

.PHONY: equivalence-synth-window equivalence-window

# Floorplan and scan targets of the placed partition
check-floorplan-window: $(WINDOW)/placed.odb
	$(WINDOW_STAGE) $(LAYOUT) -log $(WINDOW)/check_floorplan.log scripts/check_floorplan

.PHONY: check-floorplan-window

# Top
SLICE = $(BUILD)/ldpc_slice
SLICE_SDC = constraints/ldpc_slice.func.sdc

$(SLICE)/synth.stamp: $(MACRO_LIBERTY) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(SLICE_RTL) $(SLICE_SDC) $(MACRO_LIBERTY) tools/synth.tcl flow/common/platform.tcl $(SYNTHESIS_WORDS)

$(SLICE)/synth.v: $(SLICE)/synth.stamp
	$(call synthesis,ldpc_slice,$(SLICE),$(SLICE_RTL),$(SLICE_SDC),rst_core_n rst_reg_n,ldpc_window)

synth-slice: $(SLICE)/synth.v
.PHONY: synth-slice

clean-window:
	rm -rf $(WINDOW)/stages $(WINDOW)/equivalence_synth $(WINDOW)/equivalence_placed
	rm -f $(WINDOW)/*.stamp $(WINDOW)/*.odb $(WINDOW)/*.def $(WINDOW)/*.v $(WINDOW)/*.log $(WINDOW)/chains.txt
	rm -f $(WINDOW)/synth_*.txt $(WINDOW)/reference.*

.PHONY: clean-window

-include flow/ldpc_slice.mk

# Landing checks, as continuous integration runs them
ci:
	scripts/ci_checks

.PHONY: ci

-include flow/ldpc_slice_backend.mk

# Scan shift and X checks of the placed partition
WINDOW_CHECKS = $(BUILD)/scan/ldpc_window

scan-flush-window: $(WINDOW)/placed.v
	scripts/scan_flush --top ldpc_window --work $(WINDOW_CHECKS)/flush --simulator '$(GATE_SIMULATION)' $<

xcheck-window: $(WINDOW)/placed.v
	scripts/xcheck --top ldpc_window --work $(WINDOW_CHECKS)/xcheck --simulator '$(GATE_SIMULATION)' \
	    --clock clk_core=1 --reset rst_n=0 \
	    --set cfg_freeze_en=1 --set cfg_freeze_level=8 --set cfg_mark_level=4 --set cfg_frame_len=286 \
	    --control out_valid --control out_start --control out_frame --control bist_busy --control bist_fail $<

.PHONY: scan-flush-window xcheck-window
