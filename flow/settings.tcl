# FLOORPLAN
set core_utilization 0.53      ;# cells, taps and macros over the core
set core_aspect 1.2            ;# width over height
set core_margin 2.16           ;# die edge to core edge
set macro_halo 2.16            ;# rows kept off every macro edge
set pin_channel 12.96          ;# between the pin edges of a facing pair
set corridor_height 65.0       ;# under the calibration and colour memories
set tap_distance 25

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_avoidance 4.0

# ROUTING
# Signal wires start on M2, and M1 serves only for pin access. The cells' contacts under their M1 pins are not in
# the library's abstract, so the router cannot see them: an M1 wire drawn across a pin over a contact covers both
# edges of the pin there, and the contact is then no longer as wide as its M1 (the deck's rule V0.M1.AUX.3). The
# base's last full run had one such wire (runs/drc_v0_m1.rst).
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.62

# SCAN
set core_chains 7
set apb_chains 1
