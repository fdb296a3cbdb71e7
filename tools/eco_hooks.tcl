# laypnr's options for the ECO stage alone, which the routed database's
# stages do not read

# pads only the ends under the margin, not those that meet it narrowly
proc tool_eco_hold_options {} {
  return {-hold_missed_only}
}
