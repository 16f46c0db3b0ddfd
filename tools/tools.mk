# Tools behind the flow: synthesis and place and route

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(or $(shell command -v laypnr),laypnr)

TOOLS_DIR := $(PROJECT_DIR)/tools

# Synthesis, driven by environment variables that the Makefile exports
SYNTHESIZE = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# The stock flow runs every stage on the router's own executable.
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)

# One DEF for each saved database
WRITE_DEF = $(PNR_EXE) -exit $(TOOLS_DIR)/write_def.tcl

# A tool that is missing stops the run here rather than in a later stage.
.PHONY: tools
tools:
	@for tool in $(SYNTH_EXE) $(PNR_EXE); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@$(SYNTH_EXE) --version | head -1
	@$(PNR_EXE) -version | tail -1
