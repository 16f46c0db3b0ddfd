# Project checks on the layout and the final netlist, included by the Makefile

# Database under check; CHECK_DEF=.../4_cts.def runs them on an earlier stage
CHECK_DEF ?= $(BUILD)/def/final.def
CHECK_OUT ?= $(BUILD)/checks
CHECK_OFFSETS ?= flow/offsets.tcl
# Earlier stages for the cell counts
CHECK_SYNTH ?= $(NETLIST)
CHECK_PLACED ?= $(dir $(CHECK_DEF))3_place.def
CHECKS_DIR := scripts/checks

# Limits from the specification's targets
INSERTION_LIMIT_PS := 380
SKEW_LIMIT_PS := 60
SLVT_LIMIT_PCT := 28
HOLD_BUFFER_LIMIT_PCT := 7
# Utilization 63% and aspect 1.4:1, each with the tolerance of the floorplan check
UTILIZATION_PCT := 60 66
ASPECT := 1.3 1.5

CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_LEFS := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,fakeram_256x128 fakeregfile_64x64 fakeram7_128x64,$(CHECK_PLATFORM)/lef/$(memory).lef)
check_libs = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(foreach memory,fakeram_256x128 fakeregfile_64x64 fakeram7_128x64,$(LIB_DIR)/$(memory).lib)
CHECK_CORNERS := slow fast
corner_tag = $(if $(filter slow,$(1)),SS,FF)

check_env = PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DEF=$(abspath $(CHECK_DEF)) CHECK_LEFS="$(CHECK_LEFS)"
STA_RUN := openroad -exit -no_init -threads 1

SLEW_CHECKS := $(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),clock_slew_$(mode)_$(corner)))
CHECK_NAMES := clock_tree $(SLEW_CHECKS) slvt_share hold_buffers cell_counts outline scan_shift xprop
# Figures without a limit, which fail only when they cannot be taken
CHECK_FIGURES := path_classes

CLOCK_TREE_SESSIONS := $(addprefix clock_tree_,$(CHECK_CORNERS))
PATH_CLASS_SESSIONS := $(addprefix path_classes_,$(CHECK_CORNERS))

.PHONY: checks $(addprefix check_,$(CHECK_NAMES)) $(CHECK_FIGURES) $(CLOCK_TREE_SESSIONS) $(PATH_CLASS_SESSIONS)

# Every check runs, and any failure fails the whole.
checks:
	@failed=""; \
	for name in $(addprefix check_,$(CHECK_NAMES)) $(CHECK_FIGURES); do \
	  $(MAKE) --no-print-directory $$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; echo "CHECKS PASS"

# Insertion delay, skew and offset groups, one session a corner, then the offset and insertion tables
# Each session removes its records first, so that a session that dies never leaves the last run's.
$(CLOCK_TREE_SESSIONS): clock_tree_%:
	@mkdir -p $(CHECK_OUT)
	@rm -f $(CHECK_OUT)/clock_tree_$*.tsv
	$(check_env) CHECK_LIBS="$(call check_libs,$(call corner_tag,$*))" CHECK_SDC=constraints/func.sdc CHECK_CORNER=$* \
	  INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) CHECK_OFFSETS=$(CHECK_OFFSETS) \
	  CHECK_DATA=$(CHECK_OUT)/clock_tree_$*.tsv $(STA_RUN) $(CHECKS_DIR)/clock_tree.tcl \
	  > $(CHECK_OUT)/clock_tree_$*.log 2>&1 || { grep -v '^\[' $(CHECK_OUT)/clock_tree_$*.log | tail -40; exit 1; }
	@grep -v '^\[' $(CHECK_OUT)/clock_tree_$*.log | grep -v '^ *unlisted' | sed -n '/^insertion_delay/,$$p'

check_clock_tree:
	@failed=""; \
	for session in $(CLOCK_TREE_SESSIONS); do $(MAKE) --no-print-directory $$session || failed=1; done; \
	python3 $(CHECKS_DIR)/clock_tables.py --slow $(CHECK_OUT)/clock_tree_slow.tsv --fast $(CHECK_OUT)/clock_tree_fast.tsv \
	  --offsets-table $(CHECK_OUT)/offsets.rst --insertion-table $(CHECK_OUT)/insertion.rst || failed=1; \
	test -z "$$failed"

