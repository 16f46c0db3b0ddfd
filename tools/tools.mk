# Tools behind the flow: synthesis and place and route

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(or $(shell command -v laypnr),laypnr)

TOOLS_DIR := $(PROJECT_DIR)/tools

# Synthesis, driven by environment variables that the Makefile exports
SYNTHESIZE = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# The stock flow runs every stage on the router's own executable.
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)

# Hooks that use the router's own commands: trunk layers before the tree, routed repair and
# late clock buffers in the ECO
export TRUNK_LAYERS_TCL := $(TOOLS_DIR)/trunk_layers.tcl
export ECO_REPAIR_TCL := $(TOOLS_DIR)/eco_repair.tcl
export CLOCK_REPAIR_TCL := $(TOOLS_DIR)/clock_repair.tcl
export CLOCK_ECO_TCL := $(TOOLS_DIR)/clock_eco.tcl

# One DEF for each saved database
WRITE_DEF = $(PNR_EXE) -exit $(TOOLS_DIR)/write_def.tcl

# A tool that is missing stops the run here rather than in a later stage.
.PHONY: tools
tools:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(EQ_EXE); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@$(SYNTH_EXE) --version | head -1
	@$(PNR_EXE) -version | tail -1

# Equivalence of the flow's last netlist with the RTL
# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in
# the real build folder with its inputs one folder below. The scan outputs come off both sides,
# and scan_en is held at 0 (job file), since the chains exist only in the layout.
EQ_EXE ?= eqcheck
EQ_DIR = $(shell realpath -m $(BUILD))/eqcheck
EQ_LIBS = $(CELL_LIBS) $(MACRO_LIBS)
EQ_BOXES = fakeram_256x128 fakeram7_128x64 fakeregfile_64x64

define EQUIVALENCE
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH_EXE) ref --top $(DESIGN) $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(foreach box,$(EQ_BOXES),--blackbox $(box)) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_SOURCES) > $(EQ_DIR)/ref.log 2>&1
	sed -e '/^module $(DESIGN)\b/,/;/s/ scan_out,//' -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' $(1) > $(EQ_DIR)/in/net.v
	grep -q 'wire \[15:0\] scan_out;' $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(EQ_LIBS))|' -e 's|@THREADS@|$(THREADS)|' \
	  $(TOOLS_DIR)/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQ_EXE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 $(EQ_DIR)/run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence not proven (eqcheck exit $$status)"; exit 1; fi
endef
space := $(subst ,, )
comma := ,
