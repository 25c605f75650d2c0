# LAYOUT STATE
# Master, place, orientation and status of every cell, fill included, and the wires of every net.
proc cell_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                                            [$inst getPlacementStatus]]
    }
    return $state
}

proc wire_signature {wire} {
    set data {}
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} { lappend data [$wire getOpcode $index] [$wire getData $index] }
    return [join $data ,]
}

proc wire_state {block} {
    set state [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        dict set state [$net getName] [expr {$wire eq "NULL" ? "" : [wire_signature $wire]}]
    }
    return $state
}

# Shapes of the supply straps on the top two layers.
proc top_layer_state {block layers} {
    set shapes {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [expr {[$box isVia] ? [[[via_of $box] getTopLayer] getName] : [[$box getTechLayer] getName]}]
                if {$layer ni $layers} continue
                lappend shapes "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    return [lsort $shapes]
}

# A via is the technology's or the block's own.
proc via_of {shape} {
    set via [$shape getTechVia]
    if {$via ne "NULL"} { return $via }
    return [expr {[string match *dbSBox $shape] ? [$shape getBlockVia] : [$shape getVia]}]
}

proc wire_layers {wire} {
    set layers {}
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [via_of $shape]
            lappend layers [[$via getTopLayer] getName] [[$via getBottomLayer] getName]
        } else {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    odb::delete_dbWireShapeItr $iterator
    odb::delete_dbShape $shape
    return [lsort -unique $layers]
}

# Every net of the clock network: those that the tree marked as clock nets, and all that the clock port reaches
# through buffers, inverters and clock gates.
proc clock_nets {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} { dict set nets [$net getName] 1 }
    }
    set pending [list [[$block findBTerm $::env(CLOCK_PORT)] getNet]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        dict set nets [$net getName] 1
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set through [expr {[is_buffer $inst] || [is_inverter $inst] ||
                               ([cell_kind $inst] eq "ICG" && [[$iterm getMTerm] getName] eq "CLK")}]
            if {!$through} continue
            set output [[output_iterm $inst] getNet]
            if {$output ne "NULL"} { lappend pending $output }
        }
    }
    return [dict keys $nets]
}

# The state that the ECO must keep, and the signal nets that have wires on the top two layers (V8 joins them).
set top_layers {M8 M9}
proc on_top {wire} { llength [lsearch -all -inline -regexp [wire_layers $wire] {^(M8|M9|V8)$}] }

proc layout_state {block} {
    set wires [wire_state $block]
    set on_top [dict create]
    dict for {name signature} $wires {
        if {$signature ne "" && [on_top [[$block findNet $name] getWire]]} { dict set on_top $name 1 }
    }
    dict create cells [cell_state $block] wires $wires top [top_layer_state $block $::top_layers] \
        on_top $on_top clocks [clock_nets $block]
}

# CHANGES
# Every cell that is not as it was, every clock net and every net on the top two layers whose wires changed, and
# the strap shapes there are faults. Nets with new wires are counted, and so are those among them that the
# patch did not touch.
proc layout_changes {block start touched_names} {
    set faults {}
    set end_cells [cell_state $block]
    set start_cells [dict get $start cells]
    set cells_changed 0
    dict for {name state} $start_cells {
        if {![dict exists $end_cells $name] || [dict get $end_cells $name] ne $state} {
            incr cells_changed
            set end [expr {[dict exists $end_cells $name] ? [dict get $end_cells $name] : {nothing}}]
            lappend faults "cell $name changed from $state to $end"
        }
    }
    dict for {name state} $end_cells {
        if {![dict exists $start_cells $name]} { lappend faults "cell $name added" }
    }

    set start_wires [dict get $start wires]
    set rerouted {}
    dict for {name signature} [wire_state $block] {
        if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $signature} { lappend rerouted $name }
    }
    set untouched [lmap name $rerouted { expr {$name in $touched_names ? [continue] : $name} }]
    set clocks [dict get $start clocks]
    set clock_changes [lmap name $rerouted { expr {$name in $clocks ? $name : [continue]} }]
    foreach name $clock_changes { lappend faults "clock net $name was rerouted" }
    foreach name $rerouted {
        set wire [[$block findNet $name] getWire]
        if {($wire ne "NULL" && [on_top $wire]) || [dict exists $start on_top $name]} {
            lappend faults "net $name changed on $::top_layers"
        }
    }
    if {[top_layer_state $block $::top_layers] ne [dict get $start top]} {
        lappend faults "strap shapes on $::top_layers changed"
    }
    dict create faults $faults cells [dict size $end_cells] cells_changed $cells_changed rerouted $rerouted \
        untouched $untouched clock_changes $clock_changes
}
