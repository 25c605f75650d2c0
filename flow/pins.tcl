# PINS OF RELEASE 1.1
# The revision drops into the place of release 1.1, so every signal pin takes the shape that 1.1's abstract gives it,
# placed as firmly as the pin placer places them, and no port may be left over on either side.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set placed [dict create]
foreach line [split [exec python3 $::env(FLOW_DIR)/lef_pins.py $::env(PIN_ABSTRACT)] \n] {
    lassign [split $line \t] name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "$::env(PIN_ABSTRACT) has pin $name, which the design lacks" }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "no layer $layer_name for pin $name" }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
        [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
    $pin setPlacementStatus FIRM
    dict set placed $name 1
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} { error "port [$bterm getName] has no pin in $::env(PIN_ABSTRACT)" }
}
puts "PINS [dict size $placed] signal pins placed as in $::env(PIN_ABSTRACT)"
