source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/enable_paths.tcl
source $::env(FLOW_DIR)/sram_clocks.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/timing_report.tcl
source $::env(FLOW_DIR)/scan_enable.tcl

read_db $::env(PLACED_DB)
read_modes
source $::env(FLOW_DIR)/parasitics.tcl
# The platform prices clock wires at 51 ohm/um, well above M5, on which the tree is routed.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches meets a buffer ahead of any logic. Constant ports and the clock are left out.
buffer_ports -inputs -outputs
estimate_parasitics -placement

# SRAM CLOCKS OFF THE NET
# The tree builder would give the SRAMs a tree of their own, balanced apart from the registers. They leave the
# clock net here and are hung on the register tree once it stands.
set block [ord::get_db_block]
set srams [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]
set launch_registers [sram_launch_registers $srams]
set clock_net [[[$block findBTerm $::env(CLOCK_PORT)] getNet] getName]
foreach sram $srams {
    set pin [get_pins -of_objects $sram -filter "lib_pin_name == clk"]
    if {[get_full_name [get_nets -of_objects $pin]] ne $clock_net} { error "[get_full_name $pin] is not on $clock_net" }
    disconnect_pin $clock_net $pin
}

# CLOCK TREE
# SLVT buffers cut the insertion delay by a quarter against the RVT ones that the builder picks by itself. Clock
# gates are copied to the leaf clusters, so that a gate with hundreds of registers needs no subtree of its own.
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -clone_clock_gates
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Each SRAM gets a buffer of its own, fed from the branch of the register tree that clocks the registers launching
# into it, at the level that brings its clock SRAM_CLOCK_LEAD ahead of theirs. That eases hold at the SRAM's
# inputs and gives the read path the same time, and the shared branch keeps the hold check's common path. A tap
# that misses by more than 10 ps is chosen again with the delay that it showed.
set hung [dict create]
set index 0
foreach sram $srams {
    set name [get_full_name $sram]
    set pin [get_pins -of_objects $sram -filter "lib_pin_name == clk"]
    set pin_box [[[sta::sta_to_db_inst $sram] findITerm clk] getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    set taps [dict keys [tree_ancestors [dict get $launch_registers $name]]]
    set target [expr {[mean_late_arrival [dict get $launch_registers $name]] - $::env(SRAM_CLOCK_LEAD)}]
    set tap [choose_tap $taps $target $::env(SRAM_CLOCK_TAP_DELAY) $x $y]
    connect_pin [[$tap getNet] getName] $pin
    set buffer [insert_buffer -buffer_cell [lindex $::env(SRAM_CLOCK_BUFFERS) 0] -load_pins $pin \
                    -location [lrange [nearest_point $tap $x $y] 0 1] \
                    -buffer_name sram_clock_tap_$index -net_name sram_clock_$index]
    dict set hung $name [list $buffer $tap $taps $pin $x $y]
    incr index
}
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set moved 0
    dict for {name entry} $hung {
        lassign $entry buffer tap taps pin x y
        set target [expr {[mean_late_arrival [dict get $launch_registers $name]] - $::env(SRAM_CLOCK_LEAD)}]
        set arrival [late_arrival $pin]
        if {abs($arrival - $target) <= 10.0} continue
        set distance [lindex [nearest_point $tap $x $y] 2]
        set delay [expr {$arrival - [late_arrival [tap_pin $tap]] - 0.5 * $distance}]
        set new_tap [choose_tap $taps $target $delay $x $y]
        if {$new_tap eq $tap} continue
        hang_buffer $buffer $new_tap $x $y
        dict set hung $name [list $buffer $new_tap $taps $pin $x $y]
        incr moved
    }
    if {!$moved} break
}

# The buffer's size and threshold voltage then trim what the tap leaves.
estimate_parasitics -placement
dict for {name entry} $hung {
    lassign $entry buffer tap taps pin
    set target [expr {[mean_late_arrival [dict get $launch_registers $name]] - $::env(SRAM_CLOCK_LEAD)}]
    set best [get_property $buffer ref_name]
    set best_error [expr {abs([late_arrival $pin] - $target)}]
    if {$best_error <= 5.0} continue
    foreach cell $::env(SRAM_CLOCK_BUFFERS) {
        replace_cell $buffer $cell
        estimate_parasitics -placement
        set error [expr {abs([late_arrival $pin] - $target)}]
        if {$error < $best_error} {
            set best $cell
            set best_error $error
        }
    }
    replace_cell $buffer $best
}
estimate_parasitics -placement
dict for {name entry} $hung {
    lassign $entry buffer tap taps pin
    set_dont_touch $buffer
    set arrival [late_arrival $pin]
    set lead [expr {[mean_late_arrival [dict get $launch_registers $name]] - $arrival}]
    puts [format "CLOCK %-45s at %6.1f ps, %5.1f ps ahead of its launching registers, %s from %s" \
              $name $arrival $lead [get_property $buffer ref_name] [[$tap getNet] getName]]
}

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes
report_scene_slacks "CTS"

# REPAIR
# scan_en is held by case analysis in every mode, so timing repair sees nothing on its tree and would take it
# apart. Its slew is repaired first, with a margin for the routed wires, and the tree is then kept as it is.
repair_design -case_ports -slew_margin 20
strengthen_scan_enable_tree
set_dont_touch [scan_enable_buffers]
# Threshold voltage first, then sizes and buffers.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence vt_swap
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN)
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

# REPORTS
estimate_parasitics -placement
read_modes
report_scene_slacks "REPAIRED"
report_checks -path_delay max -group_path_count 10 -format end > $::env(OUT_DIR)/endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end >> $::env(OUT_DIR)/endpoints.txt
report_enable_paths
report_scan_enable
write_clock_arrivals $::env(OUT_DIR)/clock_arrivals.tsv $launch_registers

write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def
