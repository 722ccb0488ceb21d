source [file dirname [info script]]/setup.tcl
read_db $build/scan_swap.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

check_supplies
check_macros

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/place.odb
write_def $build/place.def
