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

# Speed grade
# GRADE is empty for the base grade, with clk_core at 941 ps, and 1200 for the 1.2 GHz grade
# at 833 ps. A grade builds the same RTL with its own constraints into folders of its own.
GRADE ?=
ifneq ($(filter-out 1200,$(GRADE)),)
$(error GRADE must be empty or 1200, not $(GRADE))
endif
GRADE_SUFFIX = $(if $(GRADE),_$(GRADE))

# Cells and views
# The 1.2 GHz grade adds SLVT for the logic of its setup-critical paths. Flops, clock gates and
# buffers stay LVT or RVT, since they make up the clock trees, the scan shift paths and the
# hold buffers, whose hold margins are the thinnest.
ifeq ($(GRADE),1200)
VT ?= LVT RVT SLVT
GRADE_BARRED = DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL BUF*_ASAP7_75t_SL HB*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
endif
VT ?= LVT RVT
MACROS = fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBERTY = $(foreach macro,$(MACROS),$(BUILD)/lib/$(macro).lib)
BARRED = $(strip *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* $(GRADE_BARRED))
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
WINDOW = $(BUILD)/ldpc_window$(GRADE_SUFFIX)

# Each grade's partition layout is its last ECO's (flow/eco.mk).
WINDOW_FINAL = $(WINDOW)/$(if $(GRADE),eco_spot_straps,eco_root_hold)
WINDOW_SDC = constraints/ldpc_window$(GRADE_SUFFIX).func.sdc
# The partition's shift constraints hold no figure of the core period, so both grades share them.
WINDOW_SHIFT_SDC = constraints/ldpc_window.shift.sdc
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
	@$(STAMP) $@ $(filter-out FORCE,$^) $(WINDOW_FLOW) flow/common/stitch.tcl flow/common/checks.tcl flow/ldpc_window/place.tcl scripts/check_log \
	    $(LAYOUT_WORDS)

$(WINDOW)/placed.odb $(WINDOW)/placed.def $(WINDOW)/placed.v $(WINDOW)/chains.txt &: $(WINDOW)/placed.stamp
	$(WINDOW_STAGE) $(LAYOUT) -log $(WINDOW)/place.log flow/ldpc_window/place.tcl
	scripts/check_log $(WINDOW)/place.log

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

# Partition after placement: clock tree, routing, final layout
# These stages load the slow and the fast corner together, so that repairs see both.
WINDOW_LATE_FLOW = flow/common/platform.tcl flow/common/rc.tcl flow/ldpc_window/settings.tcl \
    flow/ldpc_window/libraries.tcl flow/ldpc_window/corners.tcl $(WINDOW_SDC) $(MACRO_LIBERTY)
WINDOW_CORNERS = slow typical fast

$(WINDOW)/clock.stamp: $(WINDOW)/placed.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(WINDOW_LATE_FLOW) flow/ldpc_window/clock.tcl $(LAYOUT_WORDS)

$(WINDOW)/clock.odb: $(WINDOW)/clock.stamp
	$(WINDOW_STAGE) $(LAYOUT) -log $(WINDOW)/clock.log flow/ldpc_window/clock.tcl

$(WINDOW)/route.stamp: $(WINDOW)/clock.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(WINDOW_LATE_FLOW) flow/ldpc_window/route.tcl $(LAYOUT_WORDS)

$(WINDOW)/routed.odb $(WINDOW)/routed.def &: $(WINDOW)/route.stamp
	$(WINDOW_STAGE) $(LAYOUT) -log $(WINDOW)/route.log flow/ldpc_window/route.tcl

$(WINDOW)/finish.stamp: $(WINDOW)/routed.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(WINDOW_LATE_FLOW) flow/ldpc_window/finish.tcl $(LAYOUT_WORDS)

$(WINDOW)/final.odb $(WINDOW)/final.def $(WINDOW)/final.v &: $(WINDOW)/finish.stamp
	$(WINDOW_STAGE) $(LAYOUT) -log $(WINDOW)/finish.log flow/ldpc_window/finish.tcl

# GDS, merged with the cells' layouts
# The register files have no layout and stay empty cells, black boxes to sign-off.
WINDOW_GDS_INPUTS = $(PLATFORM_DIR)/KLayout/asap7.lyt \
    $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
    $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

