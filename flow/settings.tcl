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

# SPARE CELLS
# One cluster a bin of logic, and more over the units that the requirements name as risks. A risk group lists its
# register patterns and how many clusters it gets; its registers are split at the median along their longer extent.
set spare_bin 42.0
set spare_bin_cells 150
set spare_reach 35.0            ;# farthest logic from a cluster on the final layout
set spare_place_reach 33.0      ;# the same at insertion, leaving room for the moves of legalization
set spare_flavour L
set spare_mix {inv0 INVx2 inv1 INVx2 buf0 BUFx2 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 oai22 OAI22x1 ao22 AO22x1 xor XOR2x1 dff0 DFFHQNx1 dff1 DFFHQNx1 sdff SDFHx1 tie0 TIELOx1 tie1 TIELOx1}
set spare_risks {
    label    2 {u_label.*}
    feature  2 {u_feature.stage* u_feature.write_entry* u_feature.record_entry*}
    lane0    1 {g_lane?0?.u_peak_lane.*}
    lane1    1 {g_lane?1?.u_peak_lane.*}
    lane2    1 {g_lane?2?.u_peak_lane.*}
    lane3    1 {g_lane?3?.u_peak_lane.*}
    apb      2 {u_apb.*}
}
