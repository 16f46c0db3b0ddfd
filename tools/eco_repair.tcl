# Setup, hold and limit repair on the routed design, with the changed nets routed again
repair_routed_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]
