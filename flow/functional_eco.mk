# Functional ECO on the routed release database, included by the Makefile
#
# The release's RTL and scripts stay as they are, so that make final rebuilds its database. The
# fix stands as patches in eco/, applied to a copy of the sources. The patched RTL is synthesized
# with the release's settings, and the stages below change the routed release database to it.

PATCH_BUILD ?= $(PROJECT_DIR)/build/$(DESIGN)_patch
PATCH_SRC := $(PATCH_BUILD)/src
PATCH_STAMPS := $(PATCH_BUILD)/stamps
PATCH_FILES := $(sort $(wildcard eco/*.patch))
PATCH_RTL_SOURCES := $(addprefix $(PATCH_SRC)/,$(RTL_SOURCES))
PATCH_NETLIST := $(PATCH_BUILD)/synth/$(DESIGN).v

# Sources copied into the patched tree: the RTL, the bench and its data
PATCH_COPIED = $(RTL_SOURCES) tb/offload_engine_tb.sv $(sort $(wildcard tests/cases/*))

# Layout stages of the ECO, in a stock-flow work folder of their own that starts from the
# release's routed database
PATCH_ORFS_WORK := $(PATCH_BUILD)/orfs
PATCH_RESULTS := $(PATCH_ORFS_WORK)/results/asap7/$(DESIGN)/base
PATCH_LOGS := $(PATCH_ORFS_WORK)/logs/asap7/$(DESIGN)/base
PATCH_DEF_DIR := $(PATCH_BUILD)/def
PATCH_CONES := $(PATCH_BUILD)/cones
PATCH_FINAL_DEF := $(PATCH_DEF_DIR)/final.def
PATCH_FINAL_GDS := $(PATCH_BUILD)/final.gds
PATCH_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(PATCH_ORFS_WORK) FLOW_DIR=$(PROJECT_DIR)/flow NETLIST=$(PATCH_NETLIST) THREADS=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE) ICG*" $(ORFS_TOOL_VARS)

# Router hook of the patch's repair
export PATCH_REPAIR_TCL := $(TOOLS_DIR)/patch_repair.tcl

# Called again with BUILD set to the ECO's folder (views, checks), the release's rules already
# name these files, so the ECO's own rules stand only in the release's call.
ifneq ($(abspath $(BUILD)),$(abspath $(PATCH_BUILD)))

.PHONY: patch_rtl patch_synth patch_clean
clean: patch_clean
patch_clean:
	rm -rf $(PATCH_BUILD)

$(PATCH_STAMPS)/patch_rtl.key: FORCE
	@mkdir -p $(PATCH_STAMPS)
	$(call write_key,$(PATCH_COPIED) $(PATCH_FILES),$(PATCH_FILES))

# Synthesis follows the patched RTL's content, so a change of the bench alone leaves the layout.
$(PATCH_STAMPS)/patch_synth.key: $(PATCH_SRC)/.applied FORCE
	$(call write_key,$(PATCH_RTL_SOURCES) $(SYNTH_INPUTS),$(CELL_LIBS) $(MACRO_LIBS) $(DONT_USE) $(UNITS) $(THREADS))

# Patched sources
patch_rtl: $(PATCH_SRC)/.applied
$(PATCH_SRC)/.applied: $(PATCH_STAMPS)/patch_rtl.key
	rm -rf $(PATCH_SRC) && mkdir -p $(PATCH_SRC)
	tar -cf - $(PATCH_COPIED) | tar -xf - -C $(PATCH_SRC)
	for patch in $(PATCH_FILES); do patch -d $(PATCH_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Synthesis of the patched RTL, with the release's script and settings
patch_synth: $(PATCH_NETLIST)
$(PATCH_NETLIST): $(PATCH_STAMPS)/patch_synth.key | $(PATCH_SRC)/.applied
	@mkdir -p $(dir $@)
	SYNTH_OUT=$(dir $@) SYNTH_SOURCES="$(PATCH_RTL_SOURCES)" $(SYNTHESIZE) > $(dir $@)synth.log 2>&1 \
	  || { tail -20 $(dir $@)synth.log; exit 1; }
	@grep -E "FLOW-040" $(dir $@)synth.log

PATCH_CONES_INPUTS = $(PATCH_STAMPS)/patch_synth.key $(STAMPS)/final.key flow/functional_eco/compare_netlists.py
PATCH_CELLS_INPUTS = $(PATCH_STAMPS)/patch_cones.key flow/functional_eco/patch_cells.tcl
PATCH_ROUTE_INPUTS = $(PATCH_STAMPS)/patch_cells.key
PATCH_TIMING_INPUTS = $(PATCH_STAMPS)/patch_route.key flow/functional_eco/patch_timing.tcl tools/patch_repair.tcl
PATCH_FINAL_INPUTS = $(PATCH_STAMPS)/patch_timing.key flow/final.mk flow/layer_rc.tcl

$(PATCH_STAMPS)/patch_cones.key: $(PATCH_STAMPS)/patch_synth.key $(STAMPS)/final.key FORCE
	$(call write_key,$(PATCH_CONES_INPUTS),$(CELL_LIBS) $(MACRO_LIBS))

$(PATCH_STAMPS)/patch_cells.key: $(PATCH_STAMPS)/patch_cones.key FORCE
	$(call write_key,$(PATCH_CELLS_INPUTS),)

$(PATCH_STAMPS)/patch_route.key: $(PATCH_STAMPS)/patch_cells.key FORCE
	$(call write_key,$(PATCH_ROUTE_INPUTS),)

$(PATCH_STAMPS)/patch_timing.key: $(PATCH_STAMPS)/patch_route.key FORCE
	$(call write_key,$(PATCH_TIMING_INPUTS),)

$(PATCH_STAMPS)/patch_final.key: $(PATCH_STAMPS)/patch_timing.key FORCE
	$(call write_key,$(PATCH_FINAL_INPUTS),)

.PHONY: patch_cones patch_cells patch_route patch_timing patch_final patch_equivalence

# Registers, macros and ports whose inputs changed, and the patch that mends them: the
# release's routed netlist against the patched RTL's synthesis
PATCH_HOLD := scan_en=0
PATCH_SCAN_TWINS := DFFHQNx1_ASAP7_75t_R=SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R=SDFHx2_ASAP7_75t_R
patch_cones: $(PATCH_CONES)/plan.tcl
$(PATCH_CONES)/plan.tcl: $(PATCH_STAMPS)/patch_cones.key | $(PATCH_NETLIST) $(FINAL_DEF)
	@mkdir -p $(PATCH_CONES)
	python3 flow/functional_eco/compare_netlists.py --routed $(RESULTS)/6_final.v --def $(FINAL_DEF) --release $(NETLIST) \
	  --new $(PATCH_NETLIST) $(addprefix --liberty ,$(CELL_LIBS) $(MACRO_LIBS)) \
	  $(addprefix --macro ,$(basename $(notdir $(MACRO_LIBS)))) $(addprefix --hold ,$(PATCH_HOLD)) \
	  --ignore-port 'scan_out*' $(addprefix --scan-twin ,$(PATCH_SCAN_TWINS)) --plan $@ --report $(PATCH_CONES)/plan.rpt \
	  > $(PATCH_CONES)/compare.log 2>&1 || { tail -20 $(PATCH_CONES)/compare.log; exit 1; }
	@tail -1 $(PATCH_CONES)/compare.log

# The patch into the routed release database, placed with every other cell locked and
# routed globally
patch_cells: $(PATCH_DEF_DIR)/patch_cells.def
$(PATCH_DEF_DIR)/patch_cells.def: $(PATCH_STAMPS)/patch_cells.key | $(PATCH_CONES)/plan.tcl
	rm -rf $(PATCH_RESULTS) && mkdir -p $(PATCH_RESULTS) $(PATCH_DEF_DIR)
	cp $(RESULTS)/6_final.odb $(PATCH_RESULTS)/release.odb
	cp $(RESULTS)/6_final.sdc $(PATCH_RESULTS)/release.sdc
	PATCH_PLAN=$(PATCH_CONES)/plan.tcl PATCH_REPORT=$(PATCH_BUILD)/patch_cells.rpt \
	  $(PATCH_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/functional_eco/patch_cells.tcl RUN_LOG_NAME_STEM=5_1_patch_cells
	STAGE_ODB=$(PATCH_RESULTS)/5_1_grt.odb STAGE_DEF=$@ $(WRITE_DEF) > $(PATCH_DEF_DIR)/patch_cells.log 2>&1

# Detailed routing of the changed nets, with the release's router settings, and fillers in the gaps
patch_route: $(PATCH_DEF_DIR)/patch_route.def
$(PATCH_DEF_DIR)/patch_route.def: $(PATCH_STAMPS)/patch_route.key | $(PATCH_DEF_DIR)/patch_cells.def
	rm -f $(PATCH_RESULTS)/5_2_* $(PATCH_RESULTS)/5_3_* $(PATCH_RESULTS)/5_route.* $(PATCH_RESULTS)/6_*
	$(PATCH_ORFS) do-5_2_route do-5_3_fillcell
	STAGE_ODB=$(PATCH_RESULTS)/5_3_fillcell.odb STAGE_DEF=$@ $(WRITE_DEF) > $(PATCH_DEF_DIR)/patch_route.log 2>&1

# Timing on extracted wires in both modes, with setup, hold and slew repaired inside the patch
patch_timing: $(PATCH_DEF_DIR)/patch_timing.def
$(PATCH_DEF_DIR)/patch_timing.def: $(PATCH_STAMPS)/patch_timing.key | $(PATCH_DEF_DIR)/patch_route.def
	rm -f $(PATCH_RESULTS)/5_route.* $(PATCH_RESULTS)/6_*
	PATCH_REPORT=$(PATCH_BUILD)/patch_timing.rpt \
	  $(PATCH_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/functional_eco/patch_timing.tcl RUN_LOG_NAME_STEM=5_4_patch_timing
	STAGE_ODB=$(PATCH_RESULTS)/5_route.odb STAGE_DEF=$@ $(WRITE_DEF) > $(PATCH_DEF_DIR)/patch_timing.log 2>&1

# Final report with extracted parasitics and the GDS merge, as for the release
patch_final: $(PATCH_FINAL_DEF) $(PATCH_FINAL_GDS)
$(PATCH_FINAL_DEF): $(PATCH_STAMPS)/patch_final.key | $(PATCH_DEF_DIR)/patch_timing.def
	rm -f $(PATCH_RESULTS)/6_*
	$(PATCH_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	STAGE_ODB=$(PATCH_RESULTS)/6_final.odb STAGE_DEF=$@ $(WRITE_DEF) > $(PATCH_DEF_DIR)/final.log 2>&1
$(PATCH_FINAL_GDS): $(PATCH_FINAL_DEF)
	$(PATCH_ORFS) do-gds
	cp $(PATCH_RESULTS)/6_final.gds $@

# The ECO's routed netlist proved equal to the patched RTL, with the release's equivalence job
patch_equivalence: $(PATCH_DEF_DIR)/patch_timing.def
	$(MAKE) --no-print-directory patch_equivalence_job

.PHONY: patch_equivalence_job
patch_equivalence_job: EQ_DIR = $(shell realpath -m $(PATCH_BUILD))/eqcheck
patch_equivalence_job: RTL_SOURCES = $(PATCH_RTL_SOURCES)
patch_equivalence_job: SYNTH_DIR = $(PATCH_BUILD)/synth
patch_equivalence_job:
	$(call EQUIVALENCE,$(PATCH_RESULTS)/5_route.v)

endif
