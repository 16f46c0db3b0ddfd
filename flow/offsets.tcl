# Clock offset groups, one clock_offset call each (name, -clock, -instances patterns, -offset in
# ps against the median of the unscheduled flops, -reason). The clock tree check reads this file
# and fails on any sink further than the skew limit from that median that no group lists.

# None yet: every macro clock pin hangs on a buffer of its own beside the nearest ungated leaf,
# and is clocked with its registers.
