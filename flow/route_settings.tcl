# clock tree
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_memory_buffer BUFx12_ASAP7_75t_L
set clock_memory_tap_level 0
set clock_trunk_layers M6:M7
set clock_route_layers $clock_trunk_layers
set clock_tree_skew 40
set clock_sink_slew 60

# repair
# slew and load are held 10% under their limits, because sign-off extraction
# read a net 4% slower than the layout tool's
set setup_margin 10
set hold_margin 15
set slew_margin 10
set port_buffer BUFx4_ASAP7_75t_R

# clock report limits
set clock_insertion_limit 350
set clock_skew_limit 80

# routing
set global_route_adjustment 0.25
set fill_cells {}
foreach flavor {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$flavor
  }
}
set route_time_limit 3600

# a derivative's own settings, named by ROUTE_SETTINGS, overlay these
if {[info exists ::env(ROUTE_SETTINGS)] && $::env(ROUTE_SETTINGS) ne ""} {
  source $::env(ROUTE_SETTINGS)
}
