# Functional ECOs on a routed database, included by the Makefile
#
# The release's RTL and scripts stay as they are, so that make final rebuilds its database. Each
# fix stands as patches in eco/, applied to a copy of the sources. The patched RTL is synthesized
# with the release's settings, and the stages below change the routed database that the ECO
# starts from to it. Release 1.2 (the patch ECO) starts from the layout of release 1.1, and
# release 1.3 (the recovery ECO) from that of release 1.2, with release 1.2's patches under its
# own. One set of rules serves both, called with each ECO's start, patches and names.

# Sources copied into a patched tree: the RTL, the bench and its data
PATCH_COPIED = $(RTL_SOURCES) tb/offload_engine_tb.sv $(sort $(wildcard tests/cases/*))

# Router hook of the patches' repair
export PATCH_REPAIR_TCL := $(TOOLS_DIR)/patch_repair.tcl

# Folders and files of one ECO: $(1) its variable prefix, $(2) its build folder, $(3) its patches
define eco_files
$(1)_BUILD ?= $(2)
$(1)_SRC := $$($(1)_BUILD)/src
$(1)_STAMPS := $$($(1)_BUILD)/stamps
$(1)_FILES := $(3)
$(1)_RTL_SOURCES := $$(addprefix $$($(1)_SRC)/,$$(RTL_SOURCES))
$(1)_NETLIST := $$($(1)_BUILD)/synth/$$(DESIGN).v
# Layout stages, in a stock-flow work folder of their own that starts from the routed database
$(1)_ORFS_WORK := $$($(1)_BUILD)/orfs
$(1)_RESULTS := $$($(1)_ORFS_WORK)/results/asap7/$$(DESIGN)/base
$(1)_LOGS := $$($(1)_ORFS_WORK)/logs/asap7/$$(DESIGN)/base
$(1)_DEF_DIR := $$($(1)_BUILD)/def
$(1)_CONES := $$($(1)_BUILD)/cones
$(1)_FINAL_DEF := $$($(1)_DEF_DIR)/final.def
$(1)_FINAL_GDS := $$($(1)_BUILD)/final.gds
$(1)_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$$($(1)_ORFS_WORK) FLOW_DIR=$$(PROJECT_DIR)/flow NETLIST=$$($(1)_NETLIST) THREADS=$$(THREADS) \
  DONT_USE_CELLS="$$(DONT_USE) ICG*" $$(ORFS_TOOL_VARS)
endef

# Release 1.2: the merge's owed discard-drop count (eco/*.patch)
$(eval $(call eco_files,PATCH,$(PROJECT_DIR)/build/$(DESIGN)_patch,$(sort $(wildcard eco/*.patch))))
# Release 1.3: page recovery (eco/recovery/*.patch), on release 1.2's patches
$(eval $(call eco_files,RECOVERY,$(PROJECT_DIR)/build/$(DESIGN)_recovery,$(PATCH_FILES) $(sort $(wildcard eco/recovery/*.patch))))

# Stages of one ECO: $(1) its variable prefix, $(2) its target prefix, $(3) the build folder of
# the layout it starts from, $(4) that layout's last stage key, $(5) the word segments of the
# netlist comparison, $(6) how many flops longer than the shortest of its clock a chain that
# takes a new flop may be, $(7) registers that the comparison rebuilds from their sources, $(8)
# the distance in um beyond which a release net feeds new cells through a tap buffer, with new
# logic placed toward its loads (neither when empty), $(9) release nets that take no new load
define eco_rules
.PHONY: $(2)_rtl $(2)_synth $(2)_clean $(2)_cones $(2)_cells $(2)_route $(2)_timing $(2)_final $(2)_equivalence \
  $(2)_equivalence_job
clean: $(2)_clean
$(2)_clean:
	rm -rf $$($(1)_BUILD)

$$($(1)_STAMPS)/$(2)_rtl.key: FORCE
	@mkdir -p $$($(1)_STAMPS)
	$$(call write_key,$$(PATCH_COPIED) $$($(1)_FILES),$$($(1)_FILES))

# Synthesis follows the patched RTL's content, so a change of the bench alone leaves the layout.
$$($(1)_STAMPS)/$(2)_synth.key: $$($(1)_SRC)/.applied FORCE
	$$(call write_key,$$($(1)_RTL_SOURCES) $$(SYNTH_INPUTS),$$(CELL_LIBS) $$(MACRO_LIBS) $$(DONT_USE) $$(UNITS) $$(THREADS))

# Patched sources
$(2)_rtl: $$($(1)_SRC)/.applied
$$($(1)_SRC)/.applied: $$($(1)_STAMPS)/$(2)_rtl.key
	rm -rf $$($(1)_SRC) && mkdir -p $$($(1)_SRC)
	tar -cf - $$(PATCH_COPIED) | tar -xf - -C $$($(1)_SRC)
	for patch in $$($(1)_FILES); do patch -d $$($(1)_SRC) -p1 --no-backup-if-mismatch < $$$$patch || exit 1; done
	touch $$@

# Synthesis of the patched RTL, with the release's script and settings
$(2)_synth: $$($(1)_NETLIST)
$$($(1)_NETLIST): $$($(1)_STAMPS)/$(2)_synth.key | $$($(1)_SRC)/.applied
	@mkdir -p $$(dir $$@)
	SYNTH_OUT=$$(dir $$@) SYNTH_SOURCES="$$($(1)_RTL_SOURCES)" $$(SYNTHESIZE) > $$(dir $$@)synth.log 2>&1 \
	  || { tail -20 $$(dir $$@)synth.log; exit 1; }
	@grep -E "FLOW-040" $$(dir $$@)synth.log

$$($(1)_STAMPS)/$(2)_cones.key: $$($(1)_STAMPS)/$(2)_synth.key $(4) FORCE
	$$(call write_key,$$($(1)_STAMPS)/$(2)_synth.key $(4) flow/functional_eco/compare_netlists.py,$$(CELL_LIBS) $$(MACRO_LIBS) $(5) $(7) $(9))

$$($(1)_STAMPS)/$(2)_cells.key: $$($(1)_STAMPS)/$(2)_cones.key FORCE
	$$(call write_key,$$($(1)_STAMPS)/$(2)_cones.key flow/functional_eco/patch_cells.tcl,$(6) $(8) $(PATCH_TAP_BUFFER))

$$($(1)_STAMPS)/$(2)_route.key: $$($(1)_STAMPS)/$(2)_cells.key FORCE
	$$(call write_key,$$($(1)_STAMPS)/$(2)_cells.key,)

$$($(1)_STAMPS)/$(2)_timing.key: $$($(1)_STAMPS)/$(2)_route.key FORCE
	$$(call write_key,$$($(1)_STAMPS)/$(2)_route.key flow/functional_eco/patch_timing.tcl tools/patch_repair.tcl,)

$$($(1)_STAMPS)/$(2)_final.key: $$($(1)_STAMPS)/$(2)_timing.key FORCE
	$$(call write_key,$$($(1)_STAMPS)/$(2)_timing.key flow/final.mk flow/layer_rc.tcl,)

# Registers, macros and ports whose inputs changed, and the patch that mends them: the routed
# netlist of the start against the patched RTL's synthesis
$(2)_cones: $$($(1)_CONES)/plan.tcl
$$($(1)_CONES)/plan.tcl: $$($(1)_STAMPS)/$(2)_cones.key $(3)/def/final.def | $$($(1)_NETLIST)
	@mkdir -p $$($(1)_CONES)
	python3 flow/functional_eco/compare_netlists.py --routed $(3)/orfs/results/asap7/$$(DESIGN)/base/6_final.v \
	  --def $(3)/def/final.def --release $(3)/synth/$$(DESIGN).v \
	  --new $$($(1)_NETLIST) $$(addprefix --liberty ,$$(CELL_LIBS) $$(MACRO_LIBS)) \
	  $$(addprefix --macro ,$$(basename $$(notdir $$(MACRO_LIBS)))) $$(addprefix --hold ,$$(PATCH_HOLD)) \
	  --ignore-port 'scan_out*' $$(addprefix --scan-twin ,$$(PATCH_SCAN_TWINS)) --segments $(5) \
	  $$(foreach register,$(7),--whole-cone '$$(register)') $$(addprefix --keep-net ,$(9)) \
	  --plan $$@ --report $$($(1)_CONES)/plan.rpt \
	  > $$($(1)_CONES)/compare.log 2>&1 || { tail -20 $$($(1)_CONES)/compare.log; exit 1; }
	@tail -1 $$($(1)_CONES)/compare.log

# The patch into the routed database, placed with every other cell locked and routed globally
$(2)_cells: $$($(1)_DEF_DIR)/patch_cells.def
$$($(1)_DEF_DIR)/patch_cells.def: $$($(1)_STAMPS)/$(2)_cells.key | $$($(1)_CONES)/plan.tcl
	rm -rf $$($(1)_RESULTS) && mkdir -p $$($(1)_RESULTS) $$($(1)_DEF_DIR)
	cp $(3)/orfs/results/asap7/$$(DESIGN)/base/6_final.odb $$($(1)_RESULTS)/release.odb
	cp $(3)/orfs/results/asap7/$$(DESIGN)/base/6_final.sdc $$($(1)_RESULTS)/release.sdc
	PATCH_PLAN=$$($(1)_CONES)/plan.tcl PATCH_REPORT=$$($(1)_BUILD)/patch_cells.rpt PATCH_CHAIN_SLACK=$(6) \
	  PATCH_TAP_BUFFERS=$(if $(8),1,0) PATCH_TAP_DISTANCE=$(or $(8),0) PATCH_TAP_BUFFER=$(PATCH_TAP_BUFFER) \
	  $$($(1)_ORFS) run RUN_SCRIPT=$$(PROJECT_DIR)/flow/functional_eco/patch_cells.tcl RUN_LOG_NAME_STEM=5_1_patch_cells
	STAGE_ODB=$$($(1)_RESULTS)/5_1_grt.odb STAGE_DEF=$$@ $$(WRITE_DEF) > $$($(1)_DEF_DIR)/patch_cells.log 2>&1

# Detailed routing of the changed nets, with the release's router settings, and fillers in the gaps
$(2)_route: $$($(1)_DEF_DIR)/patch_route.def
$$($(1)_DEF_DIR)/patch_route.def: $$($(1)_STAMPS)/$(2)_route.key | $$($(1)_DEF_DIR)/patch_cells.def
	rm -f $$($(1)_RESULTS)/5_2_* $$($(1)_RESULTS)/5_3_* $$($(1)_RESULTS)/5_route.* $$($(1)_RESULTS)/6_*
	$$($(1)_ORFS) do-5_2_route do-5_3_fillcell
	STAGE_ODB=$$($(1)_RESULTS)/5_3_fillcell.odb STAGE_DEF=$$@ $$(WRITE_DEF) > $$($(1)_DEF_DIR)/patch_route.log 2>&1

# Timing on extracted wires in both modes, with setup, hold and slew repaired inside the patch
$(2)_timing: $$($(1)_DEF_DIR)/patch_timing.def
$$($(1)_DEF_DIR)/patch_timing.def: $$($(1)_STAMPS)/$(2)_timing.key | $$($(1)_DEF_DIR)/patch_route.def
	rm -f $$($(1)_RESULTS)/5_route.* $$($(1)_RESULTS)/6_*
	PATCH_REPORT=$$($(1)_BUILD)/patch_timing.rpt \
	  $$($(1)_ORFS) run RUN_SCRIPT=$$(PROJECT_DIR)/flow/functional_eco/patch_timing.tcl RUN_LOG_NAME_STEM=5_4_patch_timing
	STAGE_ODB=$$($(1)_RESULTS)/5_route.odb STAGE_DEF=$$@ $$(WRITE_DEF) > $$($(1)_DEF_DIR)/patch_timing.log 2>&1

# Final report with extracted parasitics and the GDS merge, as for the release
$(2)_final: $$($(1)_FINAL_DEF) $$($(1)_FINAL_GDS)
$$($(1)_FINAL_DEF): $$($(1)_STAMPS)/$(2)_final.key | $$($(1)_DEF_DIR)/patch_timing.def
	rm -f $$($(1)_RESULTS)/6_*
	$$($(1)_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	STAGE_ODB=$$($(1)_RESULTS)/6_final.odb STAGE_DEF=$$@ $$(WRITE_DEF) > $$($(1)_DEF_DIR)/final.log 2>&1
$$($(1)_FINAL_GDS): $$($(1)_FINAL_DEF)
	$$($(1)_ORFS) do-gds
	cp $$($(1)_RESULTS)/6_final.gds $$@

# The ECO's routed netlist proved equal to the patched RTL, with the release's equivalence job
$(2)_equivalence: $$($(1)_DEF_DIR)/patch_timing.def
	$$(MAKE) --no-print-directory $(2)_equivalence_job

$(2)_equivalence_job: EQ_DIR = $$(shell realpath -m $$($(1)_BUILD))/equivalence
$(2)_equivalence_job: RTL_SOURCES = $$($(1)_RTL_SOURCES)
$(2)_equivalence_job: SYNTH_DIR = $$($(1)_BUILD)/synth
$(2)_equivalence_job:
	$$(call EQUIVALENCE,$$($(1)_RESULTS)/5_route.v)
endef

# Registers, macros and ports of the netlist comparison: scan enable held, new registers as
# scan flops
PATCH_HOLD := scan_en=0
PATCH_SCAN_TWINS := DFFHQNx1_ASAP7_75t_R=SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R=SDFHx2_ASAP7_75t_R

# Called again with BUILD set to an ECO's folder (views, checks), the release's rules already
# name that folder's files, so the ECOs' own rules stand only in the release's call.
ifeq ($(filter $(abspath $(BUILD)),$(abspath $(PATCH_BUILD) $(RECOVERY_BUILD))),)
# Release 1.2 keeps the comparison and chain choice that built it, so that it rebuilds exactly.
# Release 1.3 compares on biased words as well, rebuilds the registers of the recovery rule and
# count from their sources (random words never meet the rule's condition, which needs some 50
# sources at once), gathers new logic at the registers it feeds and feeds it through a tap
# buffer beside a release net's driver more than 10 um away, and lets a new flop join a
# neighbouring chain one flop longer than the shortest, rather than a far one.
RECOVERY_WHOLE_CONES := u_page_allocator.stuck_cycles* u_page_allocator.event_page_recovery* u_frame_match.recover_found*
PATCH_TAP_BUFFER := BUFx2_ASAP7_75t_R
# The inputs of u_rx_parser1._09521_, which drives load_slew49827/A at 319.5 ps of 320 in release
# 1.2: a tap on net3728 alone took that pin to 320.9 ps (sign-off electrical).
RECOVERY_KEEP_NETS := net3728 u_rx_parser1._01261_ u_rx_parser1._04482_
$(eval $(call eco_rules,PATCH,patch,$(BUILD),$(STAMPS)/final.key,1,0,,,))
$(eval $(call eco_rules,RECOVERY,recovery,$(PATCH_BUILD),$(PATCH_STAMPS)/patch_final.key,5,1,$(RECOVERY_WHOLE_CONES),10,$(RECOVERY_KEEP_NETS)))
endif
