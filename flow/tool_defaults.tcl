# plain forms of the steps that a layout tool may do better; a hook file
# named by LAYOUT_HOOKS replaces them

proc tool_stage_settings {} {
}

proc tool_extraction_rules {rules} {
}

# OpenROAD's placer has no seed, so only its one placement can be asked for
proc tool_placement_options {seed} {
  if {$seed ne ""} {
    error "the placer takes no seed, so PLACE_SEED $seed cannot be drawn"
  }
  return {}
}

proc tool_cts_options {} {
  return {}
}

proc tool_route_options {} {
  return {}
}

proc tool_eco_hold_options {} {
  return {}
}

proc tool_check_wiring {} {
}

proc tool_check_drc {report} {
  drt::check_drc -output_file $report
}

proc tool_tns {corner delay} {
  return [total_negative_slack -$delay]
}

proc tool_abstract_options {} {
  return {}
}

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
