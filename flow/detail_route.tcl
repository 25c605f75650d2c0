source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/timing_report.tcl
source $::env(FLOW_DIR)/checks.tcl

read_db $::env(GROUTE_DB)
set ::clock_tree_built 1
read_modes
source $::env(FLOW_DIR)/parasitics.tcl

# FILLERS
# Filler and decap cells go in ahead of the router, which then keeps its wires clear of their metal.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DETAILED ROUTE
# ASAP7 has no antenna rules, so the router's antenna pass finds nothing to do.
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

check_supplies

write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def
