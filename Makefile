# Offload engine: synthesis, floorplan and placement in the stock flow, checks

PROJECT_DIR := $(abspath .)
DESIGN := offload_engine
BUILD ?= $(PROJECT_DIR)/build/$(DESIGN)
THREADS ?= 4

export PROJECT_DIR THREADS
.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include tools/tools.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Sources
RTL_SOURCES ?= rtl/offload_pkg.sv $(filter-out rtl/offload_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# Units under the top, kept whole through synthesis so that every cell carries its unit's name
UNITS ?= clock_reset rx_parser frame_match frame_merge page_allocator rx_buffer rx_reader host_rx_crossing \
  host_rx_stream host_tx_stream host_tx_crossing tx_ingest staging_buffer tx_fragmenter statistics \
  register_ring control_registers control_crossing

# Synthesis at the slow corner
THRESHOLDS := LVT RVT SLVT
CELL_LIBS := $(foreach vt,$(THRESHOLDS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_128x64.lib
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come in only after the floorplan.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
export NETLIST

export SYNTH_TOP := $(DESIGN)
export SYNTH_OUT := $(SYNTH_DIR)
export SYNTH_THREADS := $(THREADS)
export SYNTH_CELL_LIBS := $(CELL_LIBS)
export SYNTH_MACRO_LIBS := $(MACRO_LIBS)
export SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SYNTH_DONT_USE := $(DONT_USE)
export SYNTH_SOURCES := $(RTL_SOURCES)
export SYNTH_UNITS := $(UNITS)
export SYNTH_SDC := $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_SDC_DIR := /opt/signoff

# Stock flow
ORFS_WORK := $(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
DEF_DIR := $(BUILD)/def
STAMPS := $(BUILD)/stamps
# The platform sets its own DONT_USE_CELLS, which only the command line overrides.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) FLOW_DIR=$(PROJECT_DIR)/flow NETLIST=$(NETLIST) THREADS=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE) ICG*" $(ORFS_TOOL_VARS)

# Stage keys
# A key holds the hash of its stage's inputs and the key before it, and is rewritten only when that
# hash changes, so a stage reruns on a change of content and never on a date alone.
define write_key
	@mkdir -p $(STAMPS)
	@{ cat $(1); echo '$(2)'; } | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

SYNTH_INPUTS = $(RTL_SOURCES) tools/synth.tcl tools/tools.mk constraints/func.sdc
FLOORPLAN_INPUTS = $(NETLIST) constraints/func.sdc tools/tools.mk flow/config.mk flow/floorplan.mk \
  flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/pdn_check.tcl
PLACE_INPUTS = $(STAMPS)/floorplan.key flow/place.mk flow/pins.tcl flow/post_place.tcl
CTS_INPUTS = $(STAMPS)/place.key flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl

.PHONY: all synth floorplan place cts timing ci check_floorplan early clean FORCE
all: place timing

$(STAMPS)/synth.key: FORCE
	$(call write_key,$(SYNTH_INPUTS),$(CELL_LIBS) $(MACRO_LIBS) $(DONT_USE) $(UNITS) $(THREADS))

$(STAMPS)/floorplan.key: $(NETLIST) FORCE
	$(call write_key,$(FLOORPLAN_INPUTS),$(THREADS))

$(STAMPS)/place.key: $(STAMPS)/floorplan.key FORCE
	$(call write_key,$(PLACE_INPUTS),)

$(STAMPS)/cts.key: $(STAMPS)/place.key FORCE
	$(call write_key,$(CTS_INPUTS),)

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.key
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(SYNTH_DIR)/synth.log
	@awk 'NF == 3 && $$3 ~ /_ASAP7_75t_/ { cells += $$1; if ($$3 ~ /_SL$$/) slvt += $$1 } \
	  END { printf "%d cells, %d SLVT (%.1f%%)\n", cells, slvt, 100 * slvt / cells }' $(SYNTH_DIR)/cells.rpt

# Floorplan: outline, scan flops, macros, taps, power grid
floorplan: $(DEF_DIR)/2_floorplan.def
$(DEF_DIR)/2_floorplan.def: $(STAMPS)/floorplan.key
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_*
	$(ORFS) do-yosys do-1_synth do-floorplan
	@mkdir -p $(DEF_DIR)
	STAGE_ODB=$(RESULTS)/2_floorplan.odb STAGE_DEF=$@ $(WRITE_DEF) > $(DEF_DIR)/2_floorplan.log 2>&1

# Placement: pins, global placement, repair, detailed placement
place: $(DEF_DIR)/3_place.def
$(DEF_DIR)/3_place.def: $(STAMPS)/place.key | $(DEF_DIR)/2_floorplan.def
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place
	STAGE_ODB=$(RESULTS)/3_place.odb STAGE_DEF=$@ $(WRITE_DEF) > $(DEF_DIR)/3_place.log 2>&1

# Clock tree: tree, constraints on the built tree, repair
cts: $(DEF_DIR)/4_cts.def
$(DEF_DIR)/4_cts.def: $(STAMPS)/cts.key | $(DEF_DIR)/3_place.def
	rm -f $(RESULTS)/4_*
	$(ORFS) do-cts
	STAGE_ODB=$(RESULTS)/4_cts.odb STAGE_DEF=$@ $(WRITE_DEF) > $(DEF_DIR)/4_cts.log 2>&1

# Placed timing at the slow corner, failing paths by unit
timing: $(DEF_DIR)/3_place.def
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_timing.tcl > $(BUILD)/placed_timing.log 2>&1 || { tail -20 $(BUILD)/placed_timing.log; exit 1; }
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN)/base/placed_timing.rpt $(BUILD)/placed_timing.rpt
	cat $(BUILD)/placed_timing.rpt

# Checks
check_floorplan: $(DEF_DIR)/3_place.def
	python3 scripts/check_floorplan.py --def $< --config flow/floorplan.mk --config flow/place.mk \
	  --lef-dir $(PLATFORM_DIR)/lef

early: $(DEF_DIR)/3_place.def
	signoff run signoff/$(DESIGN).toml --early $<

# Every step runs, so one failure does not hide the others, and any failure fails the whole.
ci: tools
	@failed=""; \
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(BUILD)/signoff_only || failed="$$failed signoff"; \
	$(MAKE) place || failed="$$failed place"; \
	$(MAKE) timing || failed="$$failed timing"; \
	$(MAKE) early || failed="$$failed early"; \
	$(MAKE) check_floorplan || failed="$$failed check_floorplan"; \
	if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; echo "CI PASS"

clean:
	rm -rf $(BUILD)

FORCE:
