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
# Every port that switches meets a buffer ahead of any logic. Constant ports and the clock are left out. The buffers
# of the data ports stay where they are placed, at the pins: setup repair once replaced the one of pix_in_cfg with a
# buffer 54 um inside, and the timing models, which see a port's wire as one pin capacitance, then read that port
# 2.1 to 2.8 ps off the block.
buffer_ports -inputs -outputs
estimate_parasitics -placement
foreach port [get_ports {pix_* grid_*}] {
    set_dont_touch [get_cells -of_objects [get_nets -of_objects $port]]
}
# Nor does an output's stem take a hold buffer: the nets from the port buffer back through single-input cells to the
# cell that computes the output. An output register of the queue drives its port, its own hold mux and the next
# register's scan input through one inverter, and hold repair once padded that shared stem for the others' sake,
# which made 19 outputs 29 ps later at FF and 56 ps at SS, with 66 ps of hold to spare at the port. Repair now pads
# the mux's branch beyond the stem. A scan input on a stem's net, which has no cell between it and the register,
# hangs behind a buffer of its own that repair can pad; left on the stem, one such input kept 4.6 ps of hold at FF.
proc output_stem_nets {port} {
    set nets {}
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]
    set inputs [get_pins -of_objects $buffer -filter "direction == input"]
    while {[llength $inputs] == 1} {
        set net [get_nets -of_objects $inputs]
        lappend nets $net
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
    return $nets
}
proc split_scan_inputs {net index} {
    set block [ord::get_db_block]
    set loads [lmap pin [get_pins -of_objects $net -filter "direction == input && lib_pin_name == SI"] {
        sta::sta_to_db_pin $pin
    }]
    if {![llength $loads]} { return 0 }
    set driver [sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction == output"]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(STEM_SPLIT_BUFFER)] stem_split_$index]
    set branch [odb::dbNet_create $block stem_split_${index}_net]
    foreach load $loads { $load disconnect; $load connect $branch }
    foreach iterm [$buffer getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        $iterm connect [expr {[$iterm isInputSignal] ? [sta::sta_to_db_net $net] : $branch}]
    }
    set box [[$driver getInst] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return [llength $loads]
}
set stems 0
set splits 0
set moved 0
foreach port [get_ports -filter "direction == output" {pix_* grid_*}] {
    foreach net [output_stem_nets $port] {
        set count [split_scan_inputs $net $splits]
        if {$count} { incr splits; incr moved $count }
        set_dont_touch $net
        incr stems
    }
}
estimate_parasitics -placement
puts "PORTS $stems nets of the output stems kept free of buffers, $moved scan inputs moved behind $splits buffers"

# SRAM CLOCK GATES OFF THE NET
# Each SRAM is clocked through a gate of its own. The tree builder would copy these gates into the leaf clusters and
# balance the SRAMs with the registers, so the gates leave the clock net here and are hung on the register tree
# once it stands.
set block [ord::get_db_block]
set srams [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]
set launch_registers [sram_launch_registers $srams]
set clock_net [[[$block findBTerm $::env(CLOCK_PORT)] getNet] getName]
set sram_gates [sram_clock_gates $srams $clock_net]
dict for {name gate} $sram_gates {
    disconnect_pin $clock_net [gate_clock_pin $gate]
}

# CLOCK TREE
# SLVT buffers cut the insertion delay by a quarter against the RVT ones that the builder picks by itself. Clock
# gates are copied to the leaf clusters, so that a gate with hundreds of registers needs no subtree of its own.
clock_tree_synthesis {*}$::env(CTS_TOOL_OPTIONS) -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER)
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Read before the SRAM clocks are tapped, so that the taps are timed as every later step and the own check time
# them.
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes

# SRAM CLOCK TAPS
# Each SRAM's gate takes its clock from the branch of the register tree that clocks the registers launching into
# the SRAM, at the level that brings the SRAM's clock SRAM_CLOCK_LEAD ahead of theirs. That eases hold at the SRAM's
# inputs and gives the read path the same time, and the shared branch keeps the hold check's common path. The gate
# stands at the SRAM's clock pin and the tree's own buffer drives the wire to it: an ICG cell drives a long
# estimated wire and the 25 fF pin at its end far too slowly, and a buffer after the gate costs the lead. An SRAM
# more than SRAM_CLOCK_ROOT_REACH um from the root's branch point is hung on the root's net, since no later branch
# comes early enough over that distance, as the three far SRAMs of release 1.1 were. Those long wires also set the
# root's load, and so the mean insertion, near release 1.1's. A tap that misses by more than SRAM_CLOCK_TRIM is
# chosen again with the delay that it showed.
set port_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set root_tap [[[lindex [$port_net getITerms] 0] getInst] getFirstOutput]
# The estimate reads the root's long wires slow, so a gate hung on them came out 2 to 5 ps further ahead once
# routed and a gate on the register tree 2.5 to 5 ps less far (runs/study_1g25_lp.rst). Each kind aims
# SRAM_CLOCK_LEAD_BIAS off the lead to meet it on the routed wires.
#
# Those long wires also set the root's load and with it the mean arrival that the chip top balances to. A gate on
# the root stands SRAM_CLOCK_GATE_SETBACK um from its SRAM toward the root's nearest pin, which shortens the root's
# wire by as much, and a trim buffer at the SRAM's pin drives the pin. At 800 ps 10 um of setback moved the mean
# by 2 ps at SS and the leads by less than 1 ps.
#
# The root's own buffers carry the whole register tree, and an SRAM's wire on one of them slows every register, so a
# gate hung on such a trunk stands at the trunk's nearest pin and a trim buffer at the SRAM drives the wire.
set hung [dict create]
set aims [dict create]
set root_hung [dict create]
set trunk_hung [dict create]
proc place_on_trunk {name gate tap x y} {
    if {![is_trunk_tap $tap $::root_tap]} {
        dict unset ::trunk_hung $name
        return
    }
    lassign [nearest_point $tap $x $y] tap_x tap_y
    dict set ::trunk_hung $name [list $tap_x $tap_y]
    place_inst -name [get_full_name $gate] -location [list $tap_x $tap_y]
}
dict for {name gate} $sram_gates {
    set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == clk"]
    set pin_box [[[sta::sta_to_db_inst [get_cells $name]] findITerm clk] getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    lassign [nearest_point $root_tap $x $y] root_x root_y root_distance
    if {$root_distance > $::env(SRAM_CLOCK_ROOT_REACH)} {
        set taps [list $root_tap]
        dict set aims $name [expr {$::env(SRAM_CLOCK_LEAD) - $::env(SRAM_CLOCK_LEAD_BIAS)}]
        set pin_x [microns $x]
        set pin_y [microns $y]
        set setback [expr {min(1.0, $::env(SRAM_CLOCK_GATE_SETBACK) / hypot($root_x - $pin_x, $root_y - $pin_y))}]
        dict set root_hung $name [list [expr {$pin_x + $setback * ($root_x - $pin_x)}] [expr {$pin_y + $setback * ($root_y - $pin_y)}]]
    } else {
        set taps [dict keys [tree_ancestors [dict get $launch_registers $name]]]
        dict set aims $name [expr {$::env(SRAM_CLOCK_LEAD) + $::env(SRAM_CLOCK_LEAD_BIAS)}]
    }
    set target [expr {[mean_clock_time [dict get $launch_registers $name]] - [dict get $aims $name]}]
    set tap [lindex [choose_tap $taps $target $::env(SRAM_CLOCK_TAP_DELAY) $x $y 1e9] 0]
    replace_cell $gate [lindex $::env(SRAM_CLOCK_GATES) 0]
    hang_gate $gate $tap $x $y
    place_on_trunk $name $gate $tap $x $y
    if {[dict exists $root_hung $name]} {
        place_inst -name [get_full_name $gate] -location [dict get $root_hung $name]
    }
    dict set hung $name [list $gate $tap $taps $pin $x $y]
}
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set moved 0
    dict for {name entry} $hung {
        lassign $entry gate tap taps pin x y
        set target [expr {[mean_clock_time [dict get $launch_registers $name]] - [dict get $aims $name]}]
        set arrival [clock_time $pin]
        if {abs($arrival - $target) <= $::env(SRAM_CLOCK_TRIM)} continue
        lassign [nearest_point $tap $x $y] - - distance tap_pin
        set delay [expr {$arrival - [clock_time $tap_pin] - 0.5 * $distance}]
        set new_tap [lindex [choose_tap $taps $target $delay $x $y 1e9] 0]
        if {$new_tap eq $tap} continue
        hang_gate $gate $new_tap $x $y
        place_on_trunk $name $gate $new_tap $x $y
        dict set hung $name [list $gate $new_tap $taps $pin $x $y]
        incr moved
    }
    if {!$moved} break
}

# The gates are placed legally before they are trimmed, since a gate at the SRAM's pin lies in the macro's halo
# and moved by up to 12 ps when the repair's placement put it on a site.
detailed_placement

# The gate's size and threshold voltage then trim what the tap leaves. The first cell of the list that comes within
# SRAM_CLOCK_TRIM of the target is kept, else the nearest, so that light RVT gates win where they serve, and never
# one whose edge at the SRAM is slower than SRAM_CLOCK_SLEW. The edge at the gate's own clock pin, at the end of
# the tree's wire, is reported: on the root's long wires the estimate reads it well above the routed wire.
# A gate on the root's wires sees so slow an edge that one step of the gate moved the lead by 30 ps, between 35 and
# 65 ps. Where the gate alone leaves its SRAM more than SRAM_CLOCK_TRIM early, a buffer from SRAM_CLOCK_TRIM_BUFFERS
# behind it takes the rest of the lead, and the root keeps the gate's light clock pin, which sets the mean arrival.
# The gates on the root or a trunk stand back from their SRAMs and always take a buffer, which goes in before the
# gate is sized.
estimate_parasitics -placement
set trims [dict create]
set index 0
dict for {name entry} $hung {
    lassign $entry gate tap taps pin
    set target [expr {[mean_clock_time [dict get $launch_registers $name]] - [dict get $aims $name]}]
    set buffer ""
    if {[dict exists $root_hung $name] || [dict exists $trunk_hung $name]} {
        set buffer [add_sram_clock_buffer $pin [lindex $::env(SRAM_CLOCK_TRIM_BUFFERS) 0] [incr index]]
    }
    if {![trim_sram_clock $gate $::env(SRAM_CLOCK_GATES) $pin $target 1]} {
        error "no gate drives the clock of $name within $::env(SRAM_CLOCK_SLEW) ps of slew"
    }
    estimate_parasitics -placement
    set early [expr {$target - [clock_time $pin]}]
    if {$buffer eq "" && $early > $::env(SRAM_CLOCK_TRIM)} {
        set buffer [add_sram_clock_buffer $pin [lindex $::env(SRAM_CLOCK_TRIM_BUFFERS) 0] [incr index]]
        set error [size_sram_clock_buffer $buffer $::env(SRAM_CLOCK_TRIM_BUFFERS) $pin $target]
        if {$error eq "" || $error >= $early} {
            remove_sram_clock_buffer $pin $buffer
            estimate_parasitics -placement
            set buffer ""
        }
    } elseif {$buffer ne ""} {
        if {[size_sram_clock_buffer $buffer $::env(SRAM_CLOCK_TRIM_BUFFERS) $pin $target] eq ""} {
            error "no trim buffer drives the clock of $name within $::env(SRAM_CLOCK_SLEW) ps of slew"
        }
    }
    if {$buffer ne ""} { dict set trims $name [$buffer getName] }
}
estimate_parasitics -placement
dict for {name entry} $hung {
    lassign $entry gate tap taps pin
    set_dont_touch $gate
    set trim "no buffer"
    if {[dict exists $trims $name]} {
        set buffer [get_cells [dict get $trims $name]]
        set_dont_touch $buffer
        set trim "[get_property $buffer ref_name] behind it"
    }
    set arrival [clock_time $pin]
    set lead [expr {[mean_clock_time [dict get $launch_registers $name]] - $arrival}]
    puts [format "CLOCK %-45s at %6.1f ps, %5.1f ps ahead of its launching registers, slew %4.1f ps at the SRAM and %4.1f ps at the gate, %s from %s, %s" \
              $name $arrival $lead [late_slew $pin] [late_slew [gate_clock_pin $gate]] [get_property $gate ref_name] \
              [[$tap getNet] getName] $trim]
}

# Again with the SRAM clocks in, since output budgets take their reference pins' arrivals as they are read.
estimate_parasitics -placement
read_modes
report_scene_slacks "CTS"

# QUEUE CLOCK GATES
# The registers that capture CLOCK_QUEUE_PORT have the narrowest window between setup at SS and hold at FF, and each
# ps that they come later at FF costs a ps of the port's hold. A clock gate of theirs whose registers come within a
# ps of the window's late end at FF, from the mean register arrival, takes the fastest threshold of its footprint.
# Gates whose registers are earlier stay, since an earlier register costs the port's setup and widens the spread of
# the port registers.
if {$::env(CLOCK_QUEUE_PORT) ne ""} {
    set tree_registers [lmap pin [get_pins -of_objects [get_cells -filter "is_sequential == 1" *] -filter "is_register_clock == 1"] {
        expr {[string match $::env(SPARE_NAMES) [get_name [get_cells -of_objects $pin]]] ? [continue] : [get_full_name $pin]}
    }]
    set mean_fast 0.0
    foreach pin $tree_registers {
        lassign [clock_arrival [get_pins $pin] func_fast] early late
        set mean_fast [expr {$mean_fast + ($early + $late) / 2.0}]
    }
    set mean_fast [expr {$mean_fast / [llength $tree_registers]}]
    set queue_gates [dict create]
    foreach pin [queue_registers $::env(CLOCK_QUEUE_PORT)] {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        if {![string match ICG* [get_property $cell ref_name]]} continue
        lassign [clock_arrival $pin func_fast] early late
        set offset [expr {($early + $late) / 2.0 - $mean_fast}]
        set name [get_full_name $cell]
        if {![dict exists $queue_gates $name] || $offset > [lindex [dict get $queue_gates $name] 1]} {
            dict set queue_gates $name [list $cell $offset]
        }
    }
    set swapped 0
    dict for {name entry} $queue_gates {
        lassign $entry cell offset
        set master [get_property $cell ref_name]
        if {$offset < $::env(CLOCK_QUEUE_LATEST_FAST) - 1 || ![regexp {^(ICG.*_ASAP7_75t_)(L|R)$} $master - stem]} continue
        replace_cell $cell ${stem}SL
        incr swapped
        puts [format "CLOCK queue gate %s %s to SLVT, its latest register %+.1f ps from the mean at FF" $name $master $offset]
    }
    estimate_parasitics -placement
    puts "CLOCK queue: $swapped of [dict size $queue_gates] clock gates of the $::env(CLOCK_QUEUE_PORT) registers to SLVT"
}

# PORT CLOCK GATES
# Every register on a port path must stand within PORT_SKEW_WINDOW ps of the mean register arrival at each corner.
# With PORT_GATE_GUARD set, a clock gate whose latest port register comes within that many ps of the window's late
# end at either corner takes the next larger cell of its family and threshold (ICGx1 to x5, or the DC cells from
# x2p67 to x8), once, so that its registers come earlier. Repair and detailed placement follow.
if {$::env(PORT_GATE_GUARD) ne ""} {
    set ladders {{x1 x2 x3 x4 x5} {x2p67DC x4DC x5p33DC x6p67DC x8DC}}
    set tree_registers [lmap pin [get_pins -of_objects [get_cells -filter "is_sequential == 1" *] -filter "is_register_clock == 1"] {
        expr {[string match $::env(SPARE_NAMES) [get_name [get_cells -of_objects $pin]]] ? [continue] : [get_full_name $pin]}
    }]
    set means {}
    foreach scene [list func_slow func_fast] {
        set sum 0.0
        foreach pin $tree_registers {
            lassign [clock_arrival [get_pins $pin] $scene] early late
            set sum [expr {$sum + ($early + $late) / 2.0}]
        }
        dict set means $scene [expr {$sum / [llength $tree_registers]}]
    }
    set late_gates [dict create]
    foreach pin [port_registers] {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        if {![string match ICG* [get_property $cell ref_name]]} continue
        foreach scene [list func_slow func_fast] {
            lassign [clock_arrival $pin $scene] early late
            set offset [expr {($early + $late) / 2.0 - [dict get $means $scene]}]
            if {$offset > $::env(PORT_SKEW_WINDOW) - $::env(PORT_GATE_GUARD)} {
                dict set late_gates [get_full_name $cell] [list $cell $scene $offset]
            }
        }
    }
    dict for {name entry} $late_gates {
        lassign $entry cell scene offset
        set master [get_property $cell ref_name]
        if {![regexp {^ICG(x[0-9p]+(?:DC)?)_(ASAP7_75t_(?:SL|L|R))$} $master - size tail]} { error "$master: no ICG size in its name" }
        set next ""
        foreach ladder $ladders {
            set at [lsearch -exact $ladder $size]
            if {$at >= 0 && $at < [llength $ladder] - 1} { set next ICG[lindex $ladder $at+1]_$tail }
        }
        if {$next eq ""} { puts "CLOCK port gate $name $master has no larger cell"; continue }
        replace_cell $cell $next
        puts [format "CLOCK port gate %s %s to %s, a port register %+.1f ps from the mean in %s" $name $master $next $offset $scene]
    }
    estimate_parasitics -placement
    puts "CLOCK port gates: [dict size $late_gates] clock gates of late port registers resized"
}

# QUEUE PORT DELAY
# The chip top reads CLOCK_QUEUE_PORT's hold requirement at FF from its fastest path, and hold repair pads that port's
# paths only where their setup at SS allows, which it may not on every layout. With QUEUE_PORT_DELAY set (a list of
# cells), the port meets those cells in a chain at its pin, ahead of its port buffer, before setup repair, so that
# every path from the port takes the same delay and setup repair builds the fanout behind it. The cells are kept as
# they are.
if {$::env(CLOCK_QUEUE_PORT) ne "" && $::env(QUEUE_PORT_DELAY) ne ""} {
    set port_net [sta::sta_to_db_net [get_nets -of_objects [get_ports $::env(CLOCK_QUEUE_PORT)]]]
    set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} { error "$::env(CLOCK_QUEUE_PORT): [llength $loads] loads on the port's net, not its buffer alone" }
    set load [lindex $loads 0]
    set port_buffer [get_cells [[$load getInst] getName]]
    set box [[$load getInst] getBBox]
    set driven $port_net
    set index 0
    foreach cell $::env(QUEUE_PORT_DELAY) {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} { error "no cell $cell" }
        set delay [odb::dbInst_create $block $master queue_port_delay_$index]
        set delayed [odb::dbNet_create $block queue_port_delay_${index}_net]
        foreach iterm [$delay getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            $iterm connect [expr {[$iterm isInputSignal] ? $driven : $delayed}]
        }
        $delay setLocation [$box xMin] [$box yMin]
        $delay setPlacementStatus PLACED
        set driven $delayed
        incr index
    }
    unset_dont_touch $port_buffer
    $load disconnect
    $load connect $driven
    set_dont_touch $port_buffer
    set_dont_touch [get_cells queue_port_delay_*]
    set_dont_touch [get_nets queue_port_delay_*_net]
    estimate_parasitics -placement
    puts "QUEUE $::env(CLOCK_QUEUE_PORT) meets $::env(QUEUE_PORT_DELAY) ahead of its port buffer [get_full_name $port_buffer]"
}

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
write_clock_arrivals $::env(OUT_DIR)/clock_arrivals.tsv $launch_registers $sram_gates

write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def
