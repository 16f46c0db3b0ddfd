# Offload engine: synthesis, layout in the stock flow with own hooks, checks

PROJECT_DIR := $(abspath .)
DESIGN := offload_engine
BUILD ?= $(PROJECT_DIR)/build/$(DESIGN)
# Every stage runs on a fixed thread count, since results repeat exactly only at one count.
override THREADS := 8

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
FINAL_DEF := $(DEF_DIR)/final.def
FINAL_GDS := $(BUILD)/final.gds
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
FLOORPLAN_INPUTS = $(NETLIST) constraints/func.sdc constraints/layout.sdc tools/tools.mk flow/config.mk \
  flow/floorplan.mk flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/pdn_check.tcl
PLACE_INPUTS = $(STAMPS)/floorplan.key flow/place.mk flow/fanout_trees.tcl flow/unit_regions.tcl flow/pins.tcl \
  flow/scan_stitch.tcl flow/clock_domain.tcl flow/post_place.tcl
CTS_INPUTS = $(STAMPS)/place.key flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl tools/trunk_layers.tcl \
  tools/clock_repair.tcl
GRT_INPUTS = $(STAMPS)/cts.key flow/route.mk
ROUTE_INPUTS = $(STAMPS)/grt.key
ECO_INPUTS = $(STAMPS)/route.key flow/eco.mk flow/eco.tcl tools/eco_repair.tcl tools/clock_eco.tcl
FINAL_INPUTS = $(STAMPS)/eco.key flow/final.mk flow/layer_rc.tcl

.PHONY: all synth floorplan place cts grt route eco final views write_views check_views timing cts_timing \
  routed_timing ci signoff check_floorplan early equivalence image clean FORCE
all: final

$(STAMPS)/synth.key: FORCE
	$(call write_key,$(SYNTH_INPUTS),$(CELL_LIBS) $(MACRO_LIBS) $(DONT_USE) $(UNITS) $(THREADS))

$(STAMPS)/floorplan.key: $(NETLIST) FORCE
	$(call write_key,$(FLOORPLAN_INPUTS),$(THREADS))

$(STAMPS)/place.key: $(STAMPS)/floorplan.key FORCE
	$(call write_key,$(PLACE_INPUTS),)

$(STAMPS)/cts.key: $(STAMPS)/place.key FORCE
	$(call write_key,$(CTS_INPUTS),)

$(STAMPS)/grt.key: $(STAMPS)/cts.key FORCE
	$(call write_key,$(GRT_INPUTS),)

$(STAMPS)/route.key: $(STAMPS)/grt.key FORCE
	$(call write_key,$(ROUTE_INPUTS),)

$(STAMPS)/eco.key: $(STAMPS)/route.key FORCE
	$(call write_key,$(ECO_INPUTS),)

$(STAMPS)/final.key: $(STAMPS)/eco.key FORCE
	$(call write_key,$(FINAL_INPUTS),)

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

# Clock tree: root muxes, trunks, tree, macro clocks, constraints on the built tree, repair
cts: $(DEF_DIR)/4_cts.def
$(DEF_DIR)/4_cts.def: $(STAMPS)/cts.key | $(DEF_DIR)/3_place.def
	rm -f $(RESULTS)/4_*
	$(ORFS) do-cts
	STAGE_ODB=$(RESULTS)/4_cts.odb STAGE_DEF=$@ $(WRITE_DEF) > $(DEF_DIR)/4_cts.log 2>&1

# Global routing with repair on its parasitics
grt: $(DEF_DIR)/5_1_grt.def
$(DEF_DIR)/5_1_grt.def: $(STAMPS)/grt.key | $(DEF_DIR)/4_cts.def
	rm -f $(RESULTS)/5_*
	$(ORFS) do-5_1_grt
	STAGE_ODB=$(RESULTS)/5_1_grt.odb STAGE_DEF=$@ $(WRITE_DEF) > $(DEF_DIR)/5_1_grt.log 2>&1

# Detailed routing and filler cells
route: $(DEF_DIR)/5_3_fillcell.def
$(DEF_DIR)/5_3_fillcell.def: $(STAMPS)/route.key | $(DEF_DIR)/5_1_grt.def
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(ORFS) do-5_2_route do-5_3_fillcell
	STAGE_ODB=$(RESULTS)/5_3_fillcell.odb STAGE_DEF=$@ $(WRITE_DEF) > $(DEF_DIR)/5_3_fillcell.log 2>&1

