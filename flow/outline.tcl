set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech_db [ord::get_db]

# MEASURED AREA
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [$tech_db findMaster $twin]
        set scan_area [expr {$scan_area + [$twin_master getWidth] * [$twin_master getHeight] / double($dbu) / $dbu - $area}]
    }
}

# CORE SIZE
# The taps are estimated per row: one every TAP_DISTANCE, two end caps, and four more where macros cut the row.
set utilization [expr {$::env(UTILIZATION) / 100.0}]
set margin $::env(CORE_MARGIN)
set aspect $::env(ASPECT)
set tap_master [$tech_db findMaster $::env(TAP_CELL)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu) / $dbu}]
set row_height 0.27
set taps 0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set needed [expr {($cell_area + $scan_area + $macro_area + $taps * $tap_area) / $utilization}]
    # (aspect H - 2m)(H - 2m) = needed, for the die height H
    set b [expr {-2.0 * $margin * ($aspect + 1)}]
    set c [expr {4.0 * $margin * $margin - $needed}]
    set die_height [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
    set core_width [expr {$aspect * $die_height - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
    set taps [expr {$core_height / $row_height * ($core_width / $::env(TAP_DISTANCE) + 6)}]
}

# The core height snaps to 2.16 um, so that SRAMs flush with the core's north and south edges put their M4 pins
# on tracks. The width then follows the aspect, snapped to 0.432 um, a whole number of sites and of M5 tracks.
set core_height [expr {round($core_height / 2.16) * 2.16}]
set core_width [expr {round(($aspect * ($core_height + 2 * $margin) - 2 * $margin) / 0.432) * 0.432}]
if {$::env(CORE_SIZE) ne ""} {
    puts [format "OUTLINE the area gives a core of %.3f x %.3f um; the frozen outline holds" $core_width $core_height]
    lassign $::env(CORE_SIZE) core_width core_height
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set die_area_um [list 0 0 $die_width $die_height]
set core_area_um [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "OUTLINE cells %.1f um2, scan twins %+.1f um2, macros %.1f um2, taps about %.1f um2" \
          $cell_area $scan_area $macro_area [expr {$taps * $tap_area}]]
puts [format "OUTLINE die %.3f x %.3f um, core %.3f x %.3f um, aimed at %s%%" \
          $die_width $die_height $core_width $core_height $::env(UTILIZATION)]

initialize_floorplan -die_area $die_area_um -core_area $core_area_um -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
