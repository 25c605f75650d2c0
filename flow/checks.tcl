# Stops the stage on a macro that is unplaced, off the grid, outside the core or over another macro, or whose
# M4 pins miss the tracks.
proc check_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [[ord::get_db] getTech]
    set step [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    set track [expr {round(0.048 * $dbu)}]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} { lappend faults "$name is not fixed" }
        if {[$box xMin] % $step || [$box yMin] % $step} { lappend faults "$name is off the manufacturing grid" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box yMin] % $track} { lappend faults "$name puts its M4 pins off the tracks" }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    if {[llength $faults]} { error "illegal macros:\n[join $faults \n]" }
    puts "CHECK [llength $macros] macros legal"
}

# Stops the stage on a supply pin that is not on VDD or VSS, or on a supply net that the grid does not join.
proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [$iterm getSigType]
            if {$kind ne "POWER" && $kind ne "GROUND"} continue
            set net [$iterm getNet]
            set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} { error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]" }
    foreach net {VDD VSS} { check_power_grid -net $net }
    puts "CHECK every supply pin on its net, and both grids joined"
}
