# Global route stage: routing, repair on routed parasitics
source flow/scripts/load.tcl
read_db $out/cts.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Clock wires are estimated on M5, as in the tree stage, until they are routed.
set_wire_rc -clock -layer M5

# Excess hold buffers on the engine's input ports
if {$design eq "csi_engine"} {
    estimate_parasitics -placement
    source flow/scripts/hold_trim.tcl
}

# Port buffer of scan_en
# The lane's place stage buffers only its outputs, because its inputs meet
# single flops. scan_en also drives SE pins and slew buffers straight from
# its port, and sign-off's port buffer item judges it in shift mode, where
# it is not held constant, so it gets one buffer beside its pin here. The
# net from the port is kept from later repairs, as at the other ports.
set scan_net [[$block findBTerm scan_en] getNet]
set scan_loads [get_pins -of_objects [get_nets [$scan_net getName]] -filter "direction == input"]
if {[llength $scan_loads] > 1} {
    set box [[$block findBTerm scan_en] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $scan_loads -location [list $x $y] \
        -buffer_name port_scan_en -net_name port_scan_en_net
    $scan_net setDoNotTouch 1
    detailed_placement
    puts "grt: port_scan_en ahead of [llength $scan_loads] scan_en loads"
}

# Layers
# The lane routes on M2 to M5 so that the engine can cross it on M6 and M7.
# Clock nets keep to M4 and above, where the tree stage's M5 estimate holds.
set top_layer [dict get {csi_lane M5 csi_engine M7} $design]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

pin_access
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $out/congestion.rpt

# Repair on global route parasitics
# Slew and capacitance are repaired with 15% to spare: r17's sign-off read
# 16 pins up to 8% over the 320 ps slew limit at SS on extracted
# parasitics, which the repair on global routes without a margin had left.
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
# Both are repaired with margins for the shift from global route to
# extraction, so that detailed routing starts from met timing.
set setup_margin 15
set hold_margin 15
# No gate cloning: see place.tcl
# Vt swaps come first. In r25 this repair left 75 paths short, 64 of them
# from seq/start to the whitening unit's select registers through LVT and
# RVT cells, and a scratch repair with Vt swaps mended all 64 with 71 swaps.
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,unbuffer,sizeup,swap,buffer" \
    -skip_gate_cloning -max_passes 4

# Clock gates with a short enable
# The repair leaves the clock gates' flavour alone. With Vt swaps first,
# r25's engine kept one miss at this stage, -38.2 ps at the enable of the
# regenerator's gate regen/_4257_ (ICGx2, RVT), so a gate whose enable
# still misses goes to SLVT, which keeps its footprint and pins.
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 \
        -group_path_count 100 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[$endpoint is_top_level_port]} {
        continue
    }
    set gate [get_cells -of_objects $endpoint]
    if {[regexp {^(ICG.*_ASAP7_75t_)(R|L)$} [get_property $gate ref_name] -> base flavour]} {
        replace_cell $gate ${base}SL
        puts "grt: [get_full_name $gate] to ${base}SL"
    }
}
repair_timing -hold -hold_margin $hold_margin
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
set hold_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
puts "hold buffers: $hold_buffers"

# Detailed routing starts only from a global route without overflow and
# with timing met on its parasitics. Otherwise the database is kept under
# another name for a look, and the stage fails.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set overflow [expr {[file exists $out/congestion_repaired.rpt] && [file size $out/congestion_repaired.rpt] > 0}]
if {$setup < 0.0 || $hold < 0.0 || $overflow} {
    write_db $out/grt_unmet.odb
    error [format "grt: setup %.1f ps, hold %.1f ps, overflow %d: not ready for detailed routing" $setup $hold $overflow]
}
write_db $out/grt.odb
