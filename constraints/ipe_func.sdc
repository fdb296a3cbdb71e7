# clocks
create_clock -name clk -period 1241.2 [get_ports clk]
create_clock -name oe_clk -period 1551.5 [get_ports oe_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the memory macros have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# scan is off in functional operation
# every flop takes its functional input and each clock gate its enable
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# Every input is driven by a mid-size buffer of the neighbouring block, and
# every output drives one input there through up to 50 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]
set order_entry [at_mean_arrival oe_clk]

# book builder
set_input_delay {*}$core -max 500 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core -max 500 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# order entry
set_output_delay {*}$order_entry -max 700 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$order_entry -min 0 [get_ports {out_valid out_data[*]}]
set_input_delay {*}$order_entry -max 700 [get_ports out_ready]
set_input_delay {*}$order_entry -min 0 [get_ports out_ready]

# scan ports
# The last chain holds the order-entry registers and every other chain the
# core registers. Idle in this mode, every scan input gets the input budget
# of the book builder's link and every scan output the output budget of
# order entry's link, each on the clock of its chain.
set chains [llength [get_ports {scan_in[*]}]]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
    lappend core_scan_in scan_in[$chain]
    lappend core_scan_out scan_out[$chain]
}
set order_entry_scan_in scan_in[[expr {$chains - 1}]]
set order_entry_scan_out scan_out[[expr {$chains - 1}]]

set_input_delay {*}$core -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 700 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$order_entry -max 500 [get_ports $order_entry_scan_in]
set_input_delay {*}$order_entry -min 0 [get_ports $order_entry_scan_in]
set_output_delay {*}$order_entry -max 700 [get_ports $order_entry_scan_out]
set_output_delay {*}$order_entry -min 0 [get_ports $order_entry_scan_out]

# asynchronous resets
# Each reset asserts asynchronously into the synchronizers of both domains.
# The input delay only gives the port a clock. The bound of one period of
# that clock replaces it on every path, so that the assertion reaches every
# register of the domain before the next edge.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$order_entry 0 [get_ports oe_rst_n]

# rst_n reaches every core register within one core period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1241.2
# rst_n is released through synchronizers, so removal is not checked
set_false_path -hold -from [get_ports rst_n]
# oe_rst_n reaches every order-entry register within one order-entry period
set_max_delay -ignore_clock_latency -from [get_ports oe_rst_n] 1551.5
# oe_rst_n is released through synchronizers, so removal is not checked
set_false_path -hold -from [get_ports oe_rst_n]

# clock crossings
# The FIFO is the only crossing. Its Gray pointers and the acknowledgement
# toggle enter two-stage synchronizers, and its storage words are read
# under a synchronized pointer. The bound of the shorter period keeps the
# bits of one pointer within one write step of each other.

# write pointer and storage words, clk to oe_clk
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks oe_clk] 1241.2
# no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks oe_clk]
# read pointer and acknowledgement toggle, oe_clk to clk
set_max_delay -ignore_clock_latency -from [get_clocks oe_clk] -to [get_clocks clk] 1241.2
# no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks oe_clk] -to [get_clocks clk]
