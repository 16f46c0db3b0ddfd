# Final report and GDS

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl

# The register files ship no layout, so the merge takes them as empty cells like the RAMs.
export GDS_ALLOW_EMPTY = fake.*
