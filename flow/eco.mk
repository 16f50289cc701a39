# ECOs on the frozen layouts
# Each ECO starts from a copy of a level's final database and writes its own database, DEF,
# netlist and GDS under build/LEVEL/eco_NAME/. The flow's stages, scripts and RTL stay as they
# are, so make still rebuilds the frozen layout. ECO_START names the database that an ECO
# starts from, so that the ECOs of one level run in order.

WINDOW_FROZEN ?= $(WINDOW)/final.odb
WINDOW_ECO_STAGE = SDC=$(WINDOW_SDC) DONT_USE="$(BARRED)"
WINDOW_ECO_FLOW = $(WINDOW_LATE_FLOW) eco/common/supply.tcl

# Run one partition ECO: $(call window_eco,NAME,START,SETTINGS)
define window_eco
	mkdir -p $(WINDOW)/eco_$(1)
	cp $(2) $(WINDOW)/eco_$(1)/start.odb
	$(WINDOW_ECO_STAGE) BUILD_DIR=$(WINDOW)/eco_$(1) ECO_START=$(WINDOW)/eco_$(1)/start.odb $(3) \
	    $(LAYOUT) -log $(WINDOW)/eco_$(1)/eco.log eco/ldpc_window/$(1).tcl
	scripts/check_log $(WINDOW)/eco_$(1)/eco.log
endef

# Partition: straps and vias over the first rows above the macro halos
$(WINDOW)/eco_straps/eco.stamp: $(WINDOW_FROZEN) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(WINDOW_ECO_FLOW) eco/ldpc_window/straps.tcl $(LAYOUT_WORDS)

$(WINDOW)/eco_straps/final.odb $(WINDOW)/eco_straps/final.def $(WINDOW)/eco_straps/final.v &: $(WINDOW)/eco_straps/eco.stamp
	$(call window_eco,straps,$(WINDOW_FROZEN))

# Partition: clock buffers of the packed cluster spread apart, on the strap ECO's layout
WINDOW_CLOCK_START ?= $(WINDOW)/eco_straps/final.odb

$(WINDOW)/eco_clock_spread/eco.stamp: $(WINDOW_CLOCK_START) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(WINDOW_ECO_FLOW) eco/ldpc_window/clock_spread.tcl $(LAYOUT_WORDS)

$(WINDOW)/eco_clock_spread/final.odb $(WINDOW)/eco_clock_spread/final.def $(WINDOW)/eco_clock_spread/final.v &: \
    $(WINDOW)/eco_clock_spread/eco.stamp
	$(call window_eco,clock_spread,$(WINDOW_CLOCK_START))

# Partition: hold repaired on sign-off's parasitics of the spread layout
# The spread layout's own sign-off run gives the parasitics, so this round follows
# 'signoff run signoff/ldpc_window.eco_clock_spread.toml -D round=clock_spread' with --out
# build/signoff/ldpc_window.eco_clock_spread-clock_spread, or WINDOW_CLOCK_SPEF names the
# parasitics folder of another run.
WINDOW_CLOCK_SPEF ?= $(BUILD)/signoff/ldpc_window.eco_clock_spread-clock_spread/parasitics

$(WINDOW)/eco_clock_hold/eco.stamp: $(WINDOW)/eco_clock_spread/final.odb $(WINDOW_CLOCK_SPEF)/SS.spef \
    $(WINDOW_CLOCK_SPEF)/FF.spef FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(WINDOW_ECO_FLOW) eco/ldpc_window/clock_hold.tcl $(LAYOUT_WORDS)

$(WINDOW)/eco_clock_hold/final.odb $(WINDOW)/eco_clock_hold/final.def $(WINDOW)/eco_clock_hold/final.v &: \
    $(WINDOW)/eco_clock_hold/eco.stamp
	$(call window_eco,clock_hold,$(WINDOW)/eco_clock_spread/final.odb,ECO_SPEF=$(WINDOW_CLOCK_SPEF))

