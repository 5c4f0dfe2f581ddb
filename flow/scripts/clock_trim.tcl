# Clock spread trim by Vt swaps of clock cells
# The tree builder balances the register tree on placement-stage wire
# estimates. On r21's routed engine the clk registers' insertion delays at
# SS spread over 67.5 ps (703.2 to 770.6 ps) against the goal of 50: the
# regenerator's registers arrived first, behind cg_regen/icg, and the
# whitening registers last, behind long wires that no cell change can
# shorten. Every clock buffer of the tree is SLVT and every clock gate
# RVT, and in the kit's LEF the Vt flavours of a cell share size and pins,
# so a slower flavour delays a whole subtree with no new wire.
#
# Each round takes the earliest register, walks its clock path from the
# root down, and swaps the first cell that has a slower flavour and whose
# subtree stays short of the latest register by the headroom. If the swap
# carries any register of that subtree past the latest arrival, it is
# undone and the cell is left alone. The rounds end when the earliest
# register is within the limit of the latest. Registers are the clock
# pins of flops and latches with a single clock, SRAM macros, the lanes
# and clock gates apart, as scripts/clock_figures.tcl counts them. Timing
# is read on the session's parasitics at its slow corner (late arrivals).
# A scratch sta session on r21's routed engine and its extraction took the
# spread from 67.5 to 44.6 ps in 5 swaps with setup unchanged (+3.1 ps at
# SS) and hold at FF from +1.6 to +2.3 ps.

proc trim_driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

proc trim_input_of {inst} {
    foreach name {A CLK} {
        set pin [get_pins -quiet [get_full_name $inst]/$name]
        if {$pin ne ""} {
            return $pin
        }
    }
    return ""
}

proc trim_slower {master} {
    if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour]} {
        return [expr {$flavour eq "SL" ? "${base}L" : "${base}R"}]
    }
    return ""
}

# Returns the number of swaps; prints each and the spread before and after.
proc trim_clock_spread {clock limit headroom max_swaps} {
    set regs {}
    foreach pin [sta::all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
            continue
        }
        set cell [get_property [$pin instance] ref_name]
        if {[string match fakeram* $cell] || $cell eq "csi_lane" || [string match ICG* $cell]} {
            continue
        }
        lappend regs $pin
    }
    if {[llength $regs] == 0} {
        error "clock trim: no register of clock $clock"
    }
    # Clock path of each register, leaf first, and the registers under
    # each clock cell
    set chains {}
    set under {}
    for {set i 0} {$i < [llength $regs]} {incr i} {
        set cells {}
        set pin [lindex $regs $i]
        while {1} {
            set driver [trim_driver_of $pin]
            if {$driver eq "" || [$driver is_top_level_port]} {
                break
            }
            set inst [$driver instance]
            lappend cells [get_full_name $inst]
            set pin [trim_input_of $inst]
            if {$pin eq ""} {
                break
            }
        }
        lappend chains [lreverse $cells]
        foreach name $cells {
            dict lappend under $name $i
        }
    }
    set arrivals [lmap pin $regs {get_property $pin arrival_max_rise}]
    set late [tcl::mathfunc::max {*}$arrivals]
    set early [tcl::mathfunc::min {*}$arrivals]
    puts [format "clock trim: %s, %d registers, %.1f to %.1f ps, spread %.1f ps, limit %.1f ps" \
        $clock [llength $regs] $early $late [expr {$late - $early}] $limit]
    set goal [expr {$late - $limit}]
    set banned {}
    set swaps 0
    while {$swaps < $max_swaps} {
        set first [lsearch -real -exact $arrivals [tcl::mathfunc::min {*}$arrivals]]
        set earliest [lindex $arrivals $first]
        if {$earliest >= $goal} {
            break
        }
        set swapped 0
        foreach name [lindex $chains $first] {
            if {[dict exists $banned $name]} {
                continue
            }
            set inst [get_cells $name]
            set master [get_property $inst ref_name]
            set slower [trim_slower $master]
            if {$slower eq ""} {
                continue
            }
            set members [dict get $under $name]
            if {[tcl::mathfunc::max {*}[lmap j $members {lindex $arrivals $j}]] > $late - $headroom} {
                continue
            }
            replace_cell $inst $slower
            set highest -1e9
            foreach j $members {
                set value [get_property [lindex $regs $j] arrival_max_rise]
                lset arrivals $j $value
                set highest [expr {max($highest, $value)}]
            }
            if {$highest > $late} {
                replace_cell $inst $master
                foreach j $members {
                    lset arrivals $j [get_property [lindex $regs $j] arrival_max_rise]
                }
                dict set banned $name 1
                continue
            }
            incr swaps
            set swapped 1
            puts [format "clock trim: %s %s to %s, %d registers, earliest %.1f ps now %.1f ps" \
                $name $master $slower [llength $members] $earliest [lindex $arrivals $first]]
            break
        }
        if {!$swapped} {
            puts [format "clock trim: no cell left to swap above %s at %.1f ps" \
                [get_full_name [lindex $regs $first]] $earliest]
            break
        }
    }
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    puts [format "clock trim: %d swaps, %.1f to %.1f ps, spread %.1f ps" $swaps $early $late [expr {$late - $early}]]
    return $swaps
}
