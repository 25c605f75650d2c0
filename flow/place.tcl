source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/enable_paths.tcl

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/parasitics.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# SPARE CELLS
# They come after the chains, which take every flop with a scan input.
source $::env(FLOW_DIR)/spares.tcl

# REPAIR
# The fan-out limit also builds the scan_en buffer tree.
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design
# Setup is repaired on ideal clocks here, once the chains are in. Hold waits for the clock tree.
repair_timing -setup -sequence vt_swap
repair_timing -setup
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies
report_spares

# TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end > $::env(OUT_DIR)/endpoints.txt
report_checks -path_delay max -fields {slew cap input_pins fanout} > $::env(OUT_DIR)/worst_path.txt
report_enable_paths

write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def
write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(OUT_DIR)/$::env(DESIGN).v
