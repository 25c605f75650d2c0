source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/enable_paths.tcl
source $::env(FLOW_DIR)/timing_report.tcl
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
# The DEF and the GDS are both written from this database, before extraction.
write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(OUT_DIR)/$::env(DESIGN).v

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_scene_slacks FINAL
report_checks -path_delay max -group_path_count 10 -format end > $::env(OUT_DIR)/endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end >> $::env(OUT_DIR)/endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT_DIR)/limits.txt
report_enable_paths
report_design_area
