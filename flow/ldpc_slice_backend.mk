# ldpc_slice clock tree, routing and streaming

WINDOW_FAST_LIB ?= $(WINDOW_VIEWS)/ldpc_window_fast.lib
WINDOW_GDS ?= $(WINDOW_FINAL)/final.gds
SLICE_CORNERS = $(SLICE_FLOW) $(WINDOW_FAST_LIB) flow/ldpc_slice/corners.tcl
SLICE_BACKEND_STAGE = $(SLICE_STAGE) WINDOW_FAST_LIB=$(WINDOW_FAST_LIB)

$(SLICE)/clock.stamp: $(SLICE)/placed.odb $(WINDOW_FAST_LIB) FORCE
	@$(STAMP) $@ $(filter-out FORCE $(WINDOW_FAST_LIB),$^) $(SLICE_CORNERS) flow/ldpc_slice/clock.tcl $(LAYOUT_WORDS)

$(SLICE)/clock.odb: $(SLICE)/clock.stamp
	$(SLICE_BACKEND_STAGE) $(LAYOUT) -log $(SLICE)/clock.log flow/ldpc_slice/clock.tcl

$(SLICE)/routed.stamp: $(SLICE)/clock.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SLICE_CORNERS) flow/ldpc_slice/route.tcl $(LAYOUT_WORDS)

$(SLICE)/routed.odb $(SLICE)/routed.def &: $(SLICE)/routed.stamp
	$(SLICE_BACKEND_STAGE) $(LAYOUT) -log $(SLICE)/route.log flow/ldpc_slice/route.tcl

$(SLICE)/final.stamp: $(SLICE)/routed.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SLICE_CORNERS) flow/ldpc_slice/finish.tcl $(LAYOUT_WORDS)

$(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v &: $(SLICE)/final.stamp
	$(SLICE_BACKEND_STAGE) $(LAYOUT) -log $(SLICE)/finish.log flow/ldpc_slice/finish.tcl

# Stream with the cells' and the partition's layouts
# The register files have no layout in the kit, so their cells stay empty.
SLICE_GDS_CELLS = $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

# The base top's final layout is its clock ECO's (flow/eco.mk), streamed and drawn as the frozen
# one. The 1.2 GHz grade's top meets skew with its own tree, so its final layout is the flow's.
SLICE_FINAL = $(if $(GRADE),$(SLICE),$(SLICE)/eco_clock_balance)

$(sort $(SLICE)/final.gds $(SLICE_FINAL)/final.gds): %/final.gds: %/final.def $(WINDOW_GDS) scripts/slice_backend_gds.py
	$(PYTHON_EXE) scripts/slice_backend_gds.py --def $*/final.def --top ldpc_slice \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach file,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SLICE_LEF),--lef $(file)) \
	    $(foreach file,$(SLICE_GDS_CELLS),--cells $(file)) \
	    --block ldpc_window=$(WINDOW_GDS) --allow-empty 'fakeregfile_.*' \
	    --out $@ 2>&1 | tee $*/gds.log

# Pictures of the routed top, frozen and final
$(sort $(SLICE)/final.png $(SLICE_FINAL)/final.png): %/final.png: %/final.def scripts/slice_backend_image.tcl
	BUILD_DIR=$* WINDOW_LEF=$(WINDOW_LEF) QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_splash -exit scripts/slice_backend_image.tcl 2>&1 | tail -n 3

clock-slice: $(SLICE)/clock.odb
route-slice: $(SLICE)/routed.odb
finish-slice: $(SLICE)/final.odb
gds-slice: $(sort $(SLICE)/final.gds $(SLICE_FINAL)/final.gds)
picture-slice: $(sort $(SLICE)/final.png $(SLICE_FINAL)/final.png)
.PHONY: clock-slice route-slice finish-slice gds-slice picture-slice

# Views of the final layout for chip integration, one session a corner
SLICE_VIEWS = $(SLICE_FINAL)/views
SLICE_VIEW_SDC = $(SLICE_VIEWS)/ldpc_slice.views.sdc
SLICE_VIEW_CORNERS = slow typical fast

$(SLICE_VIEW_SDC): $(SLICE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(SLICE_VIEWS)/views.stamp: $(SLICE_FINAL)/final.odb $(SLICE_VIEW_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/common/platform.tcl flow/ldpc_window/libraries.tcl \
	    flow/common/views.tcl flow/ldpc_slice/views.tcl $(MACRO_LIBERTY) $(WINDOW_LEF) \
	    $(foreach corner,$(SLICE_VIEW_CORNERS),$(WINDOW_VIEWS)/ldpc_window_$(corner).lib) $(LAYOUT_WORDS)

$(SLICE_VIEWS)/ldpc_slice_%.lib $(SLICE_VIEWS)/ldpc_slice_%.spef: $(SLICE_VIEWS)/views.stamp
	CORNER=$* VIEW_SDC=$(SLICE_VIEW_SDC) BUILD_DIR=$(SLICE_FINAL) WINDOW_LEF=$(WINDOW_LEF) \
	    WINDOW_VIEWS=$(WINDOW_VIEWS) $(LAYOUT) -log $(SLICE_VIEWS)/views_$*.log flow/ldpc_slice/views.tcl

$(SLICE_VIEWS)/ldpc_slice.lef: $(SLICE_VIEWS)/ldpc_slice_slow.lib

views-slice: $(SLICE_VIEWS)/ldpc_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS)/ldpc_slice_$(corner).lib)

# Hand-off of the top
handoff-slice: views-slice $(SLICE_FINAL)/final.gds $(SLICE_FINAL)/final.v
	$(call copy_handoff,ldpc_slice,$(SLICE_FINAL),$(SLICE_VIEW_CORNERS),$(SLICE_SDC) $(SLICE_SHIFT_SDC))

handoff: handoff-window handoff-slice

.PHONY: views-slice handoff-slice handoff
