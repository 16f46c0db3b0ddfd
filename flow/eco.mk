# ECO on the routed design

# 1 repairs setup, hold and limits on extracted parasitics, routing the changes; 0 only reports.
export ECO_REPAIR = 1

# Scan registers whose data input has less setup slack than this (ps, the router's reading) go to
# their SLVT twins after the routed repair, unless hold then fails (flow/eco.tcl); empty for none
export ECO_REGISTER_VT_SLACK = 10

# Extra input budget (ps) that the routed repair works to, since its timer reads the port
# paths better than sign-off does (flow/eco.tcl)
export ECO_PORT_MARGIN = 55

# Clock buffers on the way to registers later than this (ps at SS, the router's reading) are
# sized up on the routed design, in rounds (flow/eco.tcl); empty for none
export CLOCK_ECO_LATEST = 378
export CLOCK_ECO_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_ECO_ROUNDS = 4
