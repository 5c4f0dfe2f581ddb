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

# A pin's timing property, with no value read as far away
proc pin_value {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || $value eq "INF"} {
        return 1e9
    }
    return $value
}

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

# Useful skew at clock gates whose enable still misses
# The gating check compares the enable with the gate's own clock pin,
# which the tree reaches before the registers behind the gate by the
# gate's delay and the buffers below it. In r25 the regenerator's gate
# regen/_4257_ took its clock at 546 ps at SS against 739 ps at the
# register that launches its enable, whose path crosses the die, and the
# enable missed by 15.5 ps after every repair. A gate whose enable
# misses gets small buffers ahead of its clock pin, which delay the gate
# and its registers together, one at a time while the enable misses and
# the registers' own outputs keep their setup margin. The hold repair
# below then covers what the later capture costs at the registers' inputs.
# Worst setup slack of the paths that the registers behind a gate launch
proc gated_launch_slack {gate} {
    set worst 1e9
    set nets [list [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set pin [sta::find_pin [$inst getName]/[[$output getMTerm] getName]]
                    set worst [expr {min($worst, [pin_value $pin slack_max])}]
                }
            }
        }
    }
    return $worst
}

# One buffer ahead of the clock pin of each gate whose enable has less
# than the given slack, in rounds, while the gate's registers launch with
# at least 40 ps to spare. Returns the number of buffers.
proc gate_skew {threshold rounds} {
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
        set gates {}
        foreach path [find_timing_paths -path_delay max -corner slow -slack_max $threshold \
                -group_path_count 100 -endpoint_path_count 1] {
            set endpoint [get_property $path endpoint]
            if {[$endpoint is_top_level_port]} {
                continue
            }
            set gate [get_cells -of_objects $endpoint]
            if {[string match ICG* [get_property $gate ref_name]] && [get_property $endpoint lib_pin_name] eq "ENA"} {
                lappend gates [list [get_full_name $gate] [get_property $path slack]]
            }
        }
        set inserted 0
        foreach entry $gates {
            lassign $entry gate slack
            set launch [gated_launch_slack $gate]
            if {$launch < 40.0} {
                puts [format "grt: %s enable at %.1f ps, its registers launch at %.1f ps: no skew" $gate $slack $launch]
                continue
            }
            if {$inserted == 0} {
                global_route -start_incremental
            }
            lassign [[[ord::get_db_block] findInst $gate] getLocation] x y
            set buffer [format "gate_skew_%d" $::skew_buffers]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $gate/CLK] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name $buffer -net_name ${buffer}_net
            puts [format "grt: %s enable at %.1f ps, its registers launch at %.1f ps: %s ahead of its clock" \
                $gate $slack $launch $buffer]
            incr ::skew_buffers
            incr inserted
        }
        if {$inserted == 0} {
            break
        }
        detailed_placement
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        incr total $inserted
    }
    return $total
}
set skew_buffers 0
# The enable loses more on the last incremental route, after the hold
# buffers go in, so the first pass leaves it twice the setup margin.
gate_skew [expr {2 * $setup_margin}] 4

# Hold repair, then the placement and the route brought up to date
proc repair_hold {} {
    repair_timing -hold -hold_margin $::hold_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::out/congestion_repaired.rpt
    check_placement -verbose
}
repair_hold

# A gate whose enable misses only on the last route gets its buffers now,
# and hold is repaired once more.
estimate_parasitics -global_routing
if {[gate_skew 0.0 2] > 0} {
    repair_hold
}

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
