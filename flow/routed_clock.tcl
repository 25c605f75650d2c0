# One corner a session: with both loaded, the fast corner takes slow delays.
set ::timing_corners [list $::env(ROUTED_CLOCK_CORNER)]
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/sram_clocks.tcl
source $::env(FLOW_DIR)/clock_report.tcl

read_db $::env(FINAL_DB)
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(TIMER_SETTINGS)

# EXTRACTED WIRES
# The final stage's SPEF, whose one set of rules serves SS and FF.
read_spef $::env(SPEF)

# SRAM CLOCKS
# The launching registers are found with ideal clocks, as the clock tree stage finds them before the tree.
read_modes
set srams [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]
set launch_registers [sram_launch_registers $srams]
set sram_gates [sram_clock_gates $srams]

# ARRIVALS AND SLEWS
set ::clock_tree_built 1
read_modes
write_clock_arrivals $::env(OUT_DIR)/clock_arrivals_$::env(ROUTED_CLOCK_CORNER).tsv $launch_registers $sram_gates
write_clock_slews $::env(OUT_DIR)/clock_slews_$::env(ROUTED_CLOCK_CORNER).tsv $sram_gates
