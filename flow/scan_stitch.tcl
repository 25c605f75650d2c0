set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Flops that a net reaches through buffers and inverters alone, as pairs of instance and pin.
proc flops_behind {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master findMTerm SI] ne "NULL"} {
                lappend found $inst [[$iterm getMTerm] getName]
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    }
    return [$iterm getNet]
}

# RESET SYNCHRONIZER
# Its first stage is the flop that rst_n reaches. The second stage follows it in its chain, so the first stage
# feeds nothing but the second, and no chain ends on it.
set first_stage ""
set second_stage ""
foreach {inst pin} [flops_behind [[$block findBTerm rst_n] getNet]] {
    if {$pin eq "D"} { set first_stage $inst }
}
if {$first_stage eq ""} { error "no flop samples rst_n" }
foreach {inst pin} [flops_behind [output_net $first_stage]] {
    if {$pin eq "D"} { set second_stage $inst }
}
if {$second_stage eq ""} { error "nothing follows the synchronizer's first stage [$first_stage getName]" }

# ORDER BY LOCATION
# The flops are cut into upright strips of equal count, one a chain. Each chain runs up the west half of its strip
# and down the east half, so that it starts and ends at the south edge, where the scan pins are. A half strip is
# walked in bands of SCAN_BAND um, across each band and back across the next. Within a band the flops of one clock
# net (one clock gate, or the ungated clock) follow each other, so that most neighbours in a chain hang on one
# branch of the tree, and the Q to SI hops see little skew and little of the clock derates.
proc clock_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc walk {flops rising} {
    set band [expr {round($::env(SCAN_BAND) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set bands [dict create]
    foreach flop $flops { dict lappend bands [expr {[lindex $flop 2] / $band}] $flop }
    set keys [lsort -integer [dict keys $bands]]
    if {!$rising} { set keys [lreverse $keys] }
    set order {}
    set east 1
    foreach key $keys {
        set groups [dict create]
        foreach flop [dict get $bands $key] { dict lappend groups [clock_net [lindex $flop 0]] $flop }
        set ranked {}
        dict for {net members} $groups {
            set sum 0
            foreach flop $members { incr sum [lindex $flop 1] }
            lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
        }
        set direction [expr {$east ? "-increasing" : "-decreasing"}]
        foreach group [lsort -real $direction -index 0 $ranked] {
            lappend order {*}[lsort -integer $direction -index 1 [lindex $group 1]]
        }
        set east [expr {!$east}]
    }
    return $order
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || $inst eq $second_stage} continue
    lappend flops [list $inst {*}[centre $inst]]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach flop [concat [walk [lrange $strip 0 [expr {$half - 1}]] 1] [walk [lrange $strip $half end] 0]] {
        lappend order [lindex $flop 0]
        if {[lindex $flop 0] eq $first_stage} { lappend order $second_stage }
    }
    lappend chains $order
}

# STITCH
set chain 0
foreach order $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # scan_out leaves its tie cell for the chain's last flop. Synthesis may
    # have put a buffer between the two, so the dead cells are removed back to
    # the tie. A net left behind under the port's name would read as a second
    # driver of scan_out in a written netlist.
    set tied [$scan_out getNet]
    $scan_out disconnect
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || ![regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} break
        set upstream "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set upstream [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
        set tied $upstream
    }
    $scan_out connect $net
    puts "SCAN chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    incr chain
}
