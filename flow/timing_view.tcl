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
source $::env(FLOW_DIR)/parasitics.tcl

# Settings of the layout tool that make its timer read the paths as sign-off does.
source $::env(TIMER_SETTINGS)

# PARASITICS AND CONSTRAINTS
# The final stage's extraction, the one that sign-off reads too. The SDC has no set_driving_cell, which the model
# would otherwise count into every arc from an input, and it is read after the parasitics so that the port budgets
# name the register nearest this corner's mean clock arrival.
read_spef $::env(SPEF)
read_sdc $::env(VIEW_SDC)

# TIMING MODEL
set model $::env(OUT_DIR)/$::env(DESIGN)_$::env(VIEW_CORNER)
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) ${model}_raw.lib
report_power -format json -digits 6 > $model.power.json
report_checks -path_delay min_max -format end