# Clock-path slew in each mode at each corner
$(addprefix check_,$(SLEW_CHECKS)): check_clock_slew_%:
	@mkdir -p $(CHECK_OUT)
	$(check_env) CHECK_LIBS="$(call check_libs,$(call corner_tag,$(lastword $(subst _, ,$*))))" \
	  CHECK_SDC=constraints/$(firstword $(subst _, ,$*)).sdc CHECK_MODE=$(firstword $(subst _, ,$*)) \
	  CHECK_CORNER=$(lastword $(subst _, ,$*)) $(STA_RUN) $(CHECKS_DIR)/clock_slew.tcl \
	  > $(CHECK_OUT)/clock_slew_$*.log 2>&1 || { grep -v '^\[' $(CHECK_OUT)/clock_slew_$*.log | tail -20; exit 1; }
	@grep -E '^(clock_path_slew|parasitics)' $(CHECK_OUT)/clock_slew_$*.log

LEF_ARGUMENTS = $(addprefix --lef ,$(CHECK_LEFS))

check_slvt_share:
	python3 $(CHECKS_DIR)/slvt_share.py --def $(CHECK_DEF) $(LEF_ARGUMENTS) --limit-pct $(SLVT_LIMIT_PCT)

check_hold_buffers:
	@mkdir -p $(CHECK_OUT)
	python3 $(CHECKS_DIR)/hold_buffers.py --def $(CHECK_DEF) $(LEF_ARGUMENTS) --limit-pct $(HOLD_BUFFER_LIMIT_PCT) \
	  --table $(CHECK_OUT)/hold_buffers.rst

check_cell_counts:
	@mkdir -p $(CHECK_OUT)
	python3 $(CHECKS_DIR)/cell_counts.py --netlist $(CHECK_SYNTH) --placed $(CHECK_PLACED) --def $(CHECK_DEF) \
	  $(LEF_ARGUMENTS) --table $(CHECK_OUT)/cell_counts.rst

# Worst setup path of each class at SS and hold at FF, one session a corner
$(PATH_CLASS_SESSIONS): path_classes_%:
	@mkdir -p $(CHECK_OUT)
	@rm -f $(CHECK_OUT)/path_classes_$*.tsv
	$(check_env) CHECK_LIBS="$(call check_libs,$(call corner_tag,$*))" CHECK_SDC=constraints/func.sdc CHECK_CORNER=$* \
	  CHECK_DATA=$(CHECK_OUT)/path_classes_$*.tsv $(STA_RUN) $(CHECKS_DIR)/path_classes.tcl \
	  > $(CHECK_OUT)/path_classes_$*.log 2>&1 || { grep -v '^\[' $(CHECK_OUT)/path_classes_$*.log | tail -20; exit 1; }
	@grep -E '^path_class' $(CHECK_OUT)/path_classes_$*.log

path_classes:
	@failed=""; \
	for session in $(PATH_CLASS_SESSIONS); do $(MAKE) --no-print-directory $$session || failed=1; done; \
	python3 $(CHECKS_DIR)/path_classes.py --slow $(CHECK_OUT)/path_classes_slow.tsv \
	  --fast $(CHECK_OUT)/path_classes_fast.tsv --table $(CHECK_OUT)/path_classes.rst || failed=1; \
	test -z "$$failed"

check_outline:
	python3 $(CHECKS_DIR)/outline.py --def $(CHECK_DEF) $(LEF_ARGUMENTS) --utilization-pct $(UTILIZATION_PCT) \
	  --aspect $(ASPECT)

# Netlist for simulation
# The kit ships cell models for RVT alone, so the simulation copy of the netlist names every
# cell by its RVT twin, which has the same function.
CHECK_NETLIST := $(CHECK_OUT)/netlist.v
SIM_NETLIST := $(CHECK_OUT)/netlist_sim.v
CELL_MODELS := $(wildcard $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
MACRO_MODELS := $(wildcard models/*.sv)

# The checks read the database that is there and never rebuild it: the final DEF is a target of
# the flow, and a rebuild from here would run beside any flow already at work in the same folder.
$(CHECK_NETLIST): $(CHECKS_DIR)/write_netlist.tcl FORCE
	@mkdir -p $(CHECK_OUT)
	@test -f $(CHECK_DEF) || { echo "check error: no $(CHECK_DEF)"; exit 2; }
	$(check_env) CHECK_NETLIST=$@ $(STA_RUN) $(CHECKS_DIR)/write_netlist.tcl > $(CHECK_OUT)/netlist.log 2>&1 \
	  || { tail -20 $(CHECK_OUT)/netlist.log; exit 1; }

$(SIM_NETLIST): $(CHECK_NETLIST)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@

# SIMULATED=FILE puts another netlist under the benches, such as a doctored copy.
SIMULATED ?= $(SIM_NETLIST)

$(CHECK_OUT)/%.f: $(SIMULATED) FORCE
	@mkdir -p $(CHECK_OUT)
	@printf '%s\n' $(CELL_MODELS) $(abspath $(MACRO_MODELS)) $(SIMULATED) $(abspath $(wildcard tests/*/$*_tb.sv)) > $@

