# 900 MHZ SPEED GRADE
# Settings of the grade that differ from flow/settings.tcl, with the reason for each. The stage scripts read this file
# after that one when the grade's make names it.

# The die, the core and every pin are the base's (floorplan.tcl, "OUTLINE OF A SPEED GRADE").
set outline_def $::env(OMU_OUTLINE_DEF)
