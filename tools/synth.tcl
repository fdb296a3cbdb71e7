# gatesyn tools/synth.tcl, with RTL_FILES, RTL_INCLUDE, LANES, THREADS, SDC_FUNC, TECH_DIR
# and SYNTH_DIR in the environment

set platform $env(FLOW_HOME)/platforms/asap7
set output $env(SYNTH_DIR)
set_thread_count $env(THREADS)

# libraries
# slow corner, RVT first so that it sets the units; the macro comes last
# because its view is in ns and pF
foreach vt {RVT LVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_lef $env(TECH_DIR)/asap7_tech_m7.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
source $env(TECH_DIR)/setRC.tcl

# cells
# Fractional-drive cells crowd the M1 pins. Every flop must have a scan
# twin that the flow swaps in after the floorplan (DFFHQNx1 to x3 and
# DFFLQNx1 to x3), so DFFHQx4, DFFLQx4 and the scan flops themselves are
# barred. DFFASRHQNx1 stays for the asynchronous clear of the reset
# synchronizers, the only flops outside the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}
set_tie_cells -per_port

# registers
# every register of the RTL keeps its own flop under its own name and
# polarity, so that the sign-off register checks and the equivalence
# check can pair them
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n oe_rst_n}
set_design_rules -same_polarity
set_clock_gating -off

# design
# units stay as modules for the cell count and for the floorplan's
# regions, with logic optimized across their borders
set_keep_hierarchy -all -across
read_rtl -top ipe -include $env(RTL_INCLUDE) -parameter LANES=$env(LANES) {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

# the clock gate cells; an always-enabled one would otherwise be removed
set_dont_touch [get_cells -hierarchical u_cell]

synthesize -stages $output/stages

# reports
report_results > $output/results.txt
report_cell_usage -flat > $output/cells.txt
report_cell_usage > $output/cells_by_module.txt
report_estimate -path_count 4 > $output/estimate.txt
report_checks -path_count 20 > $output/paths.txt
report_check_types > $output/design_rules.txt

write_netlist -flat -paths $output/ipe.v