include tools/xprop.mk

# Scan shift through the sixteen chains
# Every flop must stand in a chain but the reset synchronizers' (the only ones with an
# asynchronous reset), so a plain flop that an ECO adds outside the chains is counted as missing.
CHAIN_FLOPS := ^ *(SDF|DFFH|DFFL)
check_scan_shift: $(CHECK_OUT)/scan_shift.f
	$(call simulate,$(CHECK_OUT)/scan_shift.f,scan_shift_tb,+scan_flops=$$(grep -cE '$(CHAIN_FLOPS)' $(SIMULATED))) \
	  > $(CHECK_OUT)/scan_shift.log 2>&1 || { tail -30 $(CHECK_OUT)/scan_shift.log; exit 1; }
	@grep -E '^(chain|scan_)' $(CHECK_OUT)/scan_shift.log
	@grep -qx 'SCAN PASS' $(CHECK_OUT)/scan_shift.log

# Control outputs after reset from unknown state
check_xprop: $(CHECK_OUT)/xprop.f
	$(call simulate,$(CHECK_OUT)/xprop.f,xprop_tb,) > $(CHECK_OUT)/xprop.log 2>&1 \
	  || { tail -30 $(CHECK_OUT)/xprop.log; exit 1; }
	@grep -E '(pass|FAIL)$$' $(CHECK_OUT)/xprop.log
	@grep -qx 'XPROP PASS' $(CHECK_OUT)/xprop.log

# One bench run on the RTL in the four-state simulator, outside sign-off, such as
# make bench_four_state RUN="+test=errors"; an ECO's patched bench and RTL run with BENCH_TB and
# RTL_SOURCES set to the patched tree's files
BENCH_TB ?= tb/offload_engine_tb.sv
FOUR_STATE_OUT ?= $(BUILD)/four_state
.PHONY: bench_four_state
bench_four_state:
	@mkdir -p $(FOUR_STATE_OUT)
	@printf '%s\n' $(CELL_MODELS) $(abspath $(MACRO_MODELS) $(RTL_SOURCES) $(BENCH_TB)) > $(FOUR_STATE_OUT)/bench.f
	$(call simulate,$(FOUR_STATE_OUT)/bench.f,offload_engine_tb,$(RUN)) > $(FOUR_STATE_OUT)/bench.log 2>&1 \
	  || { tail -30 $(FOUR_STATE_OUT)/bench.log; exit 1; }
	@grep -E '^BENCH FAIL at' $(FOUR_STATE_OUT)/bench.log || true
	@test "$$(grep -E '^BENCH (PASS|FAIL)$$' $(FOUR_STATE_OUT)/bench.log | tail -1)" = "BENCH PASS"

# One bench run on the RTL in the two-state simulator that sign-off uses, for runs that
# sign-off does not list, such as make bench_two_state RUN="+test=frame_flood"
TWO_STATE_OUT ?= $(BUILD)/two_state
TWO_STATE_JOBS ?= 4
.PHONY: bench_two_state
bench_two_state:
	@mkdir -p $(TWO_STATE_OUT)
	verilator --binary --timing -j $(TWO_STATE_JOBS) -Wno-fatal --top-module offload_engine_tb \
	  --Mdir $(TWO_STATE_OUT)/obj -o bench $(MACRO_MODELS) $(RTL_SOURCES) $(BENCH_TB) \
	  $(addprefix -v ,$(filter %_AO_RVT_TT_201020.v %_SEQ_RVT_TT_220101.v,$(CELL_MODELS))) > $(TWO_STATE_OUT)/build.log 2>&1 \
	  || { tail -30 $(TWO_STATE_OUT)/build.log; exit 1; }
	$(TWO_STATE_OUT)/obj/bench $(RUN) +period_ns=0.78125 > $(TWO_STATE_OUT)/bench.log 2>&1 || true
	@grep -E '^BENCH FAIL at|%Error' $(TWO_STATE_OUT)/bench.log || true
	@test "$$(grep -E '^BENCH (PASS|FAIL)$$' $(TWO_STATE_OUT)/bench.log | tail -1)" = "BENCH PASS"
