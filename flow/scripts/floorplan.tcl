# Floorplan stage: netlist, scan flops, outline, macros, pins and taps
source flow/scripts/load.tcl

read_verilog $out/synth.v
link_design $design
set_dont_use $dont_use
puts "cells after synthesis: [llength [[ord::get_db_block] getInsts]]"

source flow/scripts/scan.tcl
puts "cells after scan replacement: [llength [[ord::get_db_block] getInsts]]"

read_sdc constraints/$design.sdc

# Starting area, macros at their full outline
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Outline, macros and pins are the level's own
source flow/$design/floorplan.tcl

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts [format "core: %.2f x %.2f um, starting utilization %.1f%%" \
    [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Well taps, 25 um apart
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

write_db $out/floorplan.odb
