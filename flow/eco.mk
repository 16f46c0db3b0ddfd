# ECO on the routed design

# 1 repairs setup, hold and limits on extracted parasitics, routing the changes; 0 only reports.
export ECO_REPAIR = 1

# Extra input budget (ps) that the routed repair works to, since its timer reads the port
# paths better than sign-off does (flow/eco.tcl)
export ECO_PORT_MARGIN = 55
