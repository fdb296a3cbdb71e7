# scan flops
# every plain flop becomes its scan twin with the same drive; clock gates and the
# asynchronously cleared flops of the reset synchronizers stay as they are
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set gates 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Qx} $master_name]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
  if {![regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    if {[string match ICG* $master_name]} {
      incr gates
    } elseif {[regexp {^(ASYNC_|DFF|DHL|DLL|SDF)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
global_connect
puts "scan swap: $swapped flops replaced, $gates clock gates and [llength $kept] other sequential cells kept"
foreach entry $kept {
  puts "  kept $entry"
}
