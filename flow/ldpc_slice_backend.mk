# ldpc_slice clock tree, routing and streaming

WINDOW_FAST_LIB ?= $(WINDOW)/views/ldpc_window_fast.lib
WINDOW_GDS ?= $(WINDOW)/final.gds
SLICE_CORNERS = $(SLICE_FLOW) $(WINDOW_FAST_LIB) flow/ldpc_slice/corners.tcl
SLICE_BACKEND_STAGE = $(SLICE_STAGE) WINDOW_FAST_LIB=$(WINDOW_FAST_LIB)

$(SLICE)/clock.stamp: $(SLICE)/placed.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SLICE_CORNERS) flow/ldpc_slice/clock.tcl $(LAYOUT_WORDS)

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

$(SLICE)/final.gds: $(SLICE)/final.def $(WINDOW_GDS) scripts/slice_backend_gds.py
	$(PYTHON_EXE) scripts/slice_backend_gds.py --def $(SLICE)/final.def --top ldpc_slice \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach file,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SLICE_LEF),--lef $(file)) \
	    $(foreach file,$(SLICE_GDS_CELLS),--cells $(file)) \
	    --block ldpc_window=$(WINDOW_GDS) --allow-empty 'fakeregfile_.*' \
	    --out $@ 2>&1 | tee $(SLICE)/gds.log

# Picture of the routed top
$(SLICE)/final.png: $(SLICE)/final.def scripts/slice_backend_image.tcl
	BUILD_DIR=$(SLICE) WINDOW_LEF=$(WINDOW_LEF) QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_splash -exit scripts/slice_backend_image.tcl 2>&1 | tail -n 3

clock-slice: $(SLICE)/clock.odb
route-slice: $(SLICE)/routed.odb
finish-slice: $(SLICE)/final.odb
gds-slice: $(SLICE)/final.gds
picture-slice: $(SLICE)/final.png
.PHONY: clock-slice route-slice finish-slice gds-slice picture-slice
