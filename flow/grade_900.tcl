# 900 MHZ SPEED GRADE
# Settings of the grade that differ from flow/settings.tcl, with the reason for each. The stage scripts read this file
# after that one when the grade's make names it.

# FLOORPLAN
# The die, the core and every pin are the base's (floorplan.tcl, "OUTLINE OF A SPEED GRADE"). Only the floorplan
# stage is given the base's floorplan.
set outline_def [expr {[info exists ::env(OMU_OUTLINE_DEF)] ? $::env(OMU_OUTLINE_DEF) : ""}]
