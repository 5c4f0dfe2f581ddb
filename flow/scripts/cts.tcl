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
# Where a clock gate clocks nothing but the macro, as a lane's gate does,
# the gate's own clock pin is taken off and hung later instead. Such a gate
# is raised to ICGx4 like the unit gates, since it drives a macro's clock
# pin.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set mover [$inst findITerm clk]
    set net [$mover getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]
        && [llength [$net getITerms]] == 2} {
        set gate [$driver getInst]
        regexp {_ASAP7_75t_\w+$} [[$gate getMaster] getName] flavour
        $gate swapMaster [[ord::get_db] findMaster ICGx4$flavour]
        set mover [$gate findITerm CLK]
        set net [$mover getNet]
    }
    lappend macro_pins [list $inst $mover [$net getName]]
    $mover disconnect
}

# Root clock gates at the clock entry
# The unit gates of the RTL (csi_cg instances, cg_*) that hang straight on
# a clock port are moved next to it, so that each unit's tree starts from
# the root and the gate's own clock is early. Their enables are timed
# against that early clock. Fine gates go to their loads (below). A unit
# gate drives a whole unit's tree, and as ICGx1 it gave 122 ps of slew
# there, so it is raised to ICGx4.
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
        regexp {_ASAP7_75t_\w+$} [[$inst getMaster] getName] flavour
        $inst swapMaster [[ord::get_db] findMaster ICGx4$flavour]
        $inst setLocation [expr {$x + ($slot % 4) * 2500}] [expr {$y + ($slot / 4) * 1080}]
        incr slot
        incr moved
    }
}
puts "cts: $moved root clock gates moved to their clock entry"

# Fine clock gates at their registers
# Global placement puts a fine gate (one that yosys inferred inside a unit)
# beside its enable logic, since it sees no clock wire. In r16 the three
# regenerator gates stood 245 to 271 um from the centre of their registers,
# and the ICGx1 drove the builder's top buffer over 53 um. Their subtrees
# were then the latest of the engine, about 780 ps at SS on placement
# parasitics against a median of 490 ps, and the builder's latency
# balancing padded every other branch to them with 202 delay buffers. Each
# fine gate is moved to the centre of its loads and raised to ICGx2 before
# the tree is built. Root gates (on a clock port) and gates that drive a
# macro's clock pin stay as they are.
set fine 0
set fine_distance 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    if {$clock_net eq "NULL" || $gated eq "NULL" || [llength [$clock_net getBTerms]] > 0} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set loads 0
            break
        }
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
    }
    if {$loads == 0} {
        continue
    }
    set x [expr {$sum_x / $loads}]
    set y [expr {$sum_y / $loads}]
    lassign [$inst getLocation] old_x old_y
    set fine_distance [expr {max($fine_distance, (abs($x - $old_x) + abs($y - $old_y)) / 1000.0)}]
    $inst setLocation $x $y
    regexp {_ASAP7_75t_\w+$} $master flavour
    if {[string match ICGx1_* $master]} {
        $inst swapMaster [[ord::get_db] findMaster ICGx2$flavour]
    }
    incr fine
}
puts [format "cts: %d fine clock gates moved to their loads, the farthest by %.1f um" $fine $fine_distance]
detailed_placement

# Tree
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -root_buf BUFx12_ASAP7_75t_SL

# Far register sinks get a buffer of their own
# The builder's H-tree leaves some registers far from the buffer that
# drives them. In r12 such leaves were up to 124 um long and gave 180 ps of
# clock slew at TT. Moving the leaf buffer to its sinks (r13) only moved the
# long wire upstream, onto nets that also fed nearby registers. Instead, the
# sinks over 30 um from the driver are split off behind a buffer at their
# centre, and the long wire then carries one input pin. Behind a buffer the
# new buffer is fed from the same net as that buffer, so its registers keep
# about the arrival of their old neighbours. Behind a clock gate it stays on
# the gate's output, which keeps the gating. Clock gates themselves are not
# split off: in r14 a root gate split this way hung a long wire on a net of
# the macro tree, which global routing made 60 ps slower than estimated.
set split 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
        continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
                || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 30000} {
            lappend far [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {[llength $far] > 0} {
        set x [expr {$sum_x / [llength $far] / 1000.0}]
        set y [expr {$sum_y / [llength $far] / 1000.0}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $far -location [list $x $y] \
            -buffer_name clksplit_$split -net_name clksplit_${split}_net
        set source [$driver getInst]
        if {[string match BUF* [[$source getMaster] getName]]} {
            set buffer [[[[sta::sta_to_db_pin [lindex $far 0]] getNet] getFirstOutput] getInst]
            set input [$buffer findITerm A]
            $input disconnect
            $input connect [[$source findITerm A] getNet]
        }
        incr split
    }
}
puts "cts: $split far sink groups split off behind buffers"

# No long clock wires
# A clock wire's delay grows with the square of its length, so a long net
# is where the estimate and the routed wire part most. In r14 a delay
# buffer of the builder drove a net 187 um across that global routing made
# 279 um long, and the whitening and report registers behind it came out
# about 86 ps later than estimated. Every clock net is cut to 60 um or less
# before the tree is balanced, so that the balance rests on short wires.
repair_clock_nets -max_wire_length 60
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock pins hung at a chosen arrival
# After the tree, the clock pins of macros and of port registers are moved
# to the tree net whose arrival meets a target. A pin moves only within the
# buffered tree of its own clock gate, so gating is kept.
proc buffer_driven {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        return $inst
    }
    return ""
}

proc buffer_tree {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        # dummy loads of the builder drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            lappend nets {*}[buffer_tree $output]
        }
    }
    return $nets
}

