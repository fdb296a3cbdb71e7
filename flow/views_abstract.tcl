source [file join [file dirname [info script]] tool_defaults.tcl]

read_db $::env(VIEWS_FINAL).odb

# Shapes may be kept in detail only this near the edges, where the signal
# pins are, and closed over the rest. The top layer's obstructions are
# drawn again from the GDS afterwards.
set abstract_edge_detail 5.0
write_abstract_lef {*}[tool_abstract_options] $::env(VIEWS_ABSTRACT)
