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
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/csi_lane.lef
}
