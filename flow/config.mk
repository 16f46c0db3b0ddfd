# Offload engine in the stock flow, common settings; each stage's own are in its file below

export FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(realpath $(FLOW_DIR)/..)

export DESIGN_NAME = offload_engine
export DESIGN_NICKNAME = offload_engine
export PLATFORM = asap7

# Netlist and constraints
# Synthesis runs outside the stock flow, which only copies its netlist in.
export SYNTH_NETLIST_FILES = $(NETLIST)
export VERILOG_FILES = $(NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/layout.sdc
# Hooks after the tree source the constraints again, since SDC_FILE is unset by then.
export FLOW_SDC = $(PROJECT_DIR)/constraints/layout.sdc

# Libraries
# LVT first, so flops, clock buffers, taps and fill are LVT, with RVT and SLVT beside them.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MEMORIES = fakeram_256x128 fakeregfile_64x64 fakeram7_128x64
MEMORY_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(MEMORY_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)

# Run
export NUM_CORES = $(THREADS)
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1

include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/eco.mk
include $(FLOW_DIR)/final.mk
