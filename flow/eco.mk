# ECO on the routed design

# 1 repairs setup, hold and limits on extracted parasitics, routing the changes; 0 only reports.
export ECO_REPAIR = 1
