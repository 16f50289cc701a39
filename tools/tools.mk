# Team tools

THREADS ?= 4

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

TOOL_VERSIONS := $(shell for tool in $(GATESYN) $(LAYPNR) $(EQCHECK); do $$tool --version 2>/dev/null | head -n 1; done)

# Synthesis runs tools/synth.tcl on settings in the environment (SYNTH_*).
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# Layout runs one stage script with a pinned thread count.
LAYOUT = $(LAYPNR) -threads $(THREADS) -no_splash -no_init -exit

# Equivalence: $(call equivalence,FOLDER,REFERENCE,NETLIST,TOP,STAGES,CONSTANTS)
# The reference comes with its .boxes and .findings files. The checker refuses inputs
# in its working folder and paths through links, so the job runs in the real folder
# with its inputs copied one level below. Where the findings name values that the RTL
# leaves open, an x of the reference may stand for any value.
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/reference.v && cp $(2).boxes $(1)/in/reference.v.boxes && cp $(3) $(1)/in/netlist.v
	$(if $(5),cp -r $(5) $(1)/in/stages)
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(4)"; \
	  echo "verilog_design2_top: $(4)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach file,$(EQUIVALENCE_LIBERTY),'$(realpath $(file))'))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(basename $(2)).findings; then \
	      echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core']"; \
	  $(if $(6),echo "constants: {$(6)}";) \
	  $(if $(5),echo "hints: ['in/stages']";) \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

# Reference without some outputs: $(call reference,TOP,RTL,BLACKBOXES,PORTS,OUT)
define reference
	$(GATESYN) ref --top $(1) $(foreach file,$(EQUIVALENCE_LIBERTY),--lib $(file)) $(foreach module,$(3),--blackbox $(module)) \
	    $(foreach port,$(4),--remove-port $(port)) --findings $(basename $(5)).findings -o $(5) $(2)
endef
empty :=
space := $(empty) $(empty)
comma := ,

# Names of the equivalence targets that CI calls
eqcheck-synth-window: equivalence-synth-window
eqcheck-window: equivalence-window
.PHONY: eqcheck-synth-window eqcheck-window

# Check that the team tools are installed and report their versions.
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(GATESYN) --version | head -n 1
	@$(LAYPNR) --version | head -n 1
	@$(POPPY) --version | head -n 1
	@$(EQCHECK) --version | head -n 1

.PHONY: tools-check

# Gate-level simulation for the scan and X checks (begin)
# The checks fill in {files}, a file list, and {top}, their testbench. The netlist runs
# from X without timing, at 1 ns units.
GATE_SIMULATION = $(POPPY) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps \
    -f {files} --top {top}
# Gate-level simulation for the scan and X checks (end)