# Stream a partition ECO with the cells' layouts
$(WINDOW)/eco_%/final.gds: $(WINDOW)/eco_%/final.def scripts/window_gds.py
	$(PYTHON_EXE) scripts/window_gds.py --def $< --tech $(word 1,$(WINDOW_GDS_INPUTS)) \
	    $(foreach file,$(filter %.lef,$(WINDOW_GDS_INPUTS)),--lef $(file)) \
	    $(foreach file,$(filter %.gds,$(WINDOW_GDS_INPUTS)),--gds $(file)) \
	    --allow-empty 'fakeregfile_.*' --top ldpc_window -o $@

eco-window-straps: $(WINDOW)/eco_straps/final.gds
eco-window-clock-spread: $(WINDOW)/eco_clock_spread/final.gds
eco-window-clock-hold: $(WINDOW)/eco_clock_hold/final.gds
eco-window: eco-window-straps eco-window-clock-spread
.PHONY: eco-window-straps eco-window-clock-spread eco-window-clock-hold eco-window

# Top: straps carried across the register files' halos
SLICE_FROZEN ?= $(SLICE)/final.odb
SLICE_ECO_FLOW = $(SLICE_CORNERS) eco/common/supply.tcl

$(SLICE)/eco_straps/eco.stamp: $(SLICE_FROZEN) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SLICE_ECO_FLOW) eco/ldpc_slice/straps.tcl $(LAYOUT_WORDS)

$(SLICE)/eco_straps/final.odb $(SLICE)/eco_straps/final.def $(SLICE)/eco_straps/final.v &: $(SLICE)/eco_straps/eco.stamp
	mkdir -p $(SLICE)/eco_straps
	cp $(SLICE_FROZEN) $(SLICE)/eco_straps/start.odb
	$(SLICE_BACKEND_STAGE) BUILD_DIR=$(SLICE)/eco_straps ECO_START=$(SLICE)/eco_straps/start.odb \
	    $(LAYOUT) -log $(SLICE)/eco_straps/eco.log eco/ldpc_slice/straps.tcl
	scripts/check_log $(SLICE)/eco_straps/eco.log

$(SLICE)/eco_straps/final.gds: $(SLICE)/eco_straps/final.def $(WINDOW_GDS) scripts/slice_backend_gds.py
	$(PYTHON_EXE) scripts/slice_backend_gds.py --def $< --top ldpc_slice \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach file,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SLICE_LEF),--lef $(file)) \
	    $(foreach file,$(SLICE_GDS_CELLS),--cells $(file)) \
	    --block ldpc_window=$(WINDOW_GDS) --allow-empty 'fakeregfile_.*' \
	    --out $@ 2>&1 | tee $(SLICE)/eco_straps/gds.log

eco-slice-straps: $(SLICE)/eco_straps/final.gds
.PHONY: eco-slice-straps

# Top: static drop with each partition's current spread over its supply pins
# This is an estimate of the project's own. Sign-off's IR check takes a partition's current
# into the middle of each of its pins, and stays the judge.
SLICE_SPREAD = $(SLICE)/spread_ir

$(SLICE_SPREAD)/spread.log: $(SLICE)/final.odb $(SLICE)/VDD.vsrc $(SLICE)/VSS.vsrc eco/ldpc_slice/spread_ir.tcl \
    $(BUILD)/signoff/ldpc_slice/power/instances.tsv $(BUILD)/signoff/ldpc_window/report.json
	mkdir -p $(@D)
	WINDOW_MW=$$($(PYTHON_EXE) -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" \
	    $(BUILD)/signoff/ldpc_window/report.json) \
	WINDOW_LEF=$(WINDOW_LEF) WINDOW_LIB=$(WINDOW_LIB) SPREAD_DB=$(SLICE)/final.odb SPREAD_OUT=$(@D) \
	TOP_POWER=$(BUILD)/signoff/ldpc_slice/power/instances.tsv SOURCES=$(SLICE) \
	    $(LAYOUT) -log $@ eco/ldpc_slice/spread_ir.tcl

ir-spread-slice: $(SLICE_SPREAD)/spread.log
.PHONY: ir-spread-slice
