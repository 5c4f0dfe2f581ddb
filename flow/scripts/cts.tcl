# Clock tree stage: tree, macro clock pins, port budgets, setup and hold repair
source flow/scripts/load.tcl
source flow/scripts/clock_report.tcl
read_db $out/place.odb
set_dont_use $dont_use
read_sdc constraints/$design.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# Clock wires on M5
# The platform's clock estimate is an average of 51 ohm/um, while the tree
# is routed mostly on M5 at 19.
set_wire_rc -clock -layer M5

# Macro clock pins leave the tree
# The builder would put SRAMs and lanes on a macro tree of their own. They
# are hung on the register tree afterwards at a chosen arrival instead.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend macro_pins [list $inst [[$pin getNet] getName]]
    $pin disconnect
}

# Root clock gates at the clock entry
# The unit gates of the RTL (csi_cg instances, cg_*) that hang straight on
# a clock port are moved next to it, so that each unit's tree starts from
# the root and the gate's own clock is early. Their enables are timed
# against that early clock. Fine gates stay with their registers.
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni {clk hclk}} {
        continue
    }
    set entry [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {([$entry xMin] + [$entry xMax]) / 2}]
    set y [expr {([$entry yMin] + [$entry yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + 2000), [$core xMax] - 12000)}]
    set y [expr {min(max($y, [$core yMin] + 2000), [$core yMax] - 12000)}]
    set slot 0
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![regexp {(^|[./])cg_\w+/icg$} [$inst getName]]} {
            continue
        }
        $inst setLocation [expr {$x + ($slot % 4) * 2500}] [expr {$y + ($slot / 4) * 1080}]
        incr slot
        incr moved
    }
}
puts "cts: $moved root clock gates moved to their clock entry"
detailed_placement

# Tree
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -root_buf BUFx12_ASAP7_75t_SL
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macro clock arrivals
# A lane is hung where the tree's arrival plus the lane's own insertion
# delay meets the mean register arrival, so lane and engine registers see
# the same edge. An SRAM is hung about 60 ps ahead of the registers, which
# helps its 50 ps input hold and gives its long read path that time.
if {[llength $macro_pins] > 0} {
    set lane_insertion 0.0
    if {[info exists ::env(LANE_CLOCK)]} {
        set channel [open $::env(LANE_CLOCK)]
        foreach line [split [read $channel] "\n"] {
            if {[lindex $line 0] eq "clk"} {
                set lane_insertion [dict get [lrange $line 1 end] late_mean]
            }
        }
        close $channel
    }
    set sram_lead 60.0

    set register_late {}
    foreach pin [sta::all_registers -clock_pins] {
        lappend register_late [get_property $pin arrival_max_rise]
    }
    set register_mean [expr {[tcl::mathop::+ {*}$register_late] / [llength $register_late]}]

    foreach entry $macro_pins {
        lassign $entry inst root_name
        if {[[$inst getMaster] getName] eq "csi_lane"} {
            set target [expr {$register_mean - $lane_insertion}]
        } else {
            set target [expr {$register_mean - $sram_lead}]
        }

        # Candidates: the root net and every net that a tree buffer drives
        set best [$block findNet $root_name]
        set best_error [expr {abs($target)}]
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
            set arrival [get_property $pin arrival_max_rise]
            if {abs($arrival - $target) < $best_error} {
                set best $net
                set best_error [expr {abs($arrival - $target)}]
            }
        }
        [$inst findITerm clk] connect $best
        puts [format "macro clock: %s on %s, target %.1f ps, off by %.1f ps" \
            [$inst getName] [$best getName] $target $best_error]
    }
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report $out/clock.txt
write_db $out/cts_tree.odb

# Repair
# Hold is repaired to 10 ps, since flat timing reads a block's hold a few
# ps worse than the block alone.
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 4
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $out/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $out/cts_hold.rpt
report_design_area

write_db $out/cts.odb
