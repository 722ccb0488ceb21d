# 900 MHZ SPEED GRADE
# Settings of the grade that differ from flow/settings.tcl, with the reason for each. The stage scripts read this file
# after that one when the grade's make names it.

# FLOORPLAN
# The die, the core and every pin are the base's (floorplan.tcl, "OUTLINE OF A SPEED GRADE"). Only the floorplan
# stage is given the base's floorplan.
set outline_def [expr {[info exists ::env(OMU_OUTLINE_DEF)] ? $::env(OMU_OUTLINE_DEF) : ""}]

# SPARE CELLS
# Repair at the grade's period buffers long nets across rows that were empty at global placement: on the first
# routed grade a buffer stood 44.0 um from the nearest cluster, beyond the 35 um reach. Free rows count as logic
# for the reach at this step, which leaves every point of them within 3 um of a counted one. A cluster then also
# found its center in the 1.2 um of rows between the halos of the calibration and colour memories, where its flops
# did not fit and moved 26 um away, so a center moves only to a register or free point with 4 um of room.
set spare_free_step 4.0
set spare_room 4.0