proc net_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0.0
    }
    set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    return [get_property [sta::find_pin $name] arrival_max_rise]
}

proc tree_root {net} {
    while {[set buffer [buffer_driven $net]] ne ""} {
        set net [[$buffer findITerm A] getNet]
    }
    return $net
}

# Tree nets of a root with their drivers' places and arrivals, kept so that
# many pins of one gate's tree cost one timing query a net
proc tree_nets {root} {
    global tree_cache
    set key [$root getName]
    if {![info exists tree_cache($key)]} {
        set nets {}
        foreach net [buffer_tree $root] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            lassign [[$driver getInst] getLocation] x y
            lappend nets [list $net $x $y [net_arrival $net]]
        }
        set tree_cache($key) $nets
    }
    return $tree_cache($key)
}

# The tree net driven within reach of the pin whose arrival, with the wire
# to the pin at 0.25 ps/um (about what M5 with repair buffers gives), comes
# closest to the target. A net beyond reach counts its distance as error.
proc nearest_arrival {root pin_box target reach} {
    set best ""
    set best_error 1e9
    foreach entry [tree_nets $root] {
        lassign $entry net x y arrival
        set distance [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / 1000.0}]
        set error [expr {abs($arrival + 0.25 * $distance - $target) + ($distance > $reach ? $distance : 0.0)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    return [list $best $best_error]
}

proc pin_arrival {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    return [get_property [sta::find_pin $name] arrival_max_rise]
}

proc mean_register_arrival {clock} {
    set late {}
    foreach pin [sta::all_registers -clock_pins] {
        set cell [[[$pin instance] cell] name]
        if {[string match fakeram* $cell] || $cell eq "csi_lane"} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq $clock} {
            lappend late [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $late] == 0} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
}

# Register tree balancing
# The builder balances the subtrees of the clock gates only coarsely. On
# the engine of r13 the clk registers saw 453 to 594 ps at the slow corner
# as built, and hold repair then added 11,161 buffers. Each round, every
# tree net whose registers all arrive early gets copies of its driver in
# front of its loads, as high up the tree as the latest of those registers
# allows. The first copy takes over the load and adds about the driver's
# own delay, and any further copy drives a single pin and adds less, so a
# round never overshoots and the next round measures again. The aim is the
# latest register less the tolerance, so every register ends within twice
# the tolerance of the latest.
proc clock_source_net {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Clock pins of the registers on one clock, macros and gates aside, with
# their late arrivals
proc register_arrivals {clock} {
    set result {}
    foreach pin [sta::all_registers -clock_pins] {
        set cell [[[$pin instance] cell] name]
        if {[string match fakeram* $cell] || $cell eq "csi_lane" || [string match ICG* $cell]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
            continue
        }
        lappend result [list $pin [get_property $pin arrival_max_rise]]
    }
    return $result
}

proc balance_clock {clock rounds tolerance gate_buffer gate_delay trim_buffer {quantile 1.0}} {
    global block
    set target ""
    for {set round 0} {$round < $rounds} {incr round} {

        # Register arrivals, summed into every tree net above them
        set stats {}
        set parent {}
        set children {}
        set roots {}
        set arrivals {}
        foreach entry [register_arrivals $clock] {
            lassign $entry pin arrival
            lappend arrivals $arrival
            set net [[sta::sta_to_db_pin $pin] getNet]
            while {$net ne "NULL"} {
                set name [$net getName]
                if {[dict exists $stats $name]} {
                    lassign [dict get $stats $name] count sum low high
                    dict set stats $name [list [incr count] [expr {$sum + $arrival}] \
                        [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
                } else {
                    dict set stats $name [list 1 $arrival $arrival $arrival]
                }
                if {[dict exists $parent $name]} {
                    set net [dict get $parent $name]
                    continue
                }
                set driver [$net getFirstOutput]
                set up "NULL"
                if {$driver ne "NULL"} {
                    set master [[[$driver getInst] getMaster] getName]
                    if {[string match BUF* $master] || [string match ICG* $master]} {
                        set up [clock_source_net [$driver getInst]]
                    }
                }
                dict set parent $name $up
                if {$up eq "NULL"} {
                    lappend roots $net
                } else {
                    dict lappend children [$up getName] $net
                }
                set net $up
            }
        }
        if {[llength $arrivals] == 0} {
            return
        }
        if {$target eq ""} {
            set sorted [lsort -real $arrivals]
            set index [expr {min([llength $sorted] - 1, int($quantile * [llength $sorted]))}]
            set target [expr {[lindex $sorted $index] - $tolerance}]
        }
        if {$::clock_parasitics eq "global_routing"} {
            global_route -start_incremental
        }

        # Top down, the highest nets whose registers are all early
        set queue $roots
        set inserted 0
        set shifted 0
        while {[llength $queue] > 0} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            set name [$net getName]
            lassign [dict get $stats $name] count sum low high
            set mean [expr {$sum / $count}]
            set shift [expr {min($target - $mean, $target + $tolerance - $high)}]
            set driver [$net getFirstOutput]
            set copies 0
            if {$driver ne "NULL" && $mean < $target - $tolerance / 2} {
                set source [$driver getInst]
                set master [[$source getMaster] getName]
                if {[string match BUF* $master]} {
                    set cell $master
                    set delay [expr {[pin_arrival [$source findITerm Y]] - [pin_arrival [$source findITerm A]]}]
                } else {
                    set cell $gate_buffer
                    set delay $gate_delay
                }
                set copies [expr {int(floor($shift / $delay + 0.25))}]
            }
            # A net whose latest register is already past the aim cannot
            # take a copy, but its early branches can. In r17's balance on
            # global routes the negative count stopped the walk at the top
            # net, and no buffer went in ahead of 11,650 registers (638.4 to
            # 811.5 ps at SS). With the count held at zero, the same tree
            # in a scratch session ended at 774.0 to 808.9 ps.
            if {$copies < 0} {
                set copies 0
            }
            # A leaf early by less than its driver's delay gets a small
            # buffer ahead of its driver instead, about 12 ps at SS.
            if {$copies == 0 && ![dict exists $children $name] && $driver ne "NULL"
                    && $mean < $target - $tolerance / 2 && $shift >= 8.0} {
                set input [$source findITerm A]
                if {$input eq "NULL"} {
                    set input [$source findITerm CLK]
                }
                lassign [$source getLocation] x y
                insert_buffer -buffer_cell $trim_buffer \
                    -load_pins [get_pins [$source getName]/[[$input getMTerm] getName]] \
                    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                    -buffer_name [format "clkbal_%s_%d_%d" $clock $round $inserted] \
                    -net_name [format "clkbal_%s_%d_%d_net" $clock $round $inserted]
                incr inserted
                incr shifted $count
                continue
            }
            if {$copies == 0} {
                if {[dict exists $children $name]} {
                    lappend queue {*}[dict get $children $name]
                }
                continue
            }
            lassign [$source getLocation] x y
            for {set i 0} {$i < $copies} {incr i} {
                set loads {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                    }
                }
                set buffer [format "clkbal_%s_%d_%d" $clock $round $inserted]
                insert_buffer -buffer_cell $cell -load_pins $loads \
                    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                    -buffer_name $buffer -net_name ${buffer}_net
                incr inserted
            }
            incr shifted $count
        }
        puts [format "cts: balance round %d on %s, aim %.1f ps, registers %.1f to %.1f ps, %d buffers ahead of %d registers" \
            $round $clock $target [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $inserted $shifted]
        if {$inserted == 0} {
            if {$::clock_parasitics eq "global_routing"} {
                global_route -end_incremental -allow_congestion
            }
            break
        }
        detailed_placement
        update_parasitics
    }
}

# Parasitics after an edit, from placement or from an incremental global
# route, as the tree is judged
proc update_parasitics {} {
    if {$::clock_parasitics eq "global_routing"} {
        global_route -end_incremental -allow_congestion
    }
    estimate_parasitics -$::clock_parasitics
}
set clock_parasitics placement

balance_clock clk 10 20.0 BUFx12_ASAP7_75t_SL 30.0 BUFx2_ASAP7_75t_SL
balance_clock hclk 4 20.0 BUFx12_ASAP7_75t_SL 30.0 BUFx2_ASAP7_75t_SL

# Macro clock arrivals
# Only the engine has macros. Their hookup lives in a file of its own, so
# that the lane's tree stage does not depend on it.
if {[llength $macro_pins] > 0} {
    source flow/scripts/macro_clocks.tcl
}

# Scan chains in tree order
# Stitched by location, neighbours in a chain often hang on leaf buffers
# whose clock paths part high in the tree, and with the derate on the
# uncommon part most scan inputs then missed hold at FF. The flops of each
# chain are put in tree order instead, and the chain record is rewritten.
source flow/scripts/scan_order.tcl

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -$clock_parasitics
clock_report $out/clock.txt
foreach entry $macro_pins {
    set pin [get_pins "[[lindex $entry 0] getName]/clk"]
    puts [format "macro clock: %s arrives at %.1f ps" [[lindex $entry 0] getName] [get_property $pin arrival_max_rise]]
}
write_db $out/cts_tree.odb

# Repair
# Hold is repaired to 10 ps, since flat timing reads a block's hold a few
# ps worse than the block alone.
# No gate cloning: see place.tcl
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_gate_cloning -max_passes 4
repair_timing -hold -hold_margin 10
if {$clock_parasitics eq "global_routing"} {
    global_route -start_incremental
}
detailed_placement
check_placement -verbose

# Reports
update_parasitics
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
