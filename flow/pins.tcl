set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo $::env(MACRO_HALO)
proc microns {value} { return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]] }
proc port_names {pattern} { lmap port [get_ports $pattern] { get_full_name $port } }

set srams [find_srams]
set banks [dict get $srams banks]
set grid_box [[dict get $srams grid] getBBox]
set row_west [[[dict get $banks 0] getBBox] xMin]
set row_top [[[dict get $banks 0] getBBox] yMax]

# WEST: PIXEL INPUT
# Below the grid buffer, which stands flush with the core's west edge.
set_io_pin_constraint -pin_names [port_names pix_in_*] \
    -region left:[microns [$core yMin]]-[expr {[microns [$grid_box yMin]] - $halo}]

# EAST: PIXEL OUTPUT
# Above the LUT row, next to the output queue.
set_io_pin_constraint -pin_names [port_names pix_out_*] \
    -region right:[expr {[microns $row_top] + $halo}]-[microns [$core yMax]]

# NORTH: GRID LINK
set_io_pin_constraint -pin_names [port_names grid_*] \
    -region top:[expr {[microns [$grid_box xMax]] + $halo}]-[microns [$core xMax]]

# SOUTH: RESET AND SCAN
# West of the LUT row.
set_io_pin_constraint -pin_names [concat [port_names rst_n] [port_names scan_*]] \
    -region bottom:[microns [$core xMin]]-[expr {[microns $row_west] - $halo}]

# SOUTH: CLOCK
# In the channel of the LUT row nearest the die's centre, so that the tree is rooted near the middle.
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set clock_x ""
for {set pair 0} {$pair < 4} {incr pair} {
    set west [[[dict get $banks [expr {2 * $pair}]] getBBox] xMax]
    set east [[[dict get $banks [expr {2 * $pair + 1}]] getBBox] xMin]
    set centre [expr {($west + $east) / 2.0}]
    if {$clock_x eq "" || abs($centre - $die_centre) < abs($clock_x - $die_centre)} {
        set clock_x $centre
        set clock_channel $pair
    }
}
place_pin -pin_name clk -layer $::env(PIN_LAYER_VERTICAL) -location [list [microns $clock_x] [microns [$die yMin]]] \
    -force_to_die_boundary
puts "PINS clock in the channel of banks [expr {2 * $clock_channel}] and [expr {2 * $clock_channel + 1}] at x = [microns $clock_x]"

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)
