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
# Hold keeps the base's 15 ps in hand at the routing stage's repair. On the third derivative the paths from the
# clk_core inputs lost 15 ps of hold on average (27 at most) between that repair and the sign-off at FF, and the
# paths between registers that the repair held near its margin lost 13 ps at most. The port budgets had been read
# before any wire was estimated, and on the estimated wires their reference register arrived 16 ps after the mean
# of clk_core, where the sign-off takes one at the mean. Read again on the estimated wires, the budgets left those
# paths 1 ps off the sign-off on average. The finish reads them again on its extraction too, for its reports.
set port_budgets_on_wires 1

# scan_in[7] stands on the south edge 75.7 um or more from every flop of the pclk chain, so no order of the chain
# shortens its wire by more than 4 um. That wire runs along the die edge, where the extraction finds 40% less
# capacitance than the estimate, and the path lost 17 ps at FF even with the budgets read again (scan_in[5]
# 11 ps). The scan input paths alone keep 25 ps in hand.
set route_scan_hold_margin 25

# CLOCK TREE
# The sign-off holds every register on a port path within 62.5 ps of the mean clock arrival. On the layout of
# the mended RTL the memory latency step fed the eight state bank clock buffers of the lanes from one west trunk
# net of 216 um, and the pixel input registers came out up to 63.4 ps after the mean at SS (u_pixel_in.beat_sop),
# as in the dense derivative's and the 1 GHz grade's first trees. The memory clock buffers stay on the leaves of
# the registers that talk to them, as in the 1 GHz grade.
set memory_latency_passes 0

# SPARE CELLS
# Global placement leaves some cells over the memories, and a center that must move went to the nearest register
# even where that register stood over a memory. On the second derivative two clusters for reach moved so to
# registers over the second colour bank, and legalization put their cells 17 to 25 um from the centers (limit 15).
# A center now moves only to a register outside every memory and its halo. The grade's 4 um of room does not serve
# here: no point of the long pin channels of the memory wall has it, so their north ends found no cluster in reach.
set spare_room 0.0
