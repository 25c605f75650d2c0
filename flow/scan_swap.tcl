set block [ord::get_db_block]
set tech_db [ord::get_db]

# Every plain flop becomes its scan twin under the same name, with the test enable on scan_en. The twin has two
# pins more, so the instance is made anew. Scan inputs are joined by location after the first global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set without_twin {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        if {![string match ICG* [$master getName]]} { lappend without_twin [$inst getName] }
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$tech_db findMaster $twin] $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "SCAN $swapped flops swapped to their scan twins"
if {[llength $without_twin]} { error "flops without a scan twin: [lrange $without_twin 0 9]" }