# ECO on the routed design, which the final stage takes as the route result
eco: $(DEF_DIR)/5_route.def
$(DEF_DIR)/5_route.def: $(STAMPS)/eco.key | $(DEF_DIR)/5_3_fillcell.def
	rm -f $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	STAGE_ODB=$(RESULTS)/5_route.odb STAGE_DEF=$@ $(WRITE_DEF) > $(DEF_DIR)/5_route.log 2>&1

# Metal fill, final report with extracted parasitics, GDS merge
final: $(FINAL_DEF) $(FINAL_GDS)
$(FINAL_DEF): $(STAMPS)/final.key | $(DEF_DIR)/5_route.def
	rm -f $(RESULTS)/6_*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	STAGE_ODB=$(RESULTS)/6_final.odb STAGE_DEF=$@ $(WRITE_DEF) > $(DEF_DIR)/final.log 2>&1
$(FINAL_GDS): $(FINAL_DEF)
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.gds $@

# Hand-off views: LEF abstract, Liberty and SPEF at each corner (one session a corner), netlist,
# GDS, DEF and the constraints of both modes as the timer holds them on the final layout, then
# their checks
VIEWS_DIR := $(BUILD)/views
VIEWS_CHECK_DIR := $(BUILD)/views_check
# The views share the machine with layout runs, so their sessions take half the threads.
VIEWS_THREADS := 4
export VIEWS_DIR
VIEWS_RUN = $(ORFS) THREADS=$(VIEWS_THREADS) run

views: $(FINAL_DEF) $(FINAL_GDS)
	$(MAKE) --no-print-directory write_views

# The views of the layout that is there, which this never rebuilds, so that BUILD can name a
# layout that another flow made, such as the ECO's.
write_views:
	@for file in $(RESULTS)/6_final.odb $(FINAL_DEF) $(FINAL_GDS); do \
	  test -f $$file || { echo "views error: no $$file"; exit 2; }; \
	done
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	for corner in slow fast; do \
	  $(VIEWS_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner \
	    > $(VIEWS_DIR)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  $(VIEWS_RUN) RUN_SCRIPT=$(PROJECT_DIR)/flow/views_sdc.tcl CORNERS="slow fast" VIEWS_MODE=$$mode \
	    RUN_LOG_NAME_STEM=views_$$mode > $(VIEWS_DIR)/views_$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/views_$$mode.log; exit 1; }; \
	done
	for corner in slow fast; do \
	  python3 scripts/views/set_clock_tree_paths.py --liberty $(VIEWS_DIR)/$(DESIGN)_$$corner.lib \
	    --latency $(VIEWS_DIR)/$(DESIGN)_$$corner.latency $(addprefix --clock ,$(VIEW_CLOCKS)) || exit 1; \
	done
	cp $(FINAL_GDS) $(FINAL_DEF) $(VIEWS_DIR)/
	@ls $(VIEWS_DIR)
	$(MAKE) --no-print-directory check_views

# Timing of a stage's database at both corners: setup and hold by clock, latency, failing units
timing: $(DEF_DIR)/3_place.def
	$(call stage_timing,3_place)
cts_timing: $(DEF_DIR)/4_cts.def
	$(call stage_timing,4_cts)
routed_timing: $(DEF_DIR)/5_route.def
	$(call stage_timing,5_route)

define stage_timing
	STAGE=$(1) $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=$(1)_timing \
	  > $(BUILD)/$(1)_timing.log 2>&1 || { tail -20 $(BUILD)/$(1)_timing.log; exit 1; }
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN)/base/$(1)_timing.rpt $(BUILD)/$(1)_timing.rpt
	cat $(BUILD)/$(1)_timing.rpt
endef

# Equivalence of the flow's last netlist with the RTL
EQ_NETLIST ?= $(RESULTS)/5_route.v
equivalence: $(DEF_DIR)/5_route.def
	$(call EQUIVALENCE,$(EQ_NETLIST))

# Checks
check_floorplan: $(DEF_DIR)/3_place.def
	python3 scripts/check_floorplan.py --def $< --config flow/floorplan.mk --config flow/place.mk \
	  --lef-dir $(PLATFORM_DIR)/lef --pending signoff/pending

