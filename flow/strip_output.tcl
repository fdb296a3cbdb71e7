#!/usr/bin/env tclsh
# usage: strip_output.tcl NETLIST COPY PORT
# Writes a copy of a flat netlist in which the output PORT is an inner
# wire. Whatever drives it stays, so the rest of the netlist is unchanged.

lassign $argv netlist copy port

set channel [open $netlist r]
set text [read $channel]
close $channel

# port list of the module header
set header_start [string first "module " $text]
set list_start [string first "(" $text $header_start]
set header_end [string first ";" $text $header_start]
set list_end [string last ")" $text $header_end]
set ports {}
foreach name [split [string range $text $list_start+1 $list_end-1] ","] {
    lappend ports [string trim $name]
}
set kept [lsearch -all -inline -not -exact $ports $port]
if {[llength $kept] == [llength $ports]} {
    puts stderr "strip_output: no port $port in the module header of $netlist"
    exit 1
}
set header "[string range $text 0 $list_start][join $kept {, }]);"

# declaration
set body [string range $text $header_end+1 end]
set pattern {(\n\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)NAME(\s*;)}
if {![regsub [string map [list NAME $port] $pattern] $body "\\1wire\\2$port\\3" body]} {
    puts stderr "strip_output: no output declaration of $port in $netlist"
    exit 1
}

set channel [open $copy w]
puts -nonewline $channel $header$body
close $channel
