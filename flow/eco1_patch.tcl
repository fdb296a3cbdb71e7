read_db $::env(ECO1_RELEASED_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set output $::env(ECO1_LAYOUT_DIR)

# a gate that may go once it drives nothing; flops, clock gates, macros, taps,
# fill and the clock tree always stay
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$master isSequential]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

proc pin_map {block} {
  set pins [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict lappend pins [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL"} {
      dict lappend pins [[$bterm getNet] getName] [$bterm getName]
    }
  }
  return $pins
}

proc write_list {path title lines} {
  set handle [open $path w]
  puts $handle "# [llength $lines] $title"
  foreach line $lines {
    puts $handle $line
  }
  close $handle
  puts "[file tail $path]: [llength $lines] $title"
}

# released state
set released [dict create]
set idle [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [[$inst getMaster] getName]
  if {[removable $inst]} {
    dict set idle [$inst getName] 1
  }
}
set pins_before [pin_map $block]
puts "released: [dict size $released] instances, [dict size $idle] gates already without loads"

source $::env(ECO1_EDIT_SCRIPT)

# sweep
# Gates without loads that the release had are left alone, so that only what
# the patch cut off goes.
set queue {}
foreach inst [$block getInsts] {
  if {![dict exists $idle [$inst getName]] && [removable $inst]} {
    lappend queue [$inst getName]
  }
}
set removed {}
while {[llength $queue] > 0} {
  set name [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![removable $inst]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  lappend removed "$name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend queue [[$iterm getInst] getName]
      }
    }
  }
}
global_connect

# every pin of a new cell connected, and no new cell placed
set added {}
set flops {}
set gates {}
set open {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  lappend added "$name $master"
  if {[string match SDF* $master]} {
    lappend flops $name
  } elseif {[string match ICG* $master]} {
    lappend gates $name
  }
  if {[$inst isPlaced]} {
    error "new cell $name is placed"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend open "$name/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open] > 0} {
  error "[llength $open] pins of new cells are open, such as [lindex $open 0]"
}

# nets whose pins changed, whose wires the router must redo
set changed {}
dict for {net pins} [pin_map $block] {
  if {[dict exists $pins_before $net] && [lsort [dict get $pins_before $net]] ne [lsort $pins]} {
    lappend changed $net
  }
}

write_list $output/new_instances.txt "new instances (name, master)" $added
write_list $output/removed_instances.txt "removed instances (name, master)" $removed
write_list $output/new_flops.txt "new flops" $flops
write_list $output/new_clock_gates.txt "new clock gates" $gates
write_list $output/changed_nets.txt "released nets whose pins changed" $changed
set handle [open $::env(ECO1_ENDPOINTS)]
set endpoints [lrange [split [string trim [read $handle]] "\n"] 1 end]
close $handle
write_list $output/endpoints.txt "endpoints re-connected (endpoint, released net, new net)" $endpoints

write_db $output/ipe_patched.odb
write_verilog $output/ipe_patched.v
