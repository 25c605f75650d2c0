source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/scan_enable.tcl

read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_modes
source $::env(FLOW_DIR)/parasitics.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# START STATE
# Master, place and orientation of every cell but fill, for the change list at the end.
proc cell_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc fill_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr count }
    }
    return $count
}

set start_cells [cell_state $block]
set start_fill [fill_count $block]
puts "ECO start: [dict size $start_cells] cells and $start_fill fill cells in $::env(BASE_DB)"

remove_fillers
global_route -start_incremental

# NETLIST EDITS
proc new_cell {name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "net $name exists" }
    return $net
}

proc pin_of {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $name" }
    return $iterm
}

proc legalize_new_cells {block new_cells} {
    set statuses {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_cells $inst] >= 0} continue
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach {inst status} $statuses { $inst setPlacementStatus $status }
}

set new_cells {}
set touched_nets {}

# SCAN_EN TREE
# Nets of the scan_en buffer tree with their polarity (1 where an odd number of inverters lies ahead).
proc scan_enable_nets {block} {
    set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
    set nets {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inverted
        lappend nets $item
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|HB)} $master]} continue
            set polarity [expr {[string match INV* $master] ? 1 - $inverted : $inverted}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $polarity]
                }
            }
        }
    }
    return $nets
}

# The true-polarity net with a load nearest to a point.
proc nearest_scan_enable {nets x y} {
    set best ""
    set best_distance 1e18
    foreach item $nets {
        lassign $item net inverted
        if {$inverted} continue
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found load_x load_y
            if {!$found} continue
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}

# SRAM ENABLES IN SHIFT
# Each macro's ce_in and we_in pass an AND2 with the inverse of scan_en, taken by one inverter from the tree
# net that has a load nearest to the macro's pins. The old nets keep their other loads. The new cells are put
# just outside the macro's pin edge, and the legalizer moves them to free sites.
set tree_nets [scan_enable_nets $block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} { lappend srams [list [$inst getName] $inst] }
}
set srams [lsort -index 0 $srams]
set sram_index 0
foreach item $srams {
    set sram [lindex $item 1]
    lassign [[pin_of $sram ce_in] getAvgXY] found pin_x pin_y
    set box [$sram getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set step [expr {[$box xMax] - [$box xMin] > 0 ? 2000 : 0}]
    set cell_x [expr {$pin_x > $centre_x ? [$box xMax] + $step : [$box xMin] - $step - 1000}]

    lassign [nearest_scan_enable $tree_nets $pin_x $pin_y] scan_enable distance
    if {$scan_enable eq ""} { error "no scan_en tree net found for [$sram getName]" }
    set prefix scan_hold_$sram_index
    set inverter [new_cell ${prefix}_inv $::env(SCAN_HOLD_INVERTER) $cell_x $pin_y]
    set hold_net [new_net ${prefix}_n]
    [pin_of $inverter A] connect $scan_enable
    [pin_of $inverter Y] connect $hold_net
    lappend touched_nets $scan_enable
    puts [format "ECO %s: inverter on %s, load %.1f um from ce_in" [$sram getName] [$scan_enable getName] \
              [expr {$distance / 1000.0}]]

    foreach pin {ce_in we_in} {
        set sram_pin [pin_of $sram $pin]
        set old_net [$sram_pin getNet]
        set gate [new_cell ${prefix}_${pin}_gate $::env(SCAN_HOLD_GATE) $cell_x $pin_y]
        set gated_net [new_net ${prefix}_$pin]
        [pin_of $gate A] connect $old_net
        [pin_of $gate B] connect $hold_net
        [pin_of $gate Y] connect $gated_net
        $sram_pin disconnect
        $sram_pin connect $gated_net
        lappend touched_nets $old_net
        puts "ECO [$sram getName] $pin: [$old_net getName] through [$gate getName] to [$gated_net getName]"
    }
    incr sram_index
}

# SPARE CELLS
# Each group's inputs are tied low through two tie cells, which share the inputs so that no tie net has more
# than half of them. Outputs stay open. The spare flop's clock is tied too, so it is no clock sink.
set groups [open $::env(SPARE_GROUPS)]
gets $groups header
set spare_count 0
while {[gets $groups line] >= 0} {
    lassign [split $line \t] group unit x y
    set prefix [string map [list * [format %02d $group]] $::env(SPARE_NAMES)]
    set ties {}
    foreach side {0 1} {
        set tie [new_cell ${prefix}_tie$side $::env(SPARE_TIE) $x $y]
        set low [new_net ${prefix}_low$side]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $low }
        }
        lappend ties $low
    }
    set inputs {}
    set number 0
    foreach master $::env(SPARE_CELLS) {
        set cell [new_cell [format %s_%02d $prefix $number] $master $x $y]
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend inputs $iterm }
        }
        incr number
        incr spare_count
    }
    set half [expr {([llength $inputs] + 1) / 2}]
    set tied 0
    foreach iterm $inputs { $iterm connect [lindex $ties [expr {[incr tied] > $half}]] }
    puts "ECO spare group $prefix ($unit) at [expr {$x / 1000.0}] [expr {$y / 1000.0}]: $number cells, [llength $inputs] tied inputs"
}
close $groups
puts "ECO spare cells: $spare_count in [expr {$group + 1}] groups"

