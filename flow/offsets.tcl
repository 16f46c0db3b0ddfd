# Clock offset groups, one clock_offset call each (name, -clock, -instances patterns, -offset in
# ps against the median of the unscheduled flops, -reason). The clock tree check reads this file
# and fails on any sink further than the skew limit from that median that no group lists. The
# tree takes the offsets from CLOCK_EARLY_PINS in flow/cts.mk, as levels above the nearest leaf.

# None yet: every macro clock pin hangs on a buffer of its own beside the nearest ungated leaf,
# and is clocked with its registers. A trial that fed the staging banks one level up the tree
# clocked them 13 ps later than the median, not earlier.
