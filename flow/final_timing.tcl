source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/enable_paths.tcl
source $::env(FLOW_DIR)/timing_report.tcl
source $::env(FLOW_DIR)/path_classes.tcl

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_modes
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(TIMER_SETTINGS)

# TIMING ON EXTRACTED WIRES
read_spef $::env(SPEF)
read_modes
report_scene_slacks FINAL
report_checks -path_delay max -group_path_count 10 -format end > $::env(OUT_DIR)/endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end >> $::env(OUT_DIR)/endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT_DIR)/limits.txt
report_enable_paths
write_path_classes func_slow max $::env(OUT_DIR)/classes_setup.tsv
write_path_classes func_fast min $::env(OUT_DIR)/classes_hold.tsv
report_design_area
