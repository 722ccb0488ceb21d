# FIXED BASE
# Settings of the fixed base that differ from flow/settings.tcl, with the reason for each. The stage scripts read this
# file after that one when the fixed base's make names it.

# FLOORPLAN
# The die, the core and every pin are the base's (floorplan.tcl, "OUTLINE OF A SPEED GRADE"), so that the fixed base
# takes the base's place in the SoC. Only the floorplan stage is given the base's floorplan.
set outline_def [expr {[info exists ::env(OMU_OUTLINE_DEF)] ? $::env(OMU_OUTLINE_DEF) : ""}]

# SPARE CELLS
# With the base's rules the first fixed layout stopped at the spare cell stage: logic at the edge of a memory in the
# south-east stood 33.3 um from the nearest cluster, and each cluster added for it moved its center to the nearest
# register, 28 um away, until the stage gave up after 40. Free rows count as logic for the reach, and a center moves
# only to a register or free point with 4 um of room, as in the speed grades.
set spare_free_step 4.0
set spare_room 4.0
