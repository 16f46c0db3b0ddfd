# Evening out of the built trees before timing repair, by the router's own command
repair_clock_tree -max_skew $::env(CLOCK_REPAIR_SKEW)
