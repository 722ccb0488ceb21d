# DENSE DERIVATIVE
# Settings of the dense derivative (specification "Dense derivative"): the fixed block at open-object capacity 192
# and 800 MHz, as a drop-in for the compact derivative. It takes the compact derivative's settings and changes only
# what follows, each with its reason. The stage scripts read this file after flow/settings.tcl when the dense
# derivative's make names it.
source [file join [file dirname [info script]] compact.tcl]

# FLOORPLAN
# The die, the core and every pin are the compact derivative's (floorplan_compact.tcl, "OUTLINE OF A DROP-IN
# DERIVATIVE"); the macro places follow from that core as in the compact derivative. Only the floorplan stage is
# given the compact derivative's floorplan.
set outline_def [expr {[info exists ::env(OMU_OUTLINE_DEF)] ? $::env(OMU_OUTLINE_DEF) : ""}]

# The utilization at the floorplan is a figure of the dense netlist in the compact core (73.12% on the first
# floorplan), not a target. The floorplan check holds it within a quarter point either way, about 0.5% of the
# standard-cell area, so that a netlist that grows or shrinks by more is seen.
set core_utilization 0.7312
set utilization_below 0.25
set utilization_above 0.25
