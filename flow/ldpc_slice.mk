# ldpc_slice layout stages

WINDOW_LEF ?= $(WINDOW_VIEWS)/ldpc_window.lef
WINDOW_LIB ?= $(WINDOW_VIEWS)/ldpc_window_slow.lib
SLICE_FLOW = flow/common/platform.tcl flow/common/read.tcl flow/common/rc.tcl \
    flow/ldpc_slice/settings.tcl flow/ldpc_slice/setup.tcl $(SLICE_SDC) $(MACRO_LIBERTY) $(WINDOW_LEF) $(WINDOW_LIB)
SLICE_STAGE = BUILD_DIR=$(SLICE) SDC=$(SLICE_SDC) DONT_USE="$(BARRED)" WINDOW_LEF=$(WINDOW_LEF) WINDOW_LIB=$(WINDOW_LIB)
SLICE_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(if $(filter SLVT,$(VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(WINDOW_LEF)

# The partition's views are prerequisites, so that a new partition layout renews them first
$(SLICE)/floorplan.stamp: $(SLICE)/synth.v $(WINDOW_LEF) $(WINDOW_LIB) FORCE
	@$(STAMP) $@ $(filter-out FORCE $(WINDOW_LEF) $(WINDOW_LIB),$^) $(SLICE_FLOW) flow/common/tracks.tcl flow/ldpc_slice/floorplan.tcl \
	    $(LAYOUT_WORDS)

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.stamp
	$(SLICE_STAGE) $(LAYOUT) -log $(SLICE)/floorplan.log flow/ldpc_slice/floorplan.tcl

$(SLICE)/grid.stamp: $(SLICE)/floorplan.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SLICE_FLOW) flow/ldpc_slice/grid.tcl flow/ldpc_slice/pins.tcl \
	    $(LAYOUT_WORDS)

$(SLICE)/grid.odb: $(SLICE)/grid.stamp
	$(SLICE_STAGE) $(LAYOUT) -log $(SLICE)/grid.log flow/ldpc_slice/grid.tcl

$(SLICE)/scan.stamp: $(SLICE)/grid.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SLICE_FLOW) flow/common/scan.tcl flow/ldpc_slice/scan.tcl \
	    $(LAYOUT_WORDS)

$(SLICE)/scan.odb: $(SLICE)/scan.stamp
	$(SLICE_STAGE) $(LAYOUT) -log $(SLICE)/scan.log flow/ldpc_slice/scan.tcl

$(SLICE)/placed.stamp: $(SLICE)/scan.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SLICE_FLOW) flow/common/stitch.tcl flow/ldpc_slice/place.tcl \
	    $(LAYOUT_WORDS)

$(SLICE)/placed.odb $(SLICE)/placed.def $(SLICE)/placed.v $(SLICE)/chains.txt &: $(SLICE)/placed.stamp
	$(SLICE_STAGE) $(LAYOUT) -log $(SLICE)/place.log flow/ldpc_slice/place.tcl

# Bump landings and the sign-off feed points
$(SLICE)/bumps.stamp: $(SLICE)/grid.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/ldpc_slice/settings.tcl scripts/slice_bumps.tcl $(LAYOUT_WORDS)

# Each grade has its own feed points, since its grid may differ.
SLICE_SOURCES = signoff/ldpc_slice$(GRADE_SUFFIX).sources.toml

$(SLICE)/VDD.vsrc $(SLICE)/VSS.vsrc $(SLICE_SOURCES) &: $(SLICE)/bumps.stamp
	BUILD_DIR=$(SLICE) SOURCES_FILE=$(SLICE_SOURCES) $(LAYOUT) -log $(SLICE)/bumps.log scripts/slice_bumps.tcl

# Early IR drop on the placed grid
# The 1.2 GHz grade loads each partition with its whole sign-off run's virus power and each
# register file with 3.39 mW.
IR_EARLY_LOAD = $(if $(GRADE),WINDOW_MW=47.9 RAM_MW=3.39)

$(SLICE)/ir_early.stamp: $(SLICE)/placed.odb $(SLICE)/VDD.vsrc $(SLICE)/VSS.vsrc FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SLICE_FLOW) flow/ldpc_slice/ir_early.tcl $(LAYOUT_WORDS) $(IR_EARLY_LOAD)

$(SLICE)/ir_early.log: $(SLICE)/ir_early.stamp
	$(SLICE_STAGE) $(IR_EARLY_LOAD) $(LAYOUT) -log $@ flow/ldpc_slice/ir_early.tcl

floorplan-slice: $(SLICE)/floorplan.odb
grid-slice: $(SLICE)/grid.odb
scan-slice: $(SLICE)/scan.odb
place-slice: $(SLICE)/placed.odb
bumps-slice: $(SLICE_SOURCES)
ir-early-slice: $(SLICE)/ir_early.log
.PHONY: floorplan-slice grid-slice scan-slice place-slice bumps-slice ir-early-slice

# Floorplan targets of the placed top
check-floorplan-slice: $(SLICE)/placed.def $(SLICE_SOURCES)
	scripts/slice_check_channels $(SLICE)/placed.def --lef $(SLICE_LEF) \
	    --sources $(SLICE_SOURCES) --flow flow/ldpc_slice

.PHONY: check-floorplan-slice

# Scan shift and X checks of the placed top
# The partitions run as the placed partition netlist.
SLICE_CHECKS = $(BUILD)/scan/ldpc_slice$(GRADE_SUFFIX)

scan-flush-slice: $(SLICE)/placed.v $(WINDOW)/placed.v
	scripts/scan_flush --top ldpc_slice --work $(SLICE_CHECKS)/flush --simulator '$(GATE_SIMULATION)' \
	    $(SLICE)/placed.v $(WINDOW)/placed.v

xcheck-slice: $(SLICE)/placed.v $(WINDOW)/placed.v
	scripts/xcheck --top ldpc_slice --work $(SLICE_CHECKS)/xcheck --simulator '$(GATE_SIMULATION)' \
	    --clock clk_core=1 --clock clk_reg=8 --reset rst_core_n=0 --reset rst_reg_n=0 \
	    --control od_valid --control od_start --control reg_ack \
	    --read 0x0000 --read 0x0014 --read 0x0018 --read 0x001c \
	    $(SLICE)/placed.v $(WINDOW)/placed.v

.PHONY: scan-flush-slice xcheck-slice
