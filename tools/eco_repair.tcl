# Setup, hold and limit repair on the routed design, with the changed nets routed again.
# Every net is priced exactly: selective pricing left a hold buffer's 14 fF wire to a receive
# bank pin, and three long nets, under-priced, which sign-off then read 36 ps and 25 ps of slew
# over.
repair_routed_timing -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
