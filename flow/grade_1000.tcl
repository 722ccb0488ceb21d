# 1 GHZ SPEED GRADE
# Settings of the 1 GHz grade (specification "Speed grade at 1 GHz"): the fixed block at a clk_core period of
# 1.0 ns on the base's die and pins. It takes the 900 MHz grade's settings and changes only what follows, each with
# its reason. The stage scripts read this file after flow/settings.tcl when the grade's make names it.
source [file join [file dirname [info script]] grade_900.tcl]
