# Lane outline and pins
# The height is fixed so that three lanes and two 14 um channels fill the
# engine core height less 16 um (222 rows, 59.94 um). The width follows
# from the cells at 60% utilization.
set margin 0.54
set height [expr {222 * 0.27}]
set width [expr {ceil(($cell_area + $macro_area) / 0.60 / $height / 0.054) * 0.054}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# Signals stay on M2 to M5, so the engine can route over the lane on M6 and M7.
set_routing_layers -signal M2-M5 -clock M2-M5

# g_*, job_* and the control inputs come from the west, res_* leave east
set_io_pin_constraint -direction input -region left:*
set_io_pin_constraint -direction output -region right:*
place_pins -hor_layers M4 -ver_layers M5