# PLACEMENT
# The start layout's cells are locked, so the legalizer moves only the new cells into free sites near where
# they were put. Their own status is put back afterwards.
legalize_new_cells $block $new_cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# REPAIR OF THE NEW NETS
# The SRAM enable gates are timed on placement wires in every scene, and only they are repaired: a gate with less
# setup slack than SETUP_MARGIN takes the next size of SCAN_HOLD_SIZES, and a gated net with less hold slack than
# HOLD_MARGIN gets a hold buffer ahead of its SRAM pin. The new cells are then legalized again.
proc gate_slacks {gate} {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set setup 1e9
    set hold 1e9
    foreach scene [scene_names] {
        set_mode $scene
        set setup [expr {min($setup, [get_property $output slack_max])}]
        set hold [expr {min($hold, [get_property $output slack_min])}]
    }
    set_mode [lindex [scene_names] 0]
    return [list $setup $hold]
}

estimate_parasitics -placement
set repairs 0
set worst_setup 1e9
set worst_hold 1e9
foreach gate [get_cells scan_hold_*_gate] {
    lassign [gate_slacks $gate] setup hold
    set master [get_property $gate ref_name]
    set sizes [lrange $::env(SCAN_HOLD_SIZES) [expr {[lsearch -exact $::env(SCAN_HOLD_SIZES) $master] + 1}] end]
    while {$setup < $::env(SETUP_MARGIN) && [llength $sizes]} {
        set sizes [lassign $sizes bigger]
        replace_cell $gate $bigger
        incr repairs
        puts [format "ECO repair: %s from %s to %s, setup slack %.1f ps" [get_full_name $gate] $master $bigger $setup]
        set master $bigger
        lassign [gate_slacks $gate] setup hold
    }
    if {$hold < $::env(HOLD_MARGIN)} {
        set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
        set name [get_full_name $gate]_hold
        set buffer [insert_buffer -buffer_cell $::env(SCAN_HOLD_BUFFER) -net $net -buffer_name $name -net_name $name]
        lappend new_cells [$block findInst [get_full_name $buffer]]
        incr repairs
        puts [format "ECO repair: %s buffered by %s, hold slack %.1f ps" [get_full_name $gate] [get_full_name $buffer] $hold]
        lassign [gate_slacks $gate] setup hold
    }
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
}
if {$repairs} {
    remove_fillers
    legalize_new_cells $block $new_cells
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}
puts [format "ECO REPAIR %d changes; worst slack through the SRAM enable gates on placement wires: setup %.1f ps, hold %.1f ps" \
          $repairs $worst_setup $worst_hold]

# ROUTING
# The nets that lost or gained a pin are routed again with every new net. The router keeps the other wires
# unless it must move them to clear the new ones.
foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# CHECKS
check_placement -verbose
check_macros
check_supplies
report_scan_enable

# CHANGE LIST
# Every cell added, removed, resized or moved against the start layout, in the log and in eco_cells.tsv.
set end_cells [cell_state $block]
set changes [open $::env(OUT_DIR)/eco_cells.tsv w]
puts $changes "change\tcell\tstart\tend"
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name state} $end_cells {
    if {![dict exists $start_cells $name]} {
        set change added
        set before -
    } else {
        set before [dict get $start_cells $name]
        if {[lindex $before 0] ne [lindex $state 0]} {
            set change resized
        } elseif {[lrange $before 1 end] ne [lrange $state 1 end]} {
            set change moved
        } else {
            continue
        }
    }
    dict incr counts $change
    puts $changes "$change\t$name\t$before\t$state"
    puts "ECO $change $name $before -> $state"
}
dict for {name state} $start_cells {
    if {[dict exists $end_cells $name]} continue
    dict incr counts removed
    puts $changes "removed\t$name\t$state\t-"
    puts "ECO removed $name $state"
}
close $changes
set end_fill [fill_count $block]
puts "ECO CELLS added [dict get $counts added] removed [dict get $counts removed] resized [dict get $counts resized]\
      moved [dict get $counts moved]; fill $start_fill before, $end_fill after"
if {[dict get $counts moved] || [dict get $counts removed]} { error "the ECO moved or removed start cells" }

# DATABASE FOR SIGN-OFF
write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(OUT_DIR)/$::env(DESIGN).v
