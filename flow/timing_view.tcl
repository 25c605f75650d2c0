set_thread_count $::env(THREADS)

# LIBRARIES OF ONE CORNER
# One corner a session: with both loaded, the fast view would take the slow clock-to-output.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $::env(SRAM_LEF)
foreach lib [expr {$::env(VIEW_CORNER) eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] { read_liberty $lib }
read_liberty $::env(SRAM_LIB)

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
# The SDC has no set_driving_cell, which the model would otherwise count into every arc from an input.
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_DIR)/parasitics.tcl

# PARASITICS
set spef $::env(OUT_DIR)/$::env(DESIGN)_$::env(VIEW_CORNER).spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) $::env(OUT_DIR)/$::env(DESIGN)_$::env(VIEW_CORNER).lib
report_checks -path_delay min_max -format end
