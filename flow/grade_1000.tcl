# 1 GHZ SPEED GRADE
# Settings of the 1 GHz grade (specification "Speed grade at 1 GHz"): the fixed block at a clk_core period of
# 1.0 ns on the base's die and pins. It takes the 900 MHz grade's settings and changes only what follows, each with
# its reason. The stage scripts read this file after flow/settings.tcl when the grade's make names it.
source [file join [file dirname [info script]] grade_900.tcl]

# CLOCK TREE
# The sign-off holds every register on a port path within 50 ps of the mean clock arrival at 1 ns. On the trial
# layout the builder clocked the pixel input registers beside the clk_core pin 36.9 ps after the mean, through a
# branch that runs north and back, and their input paths carried hold buffers that cost the worst setup path.
# Their leaf is fed from higher up the tree until they are within 15 ps of the mean.
set port_leaf_window 15.0
