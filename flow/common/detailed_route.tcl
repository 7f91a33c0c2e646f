# ============================================================================
# detailed_route.tcl
# Detailed route on the global route's guides
# ============================================================================

set input_db 6_groute.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
set_propagated_clock [all_clocks]

set reports $::env(RESULTS)/reports
file mkdir $reports

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/6_route_drc.rpt -verbose 1

write_db $::env(RESULTS)/6_route.odb
