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

# Stream a partition ECO with the cells' layouts
$(WINDOW)/eco_%/final.gds: $(WINDOW)/eco_%/final.def scripts/window_gds.py
	$(PYTHON_EXE) scripts/window_gds.py --def $< --tech $(word 1,$(WINDOW_GDS_INPUTS)) \
	    $(foreach file,$(filter %.lef,$(WINDOW_GDS_INPUTS)),--lef $(file)) \
	    $(foreach file,$(filter %.gds,$(WINDOW_GDS_INPUTS)),--gds $(file)) \
	    --allow-empty 'fakeregfile_.*' --top ldpc_window -o $@

# The base grade's ECOs carry its own spots and slack, so they serve the base grade alone.
ifeq ($(GRADE),)

# Partition: straps and vias over the first rows above the macro halos
$(WINDOW)/eco_straps/eco.stamp: $(WINDOW_FROZEN) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(WINDOW_ECO_FLOW) eco/ldpc_window/straps.tcl $(LAYOUT_WORDS)

$(WINDOW)/eco_straps/final.odb $(WINDOW)/eco_straps/final.def $(WINDOW)/eco_straps/final.v &: $(WINDOW)/eco_straps/eco.stamp
	$(call window_eco,straps,$(WINDOW_FROZEN))

# Partition: straps at the rail ends far from a stack and in the lane array, on the strap
# ECO's layout, and the cells that scan stitching left without a load removed
$(WINDOW)/eco_rail_feeds/eco.stamp: $(WINDOW)/eco_straps/final.odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(WINDOW_ECO_FLOW) eco/ldpc_window/rail_feeds.tcl $(LAYOUT_WORDS)

$(WINDOW)/eco_rail_feeds/final.odb $(WINDOW)/eco_rail_feeds/final.def $(WINDOW)/eco_rail_feeds/final.v &: \
    $(WINDOW)/eco_rail_feeds/eco.stamp
	$(call window_eco,rail_feeds,$(WINDOW)/eco_straps/final.odb)

# Partition: roots of the gated trees spread apart, each near its clock gate
$(WINDOW)/eco_root_spread/eco.stamp: $(WINDOW)/eco_rail_feeds/final.odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(WINDOW_ECO_FLOW) eco/ldpc_window/root_spread.tcl $(LAYOUT_WORDS)

$(WINDOW)/eco_root_spread/final.odb $(WINDOW)/eco_root_spread/final.def $(WINDOW)/eco_root_spread/final.v &: \
    $(WINDOW)/eco_root_spread/eco.stamp
	$(call window_eco,root_spread,$(WINDOW)/eco_rail_feeds/final.odb)

# Partition: hold repaired on sign-off's parasitics of the root spread layout
WINDOW_ROOT_SPEF = $(BUILD)/signoff/ldpc_window.eco_root_spread-root_spread/parasitics

$(WINDOW_ROOT_SPEF)/SS.spef $(WINDOW_ROOT_SPEF)/FF.spef &: $(WINDOW)/eco_root_spread/final.def \
    $(WINDOW)/eco_root_spread/final.gds
	signoff run signoff/ldpc_window.eco_root_spread.toml -D round=root_spread --only parasitics \
	    -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ldpc_window.eco_root_spread-root_spread

$(WINDOW)/eco_root_hold/eco.stamp: $(WINDOW)/eco_root_spread/final.odb $(WINDOW_ROOT_SPEF)/SS.spef \
    $(WINDOW_ROOT_SPEF)/FF.spef FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(WINDOW_ECO_FLOW) eco/ldpc_window/root_hold.tcl $(LAYOUT_WORDS)

$(WINDOW)/eco_root_hold/final.odb $(WINDOW)/eco_root_hold/final.def $(WINDOW)/eco_root_hold/final.v &: \
    $(WINDOW)/eco_root_hold/eco.stamp
	$(call window_eco,root_hold,$(WINDOW)/eco_root_spread/final.odb,ECO_SPEF=$(WINDOW_ROOT_SPEF))

eco-window-straps: $(WINDOW)/eco_straps/final.gds
eco-window-rail-feeds: $(WINDOW)/eco_rail_feeds/final.gds
eco-window-root-spread: $(WINDOW)/eco_root_spread/final.gds
eco-window-root-hold: $(WINDOW)/eco_root_hold/final.gds
eco-window: eco-window-straps eco-window-rail-feeds eco-window-root-spread eco-window-root-hold
.PHONY: eco-window-straps eco-window-rail-feeds eco-window-root-spread eco-window-root-hold eco-window

# Top: the partitions' clock chains shortened and the top's own tree root delayed
SLICE_ECO_FLOW = $(SLICE_CORNERS) eco/common/supply.tcl

