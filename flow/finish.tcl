source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/scan_enable.tcl

read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_modes
source $::env(FLOW_DIR)/parasitics.tcl

# CHECKS
check_placement -verbose
check_macros
check_supplies
report_scan_enable

# DATABASE FOR SIGN-OFF
# The DEF, the GDS and the SPEF are all written from this database.
write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(OUT_DIR)/$::env(DESIGN).v