$(WINDOW)/gds.stamp: $(WINDOW)/final.def FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) scripts/window_gds.py $(WINDOW_GDS_INPUTS)

$(WINDOW)/final.gds: $(WINDOW)/gds.stamp
	$(PYTHON_EXE) scripts/window_gds.py --def $(WINDOW)/final.def --tech $(word 1,$(WINDOW_GDS_INPUTS)) \
	    $(foreach file,$(filter %.lef,$(WINDOW_GDS_INPUTS)),--lef $(file)) \
	    $(foreach file,$(filter %.gds,$(WINDOW_GDS_INPUTS)),--gds $(file)) \
	    --allow-empty 'fakeregfile_.*' --top ldpc_window -o $@

# Pictures of the frozen layout and of the one after the ECOs
$(sort $(WINDOW)/final.png $(WINDOW_FINAL)/final.png): %/final.png: %/final.def scripts/window_picture.tcl
	LEF_FILES="$(filter %.lef,$(WINDOW_GDS_INPUTS))" DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -no_splash -exit scripts/window_picture.tcl

clock-window: $(WINDOW)/clock.odb
route-window: $(WINDOW)/routed.odb
finish-window: $(WINDOW)/final.def
gds-window: $(WINDOW)/final.gds
picture-window: $(sort $(WINDOW)/final.png $(WINDOW_FINAL)/final.png)
.PHONY: clock-window route-window finish-window gds-window picture-window

# Views of the final layout for the top, one session a corner
# The timing views come from a copy of the functional constraints without set_driving_cell,
# whose cell the timing model would count into every arc.
WINDOW_VIEWS = $(WINDOW_FINAL)/views
WINDOW_VIEW_SDC = $(WINDOW_VIEWS)/ldpc_window.views.sdc

