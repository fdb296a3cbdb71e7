# outline
# frozen with the RTL: 4086 sites by 545 rows give a core of 220.644 by
# 147.150 um, at 50.00% for the four-lane netlist with scan flops
set core_utilization 0.50
set aspect_ratio 1.5
set core_margin 2.16
set frozen_sites 4086
set frozen_rows 545

# rows
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# macro row
set macro_master fakeram_256x128
set macro_row {{P0 P1} {A0 A1} {P2 P3}}
set channel_width 12.0
set macro_halo 1.0
set mouth_depth 10.0
set corner_depth 8.0

# routing
set signal_layers M2-M7
set pin_layer M4

# power grid
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.16
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 4.32
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 10.8
set m6_corridor 24.0
set strap_share_limit 0.25

# placement
# PLACE_SEED draws another placement, and without it the placer's own draw stands
set place_density 0.62
set place_padding {}
set place_seed [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : ""}]

# scan
set chain_length_limit 480

# timing views
# external loads (fF) at which the output tables are written from flat
# timing; the delay of the long scan output nets is concave in the load, so
# points 5 fF apart read 0.72 ps low at 5 fF, and these are 3 fF apart up to
# 24 fF, with the chip's load of 10 fF among them
set views_output_loads {0 3 6 9 10 12 15 18 21 24 30 40}

# a derivative's own settings, named by LAYOUT_SETTINGS, overlay these
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
