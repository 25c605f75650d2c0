set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set srams [find_srams]
set banks [dict get $srams banks]
set grid_buffer [dict get $srams grid]

set core [$block getCoreArea]
set master [[dict get $banks 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set channel [expr {round($::env(LUT_CHANNEL) * $dbu)}]

# LUT ROW
# Flush with the core's south and east edges, banks 0 to 7 from west to east. Each pair faces its channel:
# bank 2p is mirrored so that its pins face east, bank 2p+1 keeps its pins on the west. Pairs stand back to back.
set x [expr {[$core xMax] - 8 * $width - 4 * $channel}]
set y [$core yMin]
for {set pair 0} {$pair < 4} {incr pair} {
    set east_facing [dict get $banks [expr {2 * $pair}]]
    set west_facing [dict get $banks [expr {2 * $pair + 1}]]
    $east_facing setOrient MY
    $east_facing setLocation $x $y
    set x [expr {$x + $width + $channel}]
    $west_facing setOrient R0
    $west_facing setLocation $x $y
    set x [expr {$x + $width}]
}

# GRID BUFFER
# At the north-west corner of the core, west of the LUT row, with its pins facing east toward the local unit.
$grid_buffer setOrient MY
$grid_buffer setLocation [$core xMin] [expr {[$core yMax] - $height}]

foreach inst [concat [dict values $banks] $grid_buffer] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "MACRO %-50s %-3s at %9.3f %8.3f" [$inst getName] [$inst getOrient] \
              [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
