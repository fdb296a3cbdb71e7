#!/usr/bin/env tclsh
# usage: cells_by_unit.tcl NETLIST LEF...
# Counts the cells of a flat netlist by unit, taken from the first level of
# each instance name (a generate block and the instance in it for the
# lanes). Cell area comes from the LEF sizes, in square um.

set netlist [lindex $argv 0]
set lefs [lrange $argv 1 end]

# cell sizes
set size [dict create]
foreach lef $lefs {
    set channel [open $lef r]
    set macro ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            dict set size $macro [expr {$width * $height}]
            set macro ""
        }
    }
    close $channel
}

# instances
set units [dict create]
set channel [open $netlist r]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name]} {
        continue
    }
    if {$cell eq "module" || ![dict exists $size $cell]} {
        continue
    }
    set path [split [string trimleft $name \\] .]
    if {[llength $path] == 1} {
        set unit top
    } elseif {[string match g_* [lindex $path 0]]} {
        set unit [join [lrange $path 0 1] .]
    } else {
        set unit [lindex $path 0]
    }
    if {![dict exists $units $unit]} {
        dict set units $unit [dict create cells 0 flops 0 gates 0 macros 0 area 0]
    }
    dict set units $unit cells [expr {[dict get $units $unit cells] + 1}]
    dict set units $unit area [expr {[dict get $units $unit area] + [dict get $size $cell]}]
    if {[regexp {^(DFF|SDF)} $cell]} {
        dict set units $unit flops [expr {[dict get $units $unit flops] + 1}]
    } elseif {[string match ICG* $cell]} {
        dict set units $unit gates [expr {[dict get $units $unit gates] + 1}]
    } elseif {![string match *ASAP7* $cell]} {
        dict set units $unit macros [expr {[dict get $units $unit macros] + 1}]
    }
}
close $channel

# table
set total [dict create cells 0 flops 0 gates 0 macros 0 area 0]
puts [format "%-24s %8s %8s %6s %6s %10s" unit cells flops gates macros area_um2]
foreach unit [lsort -dictionary [dict keys $units]] {
    set counts [dict get $units $unit]
    puts [format "%-24s %8d %8d %6d %6d %10.1f" $unit \
        [dict get $counts cells] [dict get $counts flops] [dict get $counts gates] \
        [dict get $counts macros] [dict get $counts area]]
    foreach field {cells flops gates macros area} {
        dict set total $field [expr {[dict get $total $field] + [dict get $counts $field]}]
    }
}
puts [format "%-24s %8d %8d %6d %6d %10.1f" total \
    [dict get $total cells] [dict get $total flops] [dict get $total gates] \
    [dict get $total macros] [dict get $total area]]
