# Checks of the hand-off views, included by the Makefile after scripts/checks.mk

VIEWS_SCRIPTS := scripts/views
VIEW_CLOCKS := core_clk host_clk ring_clk
VIEW_TECH_LEF := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEW_NETLIST := $(VIEWS_DIR)/$(DESIGN).v

# A few ports of each interface for the boundary comparison
VIEW_INPUTS := usb0_rx_valid usb0_rx_data[0] usb1_rx_last usb1_tx_credit_valid host_tx_tvalid host_tx_tdata[0] \
  host_rx_tready ring_in_valid ring_in_data[0]
VIEW_OUTPUTS := usb0_rx_credit usb1_tx_valid usb0_tx_data[0] host_rx_tvalid host_rx_tdata[0] host_tx_tready \
  ring_out_valid ring_out_data[0]

.PHONY: check_clock_tree_paths check_views_sdc views_boundary check_clock_tree_paths_doctored \
  check_views_sdc_doctored

# Every check runs, and any failure fails the whole.
check_views:
	@failed=""; \
	for name in check_clock_tree_paths check_views_sdc views_boundary; do \
	  $(MAKE) --no-print-directory $$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "VIEWS FAIL:$$failed"; exit 1; fi; echo "VIEWS PASS"

# Insertion delay that the Liberty models carry, against the layout's own figures
clock_tree_paths = python3 $(VIEWS_SCRIPTS)/check_clock_tree_paths.py --liberty $(1) --latency $(2) \
  $(addprefix --clock ,$(VIEW_CLOCKS))

check_clock_tree_paths:
	@status=0; \
	for corner in slow fast; do \
	  $(call clock_tree_paths,$(VIEWS_DIR)/$(DESIGN)_$$corner.lib,$(VIEWS_DIR)/$(DESIGN)_$$corner.latency) || status=1; \
	done; \
	exit $$status

# Hand-off constraints against the project's, both modes at both corners
views_sdc = python3 $(VIEWS_SCRIPTS)/check_sdc.py --design $(DESIGN) --netlist $(VIEW_NETLIST) --jobs $(VIEWS_THREADS)
view_corner = --corner $(1) "$(call check_libs,$(call corner_tag,$(1)))" $(VIEWS_DIR)/$(DESIGN)_$(1).spef

check_views_sdc:
	$(views_sdc) $(call view_corner,slow) $(call view_corner,fast) \
	  --mode func constraints/func.sdc $(VIEWS_DIR)/$(DESIGN)_func.sdc \
	  --mode shift constraints/shift.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc --out $(VIEWS_CHECK_DIR)

# Boundary arcs at SS: the views in a parent session against the flat block
views_boundary:
	@mkdir -p $(VIEWS_CHECK_DIR)
	python3 $(VIEWS_SCRIPTS)/parent_netlist.py --liberty $(VIEWS_DIR)/$(DESIGN)_slow.lib --cell $(DESIGN) \
	  --parent $(DESIGN)_parent --out $(VIEWS_CHECK_DIR)/parent.v
	VIEW_TECH_LEF=$(VIEW_TECH_LEF) VIEW_LEF=$(VIEWS_DIR)/$(DESIGN).lef VIEW_LIBERTY=$(VIEWS_DIR)/$(DESIGN)_slow.lib \
	  VIEW_PARENT_NETLIST=$(VIEWS_CHECK_DIR)/parent.v VIEW_PARENT=$(DESIGN)_parent VIEW_DESIGN=$(DESIGN) \
	  VIEW_INPUTS="$(VIEW_INPUTS)" VIEW_OUTPUTS="$(VIEW_OUTPUTS)" \
	  openroad -exit -no_init -threads 1 $(VIEWS_SCRIPTS)/parent_ports.tcl > $(VIEWS_CHECK_DIR)/parent.log 2>&1 \
	  || { tail -20 $(VIEWS_CHECK_DIR)/parent.log; exit 1; }
	VIEW_LIBS="$(call check_libs,SS)" VIEW_NETLIST=$(VIEW_NETLIST) VIEW_DESIGN=$(DESIGN) \
	  VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN)_slow.spef VIEW_SDC=constraints/func.sdc \
	  VIEW_INPUTS="$(VIEW_INPUTS)" VIEW_OUTPUTS="$(VIEW_OUTPUTS)" \
	  sta -exit -no_init -threads 1 $(VIEWS_SCRIPTS)/flat_ports.tcl > $(VIEWS_CHECK_DIR)/flat.log 2>&1 \
	  || { tail -20 $(VIEWS_CHECK_DIR)/flat.log; exit 1; }
	python3 $(VIEWS_SCRIPTS)/compare_ports.py --flat $(VIEWS_CHECK_DIR)/flat.log --views $(VIEWS_CHECK_DIR)/parent.log \
	  $(addprefix --port ,$(VIEW_INPUTS) $(VIEW_OUTPUTS))

# Seen to fail
# Each check must fail on a doctored copy of its input; these targets pass only when it does,
# by a verdict (exit 1) rather than a check error.
DOCTORED_DIR := $(VIEWS_CHECK_DIR)/doctored
expect_failure = status=0; $(1) || status=$$?; echo "exit $$status, 1 expected"; test $$status -eq 1

check_clock_tree_paths_doctored:
	@mkdir -p $(DOCTORED_DIR)
	sed 's/max_clock_tree_path/max_clock_tree_path_dropped/' $(VIEWS_DIR)/$(DESIGN)_slow.lib > $(DOCTORED_DIR)/dropped.lib
	awk '$$1 == "core_clk" { $$4 += 6 } { print }' $(VIEWS_DIR)/$(DESIGN)_slow.latency > $(DOCTORED_DIR)/later.latency
	$(call expect_failure,$(call clock_tree_paths,$(DOCTORED_DIR)/dropped.lib,$(VIEWS_DIR)/$(DESIGN)_slow.latency))
	$(call expect_failure,$(call clock_tree_paths,$(VIEWS_DIR)/$(DESIGN)_slow.lib,$(DOCTORED_DIR)/later.latency))

check_views_sdc_doctored:
	@mkdir -p $(DOCTORED_DIR)
	sed 's/-period 781.2500/-period 800.0000/' $(VIEWS_DIR)/$(DESIGN)_func.sdc > $(DOCTORED_DIR)/func.sdc
	echo "source /opt/signoff/sdc.tcl" >> $(DOCTORED_DIR)/func.sdc
	$(call expect_failure,$(views_sdc) $(call view_corner,slow) --mode func constraints/func.sdc \
	  $(DOCTORED_DIR)/func.sdc --out $(DOCTORED_DIR))