early: $(DEF_DIR)/3_place.def
	signoff run signoff/$(DESIGN).toml --early $<

# Routed layout against the flow's gates, with misses listed in signoff/pending
check_route: routed_timing
	python3 scripts/check_route.py --route-log $(ORFS_WORK)/logs/asap7/$(DESIGN)/base/5_2_route.log \
	  $(ORFS_WORK)/logs/asap7/$(DESIGN)/base/5_4_eco.log \
	  --timing $(BUILD)/5_route_timing.rpt --pending signoff/pending

# Every step runs, so one failure does not hide the others, and any failure fails the whole.
ci: tools
	@failed=""; \
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_only || failed="$$failed signoff"; \
	$(MAKE) eco || failed="$$failed layout"; \
	$(MAKE) early || failed="$$failed early"; \
	$(MAKE) check_floorplan || failed="$$failed check_floorplan"; \
	$(MAKE) check_route || failed="$$failed check_route"; \
	scripts/pending_gate.sh equivalence $(MAKE) equivalence || failed="$$failed equivalence"; \
	if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; echo "CI PASS"

# Picture of the layout, its placed cells coloured by unit under the macros, regions and
# pin groups, drawn from its final DEF and committed in runs/ with the run that made it. It reads
# the DEF that is there and never rebuilds it (IMAGE_DEF=... for another).
IMAGE_DEF ?= $(FINAL_DEF)
IMAGE_FILE ?= runs/layout.png
IMAGE_LEFS := $(foreach memory,fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64 fakeram7_128x64,\
  $(PLATFORM_DIR)/lef/$(memory).lef) $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# A Python with the layout viewer module
PYTHON_EXE ?= python3
image:
	@test -f $(IMAGE_DEF) || { echo "no $(IMAGE_DEF): build the layout first (make final)"; exit 2; }
	$(PYTHON_EXE) scripts/layout_image.py --def $(IMAGE_DEF) $(addprefix --lef ,$(IMAGE_LEFS)) --png $(IMAGE_FILE)
	@ls -la $(IMAGE_FILE)

# Whole sign-off from the committed files: the layout to GDS with its views, the sign-off
# command, and the project's own checks beside it. Every part runs, and any failure fails the
# whole. The sign-off command exits 0 when its only open items are rows of signoff/pending,
# so its last verdict line decides: only SIGNOFF PASS gives SIGN-OFF PASS, SIGNOFF OPEN gives
# SIGN-OFF OPEN (not signed off, exit 1), and a run with no verdict line fails.
# SIGNOFF_ARGS passes options to the sign-off command, such as --record after a change that
# moves the figures that runs/signoff.csv records.
SIGNOFF_ARGS ?=
signoff:
	@failed=""; \
	$(MAKE) views || failed="$$failed views"; \
	rm -f $(BUILD)/checks.status $(BUILD)/signoff.log; \
	{ $(MAKE) checks > $(BUILD)/checks.log 2>&1; echo $$? > $(BUILD)/checks.status; } & \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/signoff.log || failed="$$failed signoff"; \
	verdict=$$(grep '^SIGNOFF ' $(BUILD)/signoff.log | tail -n 1 || true); \
	wait; \
	tail -n 3 $(BUILD)/checks.log; \
	test "$$(cat $(BUILD)/checks.status 2>/dev/null)" = 0 || failed="$$failed checks"; \
	case "$$verdict" in \
	  "SIGNOFF PASS "*|"SIGNOFF OPEN "*) ;; \
	  "") failed="$$failed signoff(no verdict line)" ;; \
	  *) failed="$$failed signoff($$verdict)" ;; \
	esac; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF FAIL:$$failed"; exit 1; fi; \
	case "$$verdict" in \
	  "SIGNOFF PASS "*) echo "SIGN-OFF PASS" ;; \
	  *) echo "SIGN-OFF OPEN (not signed off): $$verdict"; exit 1 ;; \
	esac

include scripts/checks.mk
include scripts/views.mk

# Digests of the routed netlist and DEF, which a rebuild must repeat
.PHONY: release_digest
release_digest:
	cd $(BUILD) && sha256sum $(patsubst $(BUILD)/%,%,$(RESULTS)/6_final.v $(FINAL_DEF))

clean:
	rm -rf $(BUILD)

FORCE:
