# 1 GHZ SPEED GRADE
# Settings of the 1 GHz grade (specification "Speed grade at 1 GHz"): the fixed block at a clk_core period of
# 1.0 ns on the base's die and pins. It takes the 900 MHz grade's settings and changes only what follows, each with
# its reason. The stage scripts read this file after flow/settings.tcl when the grade's make names it.
source [file join [file dirname [info script]] grade_900.tcl]

# CLOCK TREE
# The sign-off holds every register on a port path within 50 ps of the mean clock arrival at 1 ns. The tree builder
# balances the registers to within about 18 ps at the tree stage; the memory latency step then hung the memory clock
# buffers of the trial layout on trunk nets, because the placement estimate read their single-sink wires as late.
# Seven of them loaded the north-west trunk, under which the pixel input registers beside the clk_core pin came out
# 36.9 ps after the mean. The memory clock buffers stay on the leaves of the registers that talk to them.
set memory_latency_passes 0
