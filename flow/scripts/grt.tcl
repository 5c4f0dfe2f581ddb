# Global route stage: routing, repair on routed parasitics
source flow/scripts/load.tcl
read_db $out/cts.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Excess hold buffers on the engine's input ports
if {$design eq "csi_engine"} {
    estimate_parasitics -placement
    source flow/scripts/hold_trim.tcl
}

# Layers
# The lane routes on M2 to M5 so that the engine can cross it on M6 and M7.
set top_layer [dict get {csi_lane M5 csi_engine M7} $design]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

pin_access
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $out/congestion.rpt

# Repair on global route parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 4
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $out/congestion_repaired.rpt
check_placement -verbose

# Reports
estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $out/grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $out/grt_hold.rpt
report_design_area

write_db $out/grt.odb
