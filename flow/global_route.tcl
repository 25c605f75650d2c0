source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/enable_paths.tcl
source $::env(FLOW_DIR)/timing_report.tcl
source $::env(FLOW_DIR)/path_classes.tcl

read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_modes
source $::env(FLOW_DIR)/parasitics.tcl

# GLOBAL ROUTE
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) { set_global_routing_layer_adjustment $layers $adjustment }
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
read_modes
report_scene_slacks ROUTED

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
# Threshold voltage first, then sizes and buffers.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence vt_swap
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN)
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion_repaired.rpt
check_placement -verbose
check_supplies

# REPORTS
estimate_parasitics -global_routing
read_modes
report_scene_slacks REPAIRED
report_checks -path_delay max -group_path_count 10 -format end > $::env(OUT_DIR)/endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end >> $::env(OUT_DIR)/endpoints.txt
report_enable_paths
write_path_classes func_slow max $::env(OUT_DIR)/classes_setup.tsv
write_path_classes func_fast min $::env(OUT_DIR)/classes_hold.tsv

write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def
