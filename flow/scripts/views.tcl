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
# Early views come from the placed lane, with estimated wires and an
# unbuilt clock tree, for the engine's placement only.
set early [info exists ::env(VIEW_DB)]
if {$early} {
    read_db $::env(VIEW_DB)
} else {
    read_db $out/final.odb
}

# The views mode leaves out the input driver, whose delay the model would
# otherwise add to every arc. The arcs take in the lane's own clock tree,
# and the early views, with no tree yet, take an ideal clock.
set csi_mode views
if {$early} {
    read_sdc constraints/csi_lane.sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_sdc constraints/csi_lane.sdc
    set_propagated_clock [all_clocks]
    read_spef $out/final.spef
}

write_timing_model -scene $corner -library_name csi_lane_$corner $out/csi_lane_$corner.lib
# Abstract check
# The engine was floorplanned on the abstract written from the lane's power
# grid (flow/scripts/lane_lef.tcl). The routed lane must give the same one,
# or the engine's floorplan does not fit the lane it instantiates.
if {$corner eq "slow" && !$early} {
    source flow/scripts/abstract.tcl
    write_lane_abstract $out/csi_lane_routed.lef
    set channel [open $out/csi_lane.lef]
    set planned [read $channel]
    close $channel
    set channel [open $out/csi_lane_routed.lef]
    set routed [read $channel]
    close $channel
    # KLayout reads every LEF beside the DEF, so the copy must not stay
    file delete $out/csi_lane_routed.lef
    if {$planned ne $routed} {
        error "views: the routed lane's abstract differs from build/csi_lane/csi_lane.lef"
    }
}
