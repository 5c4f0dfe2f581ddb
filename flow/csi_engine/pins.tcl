# Engine pins by interface
# Read by the floorplan and again by the gpl stage, which moves the pins
# next to their cells. Pin constraints are not kept in the database, so
# each stage sets them from the macro places. Left to itself the pin placer
# put all 205 re_* and ch_* pins within 22 um of the west edge, and their
# port registers and hold buffers crowded one strip behind them, so every
# pin keeps 0.9 um from the next.
set block [ord::get_db_block]

proc ports_matching {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

proc macro_x {block name} {
    return [expr {[lindex [[$block findInst $name] getLocation] 0] / 1000.0}]
}

set pin_halo 2.0
set big_width [expr {[[[$block findInst ram_nest1/g_256x128.macro] getMaster] getWidth] / 1000.0}]
set pin_right [expr {[[$block getCoreArea] xMax] / 1000.0}]
set north_start [expr {[macro_x $block ram_smp1/g_256x128.macro] + $big_width + $pin_halo}]
set south_start [expr {[macro_x $block ram_nest1/g_256x128.macro] + $big_width + $pin_halo}]
set south_end [macro_x $block lane_0]

set_io_pin_constraint -pin_names [ports_matching $block {^(re|ch)_}] -region left:*
set_io_pin_constraint -pin_names [ports_matching $block {^rpt_}] -region right:*
set_io_pin_constraint -pin_names [ports_matching $block {^(ahb_|hclk$|hresetn$)}] \
    -region [format "top:%.2f-%.2f" $north_start $pin_right]
set_io_pin_constraint -pin_names [ports_matching $block {^(clk|rst_n|test_mode|scan_)}] \
    -region [format "bottom:%.2f-%.2f" $south_start $south_end]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.9
