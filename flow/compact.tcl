# COMPACT DERIVATIVE
# Settings of the derivative that differ from flow/settings.tcl, with the reason for each (specification "Compact
# derivative"). The stage scripts read this file after that one when the derivative's make names it.

# FLOORPLAN
# The core holds the derivative's synthesized cells, taps and macros at 70% (the base's 53% left wide empty regions).
set core_utilization 0.70

# The channels left between the macro columns are shared between the result channel (west of the memory wall) and
# the feature channel (east of it); the corridor under the wall must stay open for the point path.
set channel_min 8.0
set channel_share 0.5
set corridor_min 30.0

# The floorplan and scan check fails when the utilization at the floorplan lies more than this many points below
# the target.
set utilization_below 0.5

# ROUTING
# On the first routed derivative the port path from scan_in[7] to the first flop of the pclk chain lost 12.9 ps
# of hold between this repair and the sign-off (+3.3 ps at FF): the pin lies 106 um from the flop across the
# corridor, and the detailed wires came out faster than the global route's estimate. Hold keeps 25 ps in hand.
set route_hold_margin 25

# SPARE CELLS
# Global placement leaves some cells over the memories, and a center that must move went to the nearest register
# even where that register stood over a memory. On the second derivative two clusters for reach moved so to
# registers over the second colour bank, and legalization put their cells 17 to 25 um from the centers (limit 15).
# A center now moves only to a register outside every memory and its halo. The grade's 4 um of room does not serve
# here: no point of the long pin channels of the memory wall has it, so their north ends found no cluster in reach.
set spare_room 0.0