$(WINDOW_VIEW_SDC): $(WINDOW_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# The 1.2 GHz grade's views give the registers' latency in place of the earliest sink's, which
# its top's tree balances to (flow/ldpc_window/view_latency.tcl).
WINDOW_VIEW_LATENCY = $(if $(GRADE),flow/ldpc_window/view_latency.tcl)

$(WINDOW_VIEWS)/views.stamp: $(WINDOW_FINAL)/final.odb $(WINDOW_VIEW_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/common/platform.tcl flow/ldpc_window/libraries.tcl \
	    flow/common/views.tcl flow/ldpc_window/views.tcl $(WINDOW_VIEW_LATENCY) $(MACRO_LIBERTY) $(LAYOUT_WORDS)

$(WINDOW_VIEWS)/ldpc_window_%.lib $(WINDOW_VIEWS)/ldpc_window_%.spef: $(WINDOW_VIEWS)/views.stamp
	CORNER=$* VIEW_SDC=$(WINDOW_VIEW_SDC) $(WINDOW_STAGE) BUILD_DIR=$(WINDOW_FINAL) $(LAYOUT) -log $(WINDOW_VIEWS)/views_$*.log \
	    flow/ldpc_window/views.tcl
	$(if $(WINDOW_VIEW_LATENCY),CORNER=$* VIEW_SDC=$(WINDOW_VIEW_SDC) $(WINDOW_STAGE) BUILD_DIR=$(WINDOW_FINAL) \
	    $(LAYOUT) -log $(WINDOW_VIEWS)/view_latency_$*.log $(WINDOW_VIEW_LATENCY))

$(WINDOW_VIEWS)/ldpc_window.lef: $(WINDOW_VIEWS)/ldpc_window_slow.lib

views-window: $(WINDOW_VIEWS)/ldpc_window.lef $(foreach corner,$(WINDOW_CORNERS),$(WINDOW_VIEWS)/ldpc_window_$(corner).lib)
.PHONY: views-window

# Copy a level's hand-off: GDS, LEF, Liberty, netlist, parasitics and constraints
# $(1) is the design, $(2) its build folder, $(3) its corners and $(4) its functional and
# shift constraints.
define copy_handoff
	mkdir -p $(2)/handoff
	cp $(2)/final.gds $(2)/handoff/$(1).gds
	cp $(2)/final.v $(2)/handoff/$(1).v
	cp $(2)/views/$(1).lef $(2)/handoff/
	$(foreach corner,$(3),cp $(2)/views/$(1)_$(corner).lib $(2)/views/$(1)_$(corner).spef $(2)/handoff/;)
	cp $(4) $(2)/handoff/
	ls -l $(2)/handoff
endef

handoff-window: views-window $(WINDOW_FINAL)/final.gds $(WINDOW_FINAL)/final.v
	$(call copy_handoff,ldpc_window,$(WINDOW_FINAL),$(WINDOW_CORNERS),$(WINDOW_SDC) $(WINDOW_SHIFT_SDC))

.PHONY: handoff-window

# Top
SLICE = $(BUILD)/ldpc_slice$(GRADE_SUFFIX)
SLICE_SDC = constraints/ldpc_slice$(GRADE_SUFFIX).func.sdc
SLICE_SHIFT_SDC = constraints/ldpc_slice$(GRADE_SUFFIX).shift.sdc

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
	rm -rf $(WINDOW)/views $(WINDOW)/handoff $(WINDOW)/eco_*
	rm -f $(WINDOW)/final.gds $(WINDOW)/final.png $(WINDOW)/*.rpt

.PHONY: clean-window

-include flow/ldpc_slice.mk

# Landing checks, as continuous integration runs them
ci:
	scripts/ci_checks

.PHONY: ci

-include flow/ldpc_slice_backend.mk
-include flow/eco.mk

# Scan shift and X checks of the placed partition
WINDOW_CHECKS = $(BUILD)/scan/ldpc_window$(GRADE_SUFFIX)

scan-flush-window: $(WINDOW)/placed.v
	scripts/scan_flush --top ldpc_window --work $(WINDOW_CHECKS)/flush --simulator '$(GATE_SIMULATION)' $<

xcheck-window: $(WINDOW)/placed.v
	scripts/xcheck --top ldpc_window --work $(WINDOW_CHECKS)/xcheck --simulator '$(GATE_SIMULATION)' \
	    --clock clk_core=1 --reset rst_n=0 \
	    --set cfg_freeze_en=1 --set cfg_freeze_level=8 --set cfg_mark_level=4 --set cfg_frame_len=295 \
	    --control out_valid --control out_start --control out_frame --control bist_busy --control bist_fail $<

.PHONY: scan-flush-window xcheck-window

# Project's own sign-off scripts (begin)
# Each reads what the flow and sign-off left under $(BUILD) and builds nothing, so a
# missing level or run shows as a failure and not as a rebuild.
OWN_CHECKS = $(BUILD)/own_checks$(GRADE_SUFFIX)
GRADE_OPTION = $(if $(GRADE),--grade $(GRADE))

flat-timing: $(MACRO_LIBERTY)
	scripts/flat_timing --layout '$(LAYOUT)' --build $(BUILD) --work $(OWN_CHECKS)/flat_timing \
	    --platform $(PLATFORM_DIR) --macro-liberty '$(MACRO_LIBERTY)' $(GRADE_OPTION)

# Release 1.1 goals of the partition's ECOs, tighter than the specification's limits
# The root cluster's box is the reach of the root spread ECO around the gated trees' roots.
SKEW_GOAL_PS = 60
HOLD_BUFFER_GOAL = 100
IR_GOALS = --limit VDD=0.422 --limit VSS=0.386 --box root_cluster=85.7,56.6,99.7,70.6,0.26

hierarchy-skew: $(MACRO_LIBERTY)
	scripts/hierarchy_skew --layout '$(LAYOUT)' --build $(BUILD) --work $(OWN_CHECKS)/hierarchy_skew \
	    --platform $(PLATFORM_DIR) --macro-liberty '$(MACRO_LIBERTY)' --goal $(SKEW_GOAL_PS) $(GRADE_OPTION)

hold-buffers-window:
	scripts/hold_buffers --frozen $(WINDOW)/final.v --final $(WINDOW_FINAL)/final.v --limit $(HOLD_BUFFER_GOAL)

ir-spots-window:
	scripts/ir_spots --run $(BUILD)/signoff/ldpc_window.eco_root_spread-root_hold $(IR_GOALS)

clock-latency-window: $(MACRO_LIBERTY)
	scripts/clock_latency --layout '$(LAYOUT)' --work $(OWN_CHECKS)/clock_latency --platform $(PLATFORM_DIR) \
	    --macro-liberty '$(MACRO_LIBERTY)' --run frozen=$(BUILD)/signoff/ldpc_window \
	    --run straps=$(BUILD)/signoff/ldpc_window.eco_straps \
	    --run root_spread=$(BUILD)/signoff/ldpc_window.eco_root_spread-root_spread \
	    --run root_hold=$(BUILD)/signoff/ldpc_window.eco_root_spread-root_hold

slvt-share:
	scripts/slvt_share --build $(BUILD) --platform $(PLATFORM_DIR) $(GRADE_OPTION)

ir-maps:
	scripts/ir_maps --build $(BUILD) --out $(BUILD)/ir_maps$(GRADE_SUFFIX) $(GRADE_OPTION)

virus-duty:
	scripts/virus_duty --build $(BUILD) --out $(BUILD)/virus_duty/virus-duty$(GRADE_SUFFIX).rst $(GRADE_OPTION)

.PHONY: flat-timing hierarchy-skew hold-buffers-window ir-spots-window clock-latency-window slvt-share ir-maps virus-duty
# Project's own sign-off scripts (end)

# Every level from the checkout to GDS, the ECOs, then sign-off and the project's own checks
# The partition's three runs (the frozen layout and each ECO) go side by side, each on its
# own cores, and start 30 s apart so that they never write runs/signoff.csv at once. The
# top's two runs (the frozen layout and its ECO) come after them, since their levels check
# and power read the partition's final run.
SIGNOFF_CORES ?= 8
WINDOW_SIGNOFF_CORES ?= $(if $(GRADE),8,5)
SIGNOFF_FLAGS ?=
WINDOW_CONFIGS = $(if $(GRADE),ldpc_window_$(GRADE) ldpc_window_$(GRADE).eco_spot_straps,ldpc_window ldpc_window.eco_straps ldpc_window.eco_root_spread)
SLICE_SIGNOFF_CORES ?= 7
SLICE_CONFIGS = $(if $(GRADE),ldpc_slice_$(GRADE),ldpc_slice ldpc_slice.eco_clock_balance)

# The base grade's ECO goals have their own checks, which the 1.2 GHz grade has no ECO for.
OWN_SIGNOFF_CHECKS = check-floorplan-window check-floorplan-slice scan-flush-window xcheck-window \
    scan-flush-slice xcheck-slice flat-timing hierarchy-skew \
    $(if $(GRADE),,hold-buffers-window ir-spots-window clock-latency-window) slvt-share ir-maps virus-duty

# Run sign-off on a list of configurations side by side, and print their logs in order
# $(1) is the list and $(2) the cores of each run.
define signoff_batch
	pids=; \
	for config in $(1); do \
	    signoff run signoff/$$config.toml -j $(2) $(SIGNOFF_FLAGS) \
	        > $(BUILD)/signoff_logs/$$config.log 2>&1 & pids="$$pids $$!"; \
	    sleep 30; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for config in $(1); do cat $(BUILD)/signoff_logs/$$config.log; done
endef

signoff:
	$(MAKE) gds-window picture-window eco-window handoff-window
	$(MAKE) gds-slice picture-slice handoff-slice
	mkdir -p $(BUILD)/signoff_logs
	failed=0; \
	$(call signoff_batch,$(WINDOW_CONFIGS),$(WINDOW_SIGNOFF_CORES)); \
	$(call signoff_batch,$(SLICE_CONFIGS),$(SLICE_SIGNOFF_CORES)); \
	for check in $(OWN_SIGNOFF_CHECKS); do \
	    $(MAKE) $$check || { echo "signoff: $$check failed"; failed=1; }; \
	done; \
	exit $$failed

.PHONY: signoff

# Both grades, one after the other, from one checkout
# The grade's call drops the exported VT, which would else keep the base's list and leave
# SLVT out of the grade.
signoff-grades:
	status=0; \
	$(MAKE) signoff || status=1; \
	env -u VT $(MAKE) GRADE=1200 signoff || status=1; \
	exit $$status

.PHONY: signoff-grades
