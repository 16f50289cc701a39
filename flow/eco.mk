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
# The flow's own extraction misreads hold between the check-state banks by up to 10 ps, so
# this round reads sign-off's parasitics of the spread layout from a partial run.
WINDOW_CLOCK_SPEF = $(BUILD)/signoff/ldpc_window.eco_clock_spread-clock_spread/parasitics

$(WINDOW_CLOCK_SPEF)/SS.spef $(WINDOW_CLOCK_SPEF)/FF.spef &: $(WINDOW)/eco_clock_spread/final.def \
    $(WINDOW)/eco_clock_spread/final.gds
	signoff run signoff/ldpc_window.eco_clock_spread.toml -D round=clock_spread --only parasitics \
	    -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ldpc_window.eco_clock_spread-clock_spread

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
eco-window: eco-window-straps eco-window-clock-spread eco-window-clock-hold
.PHONY: eco-window-straps eco-window-clock-spread eco-window-clock-hold eco-window

# Top: static drop with each partition's current spread over its supply pins
# This is an estimate of the project's own. Sign-off's IR check takes a partition's current
# into the middle of each of its pins, and stays the judge.
SLICE_SPREAD = $(SLICE)/spread_ir

$(SLICE_SPREAD)/spread.log: $(SLICE)/final.odb $(SLICE)/VDD.vsrc $(SLICE)/VSS.vsrc eco/ldpc_slice/spread_ir.tcl \
    $(BUILD)/signoff/ldpc_slice/power/instances.tsv $(BUILD)/signoff/ldpc_window.eco_clock_spread-clock_hold/report.json
	mkdir -p $(@D)
	WINDOW_MW=$$($(PYTHON_EXE) -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" \
	    $(BUILD)/signoff/ldpc_window.eco_clock_spread-clock_hold/report.json) \
	WINDOW_LEF=$(WINDOW_LEF) WINDOW_LIB=$(WINDOW_LIB) SPREAD_DB=$(SLICE)/final.odb SPREAD_OUT=$(@D) \
	TOP_POWER=$(BUILD)/signoff/ldpc_slice/power/instances.tsv SOURCES=$(SLICE) \
	    $(LAYOUT) -log $@ eco/ldpc_slice/spread_ir.tcl

ir-spread-slice: $(SLICE_SPREAD)/spread.log
.PHONY: ir-spread-slice
