# Setup, hold and limit repair of the functional patch on the routed design, routed by the
# router's own command. flow/functional_eco/patch_timing.tcl holds every cell and net outside
# the patch with dont_touch first, so only the patch's cells are sized and only its nets buffered.
repair_routed_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_layers \
  -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