$(SLICE_FINAL)/eco.stamp: $(SLICE)/final.odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SLICE_ECO_FLOW) eco/ldpc_slice/clock_balance.tcl $(LAYOUT_WORDS)

$(SLICE_FINAL)/final.odb $(SLICE_FINAL)/final.def $(SLICE_FINAL)/final.v &: $(SLICE_FINAL)/eco.stamp
	cp $(SLICE)/final.odb $(SLICE_FINAL)/start.odb
	$(SLICE_BACKEND_STAGE) BUILD_DIR=$(SLICE_FINAL) ECO_START=$(SLICE_FINAL)/start.odb \
	    $(LAYOUT) -log $(SLICE_FINAL)/eco.log eco/ldpc_slice/clock_balance.tcl
	scripts/check_log $(SLICE_FINAL)/eco.log

eco-slice: $(SLICE_FINAL)/final.gds
.PHONY: eco-slice

# Top: static drop with each partition's current spread over its supply pins
# This is an estimate of the project's own. Sign-off's IR check takes a partition's current
# into the middle of each of its pins, and stays the judge. The clock ECO moves no supply,
# so the frozen top's voltage sources serve.
SLICE_SPREAD = $(SLICE_FINAL)/spread_ir
SLICE_FINAL_RUN = $(BUILD)/signoff/ldpc_slice.eco_clock_balance
WINDOW_FINAL_RUN = $(BUILD)/signoff/ldpc_window.eco_root_spread-root_hold

$(SLICE_SPREAD)/spread.log: $(SLICE_FINAL)/final.odb $(SLICE)/VDD.vsrc $(SLICE)/VSS.vsrc eco/ldpc_slice/spread_ir.tcl \
    $(SLICE_FINAL_RUN)/power/instances.tsv $(WINDOW_FINAL_RUN)/report.json
	mkdir -p $(@D)
	WINDOW_MW=$$($(PYTHON_EXE) -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" \
	    $(WINDOW_FINAL_RUN)/report.json) \
	WINDOW_LEF=$(WINDOW_LEF) WINDOW_LIB=$(WINDOW_LIB) SPREAD_DB=$(SLICE_FINAL)/final.odb SPREAD_OUT=$(@D) \
	TOP_POWER=$(SLICE_FINAL_RUN)/power/instances.tsv SOURCES=$(SLICE) \
	    $(LAYOUT) -log $@ eco/ldpc_slice/spread_ir.tcl

ir-spread-slice: $(SLICE_SPREAD)/spread.log
.PHONY: ir-spread-slice

else
# Partition of the 1.2 GHz grade: straps at the spots of its own drop map, and the slew that
# sign-off's extraction found, both read from a sign-off run of the frozen grade layout
WINDOW_SPOT_RUN = $(BUILD)/signoff/ldpc_window_$(GRADE)-spots
WINDOW_SPOT_FILES = $(WINDOW_SPOT_RUN)/ir/VDD.voltage.csv $(WINDOW_SPOT_RUN)/ir/VSS.voltage.csv \
    $(WINDOW_SPOT_RUN)/parasitics/SS.spef $(WINDOW_SPOT_RUN)/parasitics/FF.spef

# The run fails where the map has a spot over the limit, which is what the ECO mends, so its
# verdict is printed and its files are required instead.
$(WINDOW_SPOT_FILES) &: $(WINDOW)/final.def $(WINDOW)/final.gds
	signoff run signoff/ldpc_window_$(GRADE).toml --only ir,parasitics -j $(SIGNOFF_CORES) --out $(WINDOW_SPOT_RUN) \
	    || echo "eco: the frozen layout's sign-off run of ir and parasitics did not pass, and its map is read as it is"
	for file in $(WINDOW_SPOT_FILES); do test -s $$file || { echo "eco: $$file is missing"; exit 1; }; done

$(WINDOW)/eco_spot_straps/eco.stamp: $(WINDOW_FROZEN) $(WINDOW_SPOT_FILES) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(WINDOW_ECO_FLOW) eco/ldpc_window/spot_straps.tcl $(LAYOUT_WORDS)

$(WINDOW)/eco_spot_straps/final.odb $(WINDOW)/eco_spot_straps/final.def $(WINDOW)/eco_spot_straps/final.v &: \
    $(WINDOW)/eco_spot_straps/eco.stamp
	$(call window_eco,spot_straps,$(WINDOW_FROZEN),ECO_RUN=$(WINDOW_SPOT_RUN))

eco-window: $(WINDOW)/eco_spot_straps/final.gds
eco-slice:
.PHONY: eco-window eco-slice
endif
