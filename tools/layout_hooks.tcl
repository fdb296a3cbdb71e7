# laypnr's own commands and options, which the layout scripts reach through
# the procedures below; flow/tool_defaults.tcl gives their plain OpenROAD
# forms

# its repair also buffers against crosstalk, which no limit asks for, and
# it keeps the port buffers that the clock tree stage places
proc tool_stage_settings {} {
  set_signoff_parts -noise_cures 0
  set_opt_config -keep_port_buffers 1
}

proc tool_placement_options {seed} {
  if {$seed eq ""} {
    return {}
  }
  return [list -random_seed $seed]
}

proc tool_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

proc tool_cts_options {} {
  global clock_tree_skew clock_sink_slew
  return [list -max_skew $clock_tree_skew -max_slew $clock_sink_slew -no_inverters -no_gate_clones]
}

proc tool_route_options {} {
  global route_time_limit
  return [list -droute_time_limit $route_time_limit]
}

proc tool_check_wiring {} {
  check_wiring
}

proc tool_check_drc {report} {
  detailed_route -check_only -output_drc $report
}

proc tool_tns {corner delay} {
  return [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $delay]
}

proc tool_abstract_options {} {
  global abstract_edge_detail
  return [list -edge_detail $abstract_edge_detail]
}
