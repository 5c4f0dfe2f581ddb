# Lane views for the engine: Liberty for one corner per session, and the LEF abstract
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
set corner $::env(VIEW_CORNER)

source $platform/liberty_suppressions.tcl
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_db $out/final.odb

# The views mode leaves out the input driver, whose delay the model would
# otherwise add to every arc. The arcs take in the lane's own clock tree.
set csi_mode views
set ::clock_tree_built 1
read_sdc constraints/csi_lane.sdc
set_propagated_clock [all_clocks]
read_spef $out/final.spef

write_timing_model -scene $corner -library_name csi_lane_$corner $out/csi_lane_$corner.lib
# Abstract
# Each obstruction is widened to the whole die, so that the abstract
# depends on the outline and pins only and a change of the lane's routing
# does not move the engine's floorplan.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/csi_lane.lef
    set die [[ord::get_db_block] getDieArea]
    set full [format "RECT 0 0 %.3f %.3f ;" [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
    set channel [open $out/csi_lane.lef]
    set lef [read $channel]
    close $channel
    set start [string first "  OBS" $lef]
    set obstructions [regsub -all {RECT [^;]*;} [string range $lef $start end] $full]
    set channel [open $out/csi_lane.lef w]
    puts -nonewline $channel "[string range $lef 0 [expr {$start - 1}]]$obstructions"
    close $channel
}
