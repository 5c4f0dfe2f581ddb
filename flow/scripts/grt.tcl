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

# Long nets near the slew limit
# In r19 a placement buffer drove two loads 123 um away across the channel
# between the lanes. The estimate here passed it with the margin, but the
# extraction read 378.8 ps at SS against 320, since a wire's own slew grows
# with the square of its length and the estimate's error with it. A
# length bound in repair_design (r20: 80 um at placement and here, then
# 100 um here alone) made the setup repair that follows blow up at a clock
# gate enable (-514.6 ps) and stopped this stage both times. Instead, each
# net longer than 100 um (half perimeter) whose loads see more than 150 ps
# on this estimate gets one buffer, halfway between the driver and those
# loads, which it then drives.
source flow/scripts/buffer_loads.tcl
set long_net_length 100.0
set long_net_slew 150.0
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    set driver ""
    set clocked 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clocked 1
        }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || $clocked || [llength [$net getBTerms]] > 0} {
        continue
    }
    set box [$net getTermBBox]
    set length [expr {([$box dx] + [$box dy]) / 1000.0}]
    if {$length <= $long_net_length} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [$iterm getName]]
            if {[get_property $pin slew_max] > $long_net_slew} {
                lappend loads $pin
            }
        }
    }
    if {[llength $loads] > 0} {
        lappend long_nets [list [$net getName] [get_pins [$driver getName]] $loads $length]
    }
}

# insert_buffer legalizes each new buffer, and without a detailed
# placement earlier in the session it stopped with a floating point
# exception in the legalizer's macro check. Under global-route parasitics
# each insert_buffer also reroutes its nets at once, which took minutes a
# buffer on the engine, so the buffers go in on placement parasitics and
# the incremental route takes them all at its end.
set count 0
global_route -start_incremental
detailed_placement
estimate_parasitics -placement
foreach entry $long_nets {
    lassign $entry name driver loads length
    lassign [buffer_loads $driver $loads long_net_$count] x y
    puts [format "long net: %s, %.1f um, %d loads behind long_net_%d at (%.1f, %.1f)" \
        $name $length [llength $loads] $count $x $y]
    incr count
}
puts "long nets: $count buffered"
global_route -end_incremental -allow_congestion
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
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer" \
    -skip_gate_cloning -max_passes 4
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
