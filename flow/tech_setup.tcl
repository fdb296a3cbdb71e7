#!/usr/bin/env tclsh
# usage: tech_setup.tcl PLATFORM_DIR OUTPUT_DIR

lassign $argv platform output
file mkdir $output

# V9 and Pad sit on M9 and can no longer be reached once M9 is gone, so
# they go as well. Keeping them would put V9 straight above M7 in the
# layer order and make Pad look like a routing layer over M7.
set removed_layers {V7 M8 V8 M9 V9 Pad}
set top_metal 7

proc read_lines {path} {
    set channel [open $path r]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel
    return $lines
}

proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines "\n"]
    close $channel
}

proc names_removed_layer {block} {
    foreach line $block {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $::removed_layers} {
            return 1
        }
    }
    return 0
}

# technology lef
# layers above M7 go, and so does every via or via rule that names one
set kept {}
set block {}
set block_end ""
set block_name ""
foreach line [read_lines $platform/lef/asap7_tech_1x_201209.lef] {
    if {$block_end ne ""} {
        lappend block $line
        if {[regexp "^\\s*END\\s+$block_end\\s*\$" $line]} {
            set drop [expr {$block_name in $removed_layers || [names_removed_layer $block]}]
            if {!$drop} {
                lappend kept {*}$block
            }
            set block {}
            set block_end ""
        }
    } elseif {[regexp {^\s*(PROPERTYDEFINITIONS|UNITS)\s*$} $line -> keyword]} {
        set block [list $line]
        set block_end $keyword
        set block_name ""
    } elseif {[regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)} $line -> keyword name]} {
        set block [list $line]
        set block_end $name
        set block_name [expr {$keyword eq "LAYER" ? $name : ""}]
    } else {
        lappend kept $line
    }
}
write_lines $output/asap7_tech_m7.lef $kept

# routing tracks
set kept {}
foreach line [read_lines $platform/openRoad/make_tracks.tcl] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed_layers} {
        continue
    }
    lappend kept $line
}
write_lines $output/make_tracks.tcl $kept

# wire and via resistance
set kept {}
foreach line [read_lines $platform/setRC.tcl] {
    if {[regexp {^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)} $line -> layer] && $layer in $removed_layers} {
        continue
    }
    lappend kept $line
}
write_lines $output/setRC.tcl $kept

# extraction rules
# Sections are numbered by routing layer, M1 to M9 and Pad as 1 to 10.
# Every section of a layer above M7, and every table that counts one
# above M7 as a neighbour, is dropped. M7 then has nothing above it and
# is written as the rule generator writes the top layer: empty UNDER and
# DIAGUNDER width tables and no OVERUNDER section.
set kept {}
set skip 0
set top_header ""
foreach line [read_lines $platform/rcx_patterns.rules] {
    if {[regexp {^LayerCount\s+\d+} $line]} {
        lappend kept "LayerCount $top_metal"
        continue
    }
    if {[regexp {^Metal\s+(\d+)\s+(.*?)\s*$} $line -> metal rest]} {
        set above [regexp -all -inline {\d+} $rest]
        set highest [expr {[llength $above] ? [tcl::mathfunc::max {*}$above] : 0}]
        set skip [expr {$metal > $top_metal || $highest > $top_metal}]
        set top_header ""
        if {$metal == $top_metal && $rest eq "OVERUNDER"} {
            set skip 1
        }
        if {$metal == $top_metal && $rest in {UNDER DIAGUNDER}} {
            set top_header $rest
        }
        if {!$skip} {
            lappend kept $line
        }
        continue
    }
    if {[regexp {^END DensityModel} $line]} {
        set skip 0
    }
    if {$skip} {
        continue
    }
    if {$top_header ne "" && [regexp {^WIDTH Table} $line]} {
        lappend kept "WIDTH Table 0 entries: "
        continue
    }
    lappend kept $line
}
write_lines $output/rcx_patterns.rules $kept

# klayout technology
# the layer map stays as it is; only the lef that the DEF reader takes changes
write_lines $output/asap7.lyp [read_lines $platform/KLayout/asap7.lyp]
set lyt [join [read_lines $platform/KLayout/asap7.lyt] "\n"]
set lef [file normalize $output/asap7_tech_m7.lef]
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>[file normalize $output]</base-path>" lyt
regsub {<lef-files>[^<]*</lef-files>} $lyt "<lef-files>$lef</lef-files>" lyt
write_lines $output/asap7.lyt [split $lyt "\n"]
