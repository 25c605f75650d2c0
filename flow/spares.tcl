# SITES
# The groups are sited on the global placement, by k-means over each unit's cells, and the enable copies and the
# reset synchronizer have groups of their own.
set spare_def $::env(OUT_DIR)/global_place.def
set spare_groups $::env(OUT_DIR)/spare_groups.tsv
write_def $spare_def
puts [exec python3 $::env(FLOW_DIR)/spare_sites.py --def $spare_def --groups $::env(SPARE_GROUPS_COUNT) \
          --enable {*}$::env(ENABLE_REGISTERS) --reset {*}$::env(RESET_REGISTERS) --reach $::env(SPARE_REACH) \
          -o $spare_groups 2>@1]
file delete $spare_def

# CELLS
proc spare_cell {name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Each group's inputs are tied low through two tie cells, which share them so that no tie net carries more than
# half. Outputs stay open. The flop's clock is tied too, so it is no clock sink.
set block [ord::get_db_block]
set spare_kept {}
set spare_flops {}
set spare_nets {}
set spare_units [dict create]
set spare_group_count 0
set groups [open $spare_groups]
gets $groups
while {[gets $groups line] >= 0} {
    lassign [split $line \t] group unit x y
    set prefix [string map [list * [format %02d $group]] $::env(SPARE_NAMES)]
    dict incr spare_units $unit
    incr spare_group_count

    set ties {}
    foreach side {0 1} {
        set tie [spare_cell ${prefix}_tie$side $::env(SPARE_TIE) $x $y]
        set low [odb::dbNet_create $block ${prefix}_low$side]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $low }
        }
        lappend ties $low
        lappend spare_kept [$tie getName]
        lappend spare_nets [$low getName]
    }

    set inputs {}
    set number 0
    foreach master $::env(SPARE_CELLS) {
        set cell [spare_cell [format %s_%02d $prefix $number] $master $x $y]
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend inputs $iterm }
        }
        if {[[$cell getMaster] isSequential]} {
            lappend spare_flops [$cell getName]
        } else {
            lappend spare_kept [$cell getName]
        }
        incr number
    }
    set half [expr {([llength $inputs] + 1) / 2}]
    set tied 0
    foreach iterm $inputs { $iterm connect [lindex $ties [expr {[incr tied] > $half}]] }
}
close $groups

# Repair would size or take out cells that drive nothing, and part the tie nets. The flops stay free, since the
# tree builder stops on a flop under dont_touch (ODB-0370), and they have no timing to repair.
set_dont_touch [get_cells $spare_kept]
set_dont_touch [get_nets $spare_nets]
global_connect

set spare_count [expr {[llength $spare_kept] + [llength $spare_flops]}]
set by_unit [join [lmap {unit count} $spare_units {list $unit $count}] {, }]
puts "SPARE $spare_group_count groups, $spare_count cells, by unit: $by_unit"

# REPORT
# Count, area and share of the spare cells among the standard cells (taps aside), and how far each enable copy and
# reset synchronizer flop stands from the nearest spare cell. Stops the stage when repair has taken out a spare cell.
proc report_spares {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spares {}
    set area 0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $::env(TAP_CELL)} continue
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set area [expr {$area + $cell_area}]
        if {[string match $::env(SPARE_NAMES) [$inst getName]]} {
            lappend spares $inst
            set spare_area [expr {$spare_area + $cell_area}]
        }
    }
    set expected [expr {$::env(SPARE_GROUPS_COUNT) * ([llength $::env(SPARE_CELLS)] + 2)}]
    if {[llength $spares] != $expected} { error "[llength $spares] spare cells left of $expected" }
    puts [format "SPARE %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" [llength $spares] $spare_area \
              [expr {100 * $spare_area / $area}] $area]

    foreach {label patterns} [list "enable copies" $::env(ENABLE_REGISTERS) "reset flops" $::env(RESET_REGISTERS)] {
        set nearest {}
        foreach pattern $patterns {
            foreach register [get_cells $pattern] {
                set register_box [[sta::sta_to_db_inst $register] getBBox]
                set best 1e18
                foreach spare $spares {
                    set box [$spare getBBox]
                    set distance [expr {hypot([$box xCenter] - [$register_box xCenter], [$box yCenter] - [$register_box yCenter])}]
                    set best [expr {min($best, $distance)}]
                }
                lappend nearest [list [get_full_name $register] [expr {$best / $dbu}]]
            }
        }
        if {![llength $nearest]} { error "no cell matches $patterns" }
        set nearest [lsort -real -index 1 $nearest]
        puts [format "SPARE %s %.1f to %.1f um from the nearest spare cell (%d cells, farthest %s)" $label \
                  [lindex $nearest 0 1] [lindex $nearest end 1] [llength $nearest] [lindex $nearest end 0]]
    }
}
