# Engine outline, macros and pins, laid out from west to east along the data flow

# Macros by kind
set lanes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$master getName] eq "csi_lane"} {
        regexp {lane_(\d+)} $name -> index
        lappend lanes [list $index $inst]
        continue
    }
    regexp {(ram_[a-z]+\d*)} $name -> ram
    set sram($ram) $inst
}
set lanes [lsort -integer -index 0 $lanes]
set lane_master [[lindex $lanes 0 1] getMaster]
set lane_width [expr {[$lane_master getWidth] / 1000.0}]
set lane_height [expr {[$lane_master getHeight] / 1000.0}]
set big_width [expr {[[$sram(ram_nest0) getMaster] getWidth] / 1000.0}]
set big_height [expr {[[$sram(ram_nest0) getMaster] getHeight] / 1000.0}]
set cov_height [expr {[[$sram(ram_cov0) getMaster] getHeight] / 1000.0}]
set score_width [expr {[[$sram(ram_score) getMaster] getWidth] / 1000.0}]
set score_height [expr {[[$sram(ram_score) getMaster] getHeight] / 1000.0}]

# Outline at 1.5:1 and 54%, but never lower than the lane column
set lane_channel 14.0
set column_height [expr {[llength $lanes] * $lane_height + ([llength $lanes] - 1) * $lane_channel}]
set target_area [expr {($cell_area + $macro_area) / 0.54}]
set core_height [expr {max(sqrt($target_area / 1.5), $column_height + 16.0)}]
set core_height [expr {ceil($core_height / 0.27) * 0.27}]
set core_width [expr {ceil($target_area / $core_height / 0.054) * 0.054}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

set left $margin
set bottom $margin
set right [expr {$margin + $core_width}]
set top [expr {$margin + $core_height}]

# SRAM pins sit on the west edge at R0. Each pair is mirrored so that both
# pin edges face the 15 um logic channel between the two macros.
set strip 15.0
set channel 15.0
set halo 2.0

# Estimator pair, flush south behind the west port strip
set x [expr {$left + $strip}]
place_macro -macro_name [$sram(ram_nest0) getName] -location [list $x $bottom] -orientation MY
set nest1_x [expr {$x + $big_width + $channel}]
place_macro -macro_name [$sram(ram_nest1) getName] -location [list $nest1_x $bottom] -orientation R0

# Sample pair, flush north just east of the estimator pair
set smp0_x [expr {$nest1_x + $big_width + $channel}]
set smp1_x [expr {$smp0_x + $big_width + $channel}]
set y [expr {$bottom + floor(($core_height - $big_height) / 0.27) * 0.27}]
place_macro -macro_name [$sram(ram_smp0) getName] -location [list $smp0_x $y] -orientation MY
place_macro -macro_name [$sram(ram_smp1) getName] -location [list $smp1_x $y] -orientation R0

# Covariance SRAMs stacked under the sample pair, pins on the same channel
set y [expr {$y - 2 * $halo - $cov_height}]
place_macro -macro_name [$sram(ram_cov0) getName] -location [list $smp0_x $y] -orientation MY
place_macro -macro_name [$sram(ram_cov2) getName] -location [list $smp1_x $y] -orientation R0
set y [expr {$y - 2 * $halo - $cov_height}]
place_macro -macro_name [$sram(ram_cov1) getName] -location [list $smp0_x $y] -orientation MY
place_macro -macro_name [$sram(ram_cov3) getName] -location [list $smp1_x $y] -orientation R0

# Score SRAM flush east at mid height beside the rpt_* pins, pins facing the report logic
set y [expr {$bottom + ($core_height - $score_height) / 2}]
set y [expr {floor($y / 0.27) * 0.27}]
place_macro -macro_name [$sram(ram_score) getName] -location [list [expr {$right - $score_width}] $y] -orientation R0

# Lane column, g_* facing west to the whitening unit and res_* east to the
# report unit. A 20 um channel is kept for the report logic.
set lane_x [expr {$right - $score_width - 20.0 - $lane_width}]
set lane_x [expr {floor($lane_x / 0.054) * 0.054}]
set y [expr {$bottom + 2.16}]
foreach entry $lanes {
    place_macro -macro_name [[lindex $entry 1] getName] -location [list $lane_x $y] -orientation R0
    set y [expr {$y + $lane_height + $lane_channel}]
}

# Pins by interface
source flow/csi_engine/pins.tcl
