# ECO stage: timing repair on the routed database against extracted parasitics
# The routed database is extracted and timed at both corners, and the clock
# spread is trimmed by Vt swaps of clock cells. If setup or hold misses,
# the resizer repairs it, only new and resized cells are legalized, the
# wires of every net whose pins changed or moved are destroyed, and the
# router routes them again. A routed database that meets timing with
# nothing to trim or rename is passed on unchanged, byte for byte.
source flow/scripts/load.tcl
source flow/scripts/net_names.tcl
source flow/scripts/clock_trim.tcl
read_db $out/route.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# extract.tcl renames the same objects in its own session
set renamed [escape_stray_slashes $block]
set top_layer [dict get {csi_lane M5 csi_engine M7} $design]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# A miss at either corner starts the repair. Hold is then repaired to a
# small margin, as in the earlier stages, since flat timing reads a
# block's hold a few ps worse than the block alone.
set hold_margin 5.0

# Parasitics come from an extraction in a session of its own (extract.tcl).
proc extracted_timing {db spef} {
    set ::env(EXTRACT_DB) $db
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -no_splash -threads [thread_count] -exit flow/scripts/extract.tcl \
        > [file rootname $spef].log 2>@1
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    set setup [expr {[sta::worst_slack -max]}]
    set hold [expr {[sta::worst_slack -min]}]
    puts [format "eco: %s setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" [file tail $spef] \
        $setup $hold [expr {[sta::total_negative_slack -max]}]]
    return [list $setup $hold]
}

# Liberty slew and capacitance limits count as misses too. In r19 the
# routed engine met setup and hold after the swaps, but sign-off failed its
# electrical check on one net, place8629/Y to report/_5021_/A2 and
# place8628/A, 123 um of wire with 34.3 fF: 152.6 ps at the driver and
# 378.8 ps at the far load at SS against the 320 ps limit. The wire alone
# gives about 350 ps there, so no swap of the driver mends it; only a
# buffer along the net does.
proc limit_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

lassign [extracted_timing $out/route.odb $out/eco_before.spef] setup hold
set limits [limit_misses]
puts "eco: $limits slew and capacitance misses on the extraction"

# Clock spread trim (clock_trim.tcl), ahead of the repairs, which then
# time the trimmed tree. The limit is 5 ps inside the goal of 50 ps that
# scripts/clock_figures.sh judges on the final extraction.
set trims [trim_clock_spread clk 45.0 3.0 40]
if {$trims > 0} {
    sta::delays_invalid
    sta::arrivals_invalid
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set limits [limit_misses]
    puts [format "eco: %d clock cells swapped, setup %.1f ps, hold %.1f ps, %d slew and capacitance misses" \
        $trims $setup $hold $limits]
}
if {$setup >= 0.0 && $hold >= 0.0 && $limits == 0} {
    if {$trims == 0 && $renamed == 0} {
        puts "eco: timing met, routed database passed on"
        # a copy keeps its source's time, which make would take for stale
        file copy -force $out/route.odb $out/eco.odb
        file mtime $out/eco.odb [clock seconds]
    } else {
        puts "eco: timing met, no wire changed"
        write_db $out/eco.odb
    }
    exit
}

# Snapshot of every instance ahead of the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Vt swaps first
# In the kit's LEF the three Vt flavours of a cell share size and pins, so a
# swap needs no new wire. If the swaps meet setup and hold is met already,
# the database is passed on with no reroute. repair_timing crashes on a
# routed database unless incremental global routing is open.
proc vt_shares {} {
    set counts {L 0 R 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]
                && ![string match FILLER* [[$inst getMaster] getName]]
                && ![string match TAP* [[$inst getMaster] getName]]} {
            dict incr counts $flavour
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    return [format "LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" [expr {100.0 * [dict get $counts L] / $total}] \
        [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts SL] / $total}]]
}

remove_fillers
global_route -start_incremental

# Detailed wires stay off the nets while the repair works
# Ending the incremental global route destroys the detailed wires of every
# net that it takes as changed, a Vt swap's nets included, although a swap
# keeps the footprint and the pins. In r20f's engine the 56 hold swaps cost
# 182 nets their wires that way, besides the 13 nets of the one limit
# buffer, and all 195 went to the eco reroute. Every wire is detached from
# its net here and put back once the repair is done; only the nets that
# the repair really changed lose theirs (attach_wires).
set detached {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        dict set detached [$net getName] [list $net $wire]
    }
}
proc attach_wires {unwire} {
    global block detached
    set attached 0
    set dropped 0
    dict for {name entry} $detached {
        lassign $entry net wire
        if {[$block findNet $name] ne $net || [dict exists $unwire $name] || [$net getWire] ne "NULL"} {
            odb::dbWire_destroy $wire
            incr dropped
        } else {
            $wire attach $net
            incr attached
        }
    }
    set detached {}
    puts "eco: $attached wires put back, $dropped dropped"
}
repair_timing -setup -sequence "vt_swap" -skip_pin_swap -skip_gate_cloning -skip_size_down \
    -skip_buffering -skip_buffer_removal -skip_last_gasp -max_passes 4
set swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr swaps
    }
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: %d Vt swaps for setup, setup %.1f ps, hold %.1f ps, %s" $swaps $setup $hold [vt_shares]]

# Hold by Vt swaps
# A hold miss on the routed database is mended first by slower flavours on
# its own path (SLVT to LVT, LVT to RVT), which keep the footprint and the
# pins, so that no wire changes. In r16 the eco stage mended 65 hold misses
# with 57 buffers instead, and the reroute of their nets stopped with
# DRT-1231 in every attempt. Each round reads the failing paths, then walks
# each one from its endpoint back to its launching register, and swaps
# every cell on the way whose output still has the setup guard, until the
# endpoint meets the margin. A cell swapped twice goes from SLVT to RVT.
# If the endpoint still misses, its capture flop is swapped too, where the
# flop's outputs and its data pin keep the guard. In r18 the Vt swaps on
# the paths left the engine's hold at -0.3 ps at FF, on a path whose cells
# were all RVT already, and the stage went on to buffers and a whole-die
# reroute; swapping that path's capture flop from LVT to RVT gave it
# +3.4 ps with setup unchanged, in a scratch session on the routed database.
# After replace_cell the search's running worst slack keeps stale entries
# (a scratch session on r16's routed engine read -1545.7 ps of setup after
# 68 swaps, where a full path search read +1.8 ps), so each round ends by
# invalidating the arrivals before the worst slacks are read.
proc slower_flavour {master} {
    if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour]} {
        return [expr {$flavour eq "SL" ? "${base}L" : "${base}R"}]
    }
    return ""
}

proc endpoint_hold {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports $name]
    }
    return [get_property $object slack_min]
}

proc hold_vt_swaps {margin guard rounds} {
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
        # Path ends and driver pins are read out before any timing query,
        # which would invalidate them.
        set work {}
        foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                -group_path_count 5000 -endpoint_path_count 1] {
            set drivers {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {![$pin is_top_level_port] && [$pin is_driver]} {
                    lappend drivers [get_full_name $pin]
                }
            }
            lappend work [list [get_full_name [get_property $path endpoint]] [lreverse $drivers]]
        }
        if {[llength $work] == 0} {
            break
        }
        set swapped 0
        foreach entry $work {
            lassign $entry endpoint drivers
            foreach name $drivers {
                if {[endpoint_hold $endpoint] >= $margin} {
                    break
                }
                set pin [get_pins $name]
                set inst [$pin instance]
                set slower [slower_flavour [get_property $inst ref_name]]
                if {$slower eq "" || [get_property $pin slack_max] < $guard} {
                    continue
                }
                replace_cell $inst $slower
                incr swapped
            }
            # The capture register itself, once its path has no faster
            # cell left. A slower flop's hold time at D or SI can be shorter
            # or longer, so the swap stays only where the endpoint gains.
            set pin [get_pins -quiet $endpoint]
            if {$pin eq "" || [endpoint_hold $endpoint] >= $margin} {
                continue
            }
            set inst [$pin instance]
            set master [get_property $inst ref_name]
            set slower [slower_flavour $master]
            if {$slower eq "" || ![regexp {^(ASYNC_DFF|DFF|SDF)} $master]
                    || [get_property $pin slack_max] < $guard} {
                continue
            }
            set room 1
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                if {[get_property $output slack_max] < $guard} {
                    set room 0
                }
            }
            if {$room} {
                set held [endpoint_hold $endpoint]
                replace_cell $inst $slower
                if {[endpoint_hold $endpoint] > $held} {
                    incr swapped
                } else {
                    replace_cell $inst $master
                }
            }
        }
        sta::delays_invalid
        sta::arrivals_invalid
        puts [format "eco: hold round %d by Vt swaps, %d paths, %d swaps, hold %.1f ps, setup %.1f ps" \
            $round [llength $work] $swapped [sta::worst_slack -min] [sta::worst_slack -max]]
        incr total $swapped
        if {$swapped == 0} {
            break
        }
    }
    return $total
}

if {$hold < $hold_margin} {
    set hold_swaps [hold_vt_swaps $hold_margin 15.0 8]
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "eco: %d Vt swaps for hold, setup %.1f ps, hold %.1f ps, %s" $hold_swaps $setup $hold [vt_shares]]
}
if {$setup >= 0.0 && $hold >= 0.0 && $limits == 0} {
    puts "eco: met by Vt swaps, no wire changed"
    attach_wires {}
    write_db $out/eco.odb
    exit
}

# Upsizing and hold buffers, with a reroute of their nets
# On the engine of r12 every repair_timing sequence with buffering stopped
# on a net that it could not rebuild (RSZ-0074). If the repair stops, the
# routed database with its swaps is passed on and the final stage's reports
# show the misses.
# Slew and capacitance first, one buffer a net
# repair_design stops on this database with RSZ-0074 (a net it cannot
# rebuild from global routes), as it did in r19b. Each net with a pin over
# its limit gets one buffer instead, halfway between its driver and the
# loads over the limit, which it then drives. Only the nets of pins over
# the limit are touched: in r19 17 pins lay over 304 ps and 134 over
# 272 ps, and a margin would have rebuffered and rerouted their nets too.
proc limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    if {[llength $pins] != [limit_misses]} {
        error "eco: [llength $pins] violating pins read from the report, [limit_misses] counted"
    }
    return [lsort -unique $pins]
}

source flow/scripts/buffer_loads.tcl

if {$limits > 0} {
    set far {}
    foreach name [limit_violators] {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        set loads {}
        if {[get_property $pin direction] eq "input"} {
            set loads [list $pin]
        } else {
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                lappend loads $load
            }
        }
        dict lappend far [get_full_name $net] {*}$loads
    }
    set added 0
    dict for {name loads} $far {
        set driver [lindex [get_pins -of_objects [get_nets $name] -filter "direction == output"] 0]
        set buffer eco_limit_$added
        lassign [buffer_loads $driver $loads $buffer] x y
        puts [format "eco: %s on %s at (%.1f, %.1f) drives %d loads" $buffer $name $x $y [llength $loads]]
        incr added
    }
    sta::delays_invalid
    sta::arrivals_invalid
    puts [format "eco: %d limit buffers, %d slew and capacitance misses left, setup %.1f ps, hold %.1f ps" \
        $added [limit_misses] [sta::worst_slack -max] [sta::worst_slack -min]]
}
# Setup and hold repair only where the swaps left a miss, so that a repair
# for the limits alone adds no hold buffer for the margin.
set setup_repair [expr {[sta::worst_slack -max] < 0.0}]
set hold_repair [expr {[sta::worst_slack -min] < 0.0}]
if {[catch {
    if {$setup_repair} {
        repair_timing -setup -sequence "sizeup" -skip_pin_swap -skip_gate_cloning -skip_size_down \
            -skip_buffering -skip_buffer_removal -skip_last_gasp -max_passes 4
    }
    if {$hold_repair} {
        repair_timing -hold -hold_margin $hold_margin
    }
} message]} {
    puts "eco: repair stopped ($message), routed database passed on with its Vt swaps"
    attach_wires {}
    write_db $out/eco.odb
    exit
}

# Hold misses that repair_timing leaves
# On global-route parasitics the engine of r13 kept 27 ps hold misses on
# scan inputs that repair_timing gave up on (RSZ-0064). Each endpoint still
# short of the margin gets one buffer at its pin a round, as long as its
# setup slack leaves room. The path ends are read out first, because a
# later timing query invalidates them.
for {set round 0} {$hold_repair && $round < 6} {incr round} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
            -group_path_count 500 -endpoint_path_count 1] {
        lappend misses [get_full_name [get_property $path endpoint]]
    }
    set added 0
    foreach name $misses {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin slack_max] < 40.0} {
            continue
        }
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set buffer eco_hold_${round}_$added
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
            -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
            -buffer_name $buffer -net_name ${buffer}_net
        incr added
    }
    puts [format "eco: hold round %d, %d buffers at endpoints, hold %.1f ps, setup %.1f ps" \
        $round $added [sta::worst_slack -min] [sta::worst_slack -max]]
    if {$added == 0} {
        break
    }
}

# Only new and resized cells move in legalization. A Vt swap keeps the
# footprint and the pins, so it needs neither a move nor new wires.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} footprint
    return $footprint
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {[dict exists $before $name]
            && [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]
            && $status in {PLACED FIRM}} {
        $inst setPlacementStatus LOCKED
        lappend locked [list $inst $status]
    }
}
detailed_placement
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

# Nets whose pins are new, resized, moved or gone lose their wires
set touched {}
set changed_rows {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] old_master x y
        if {[list $x $y] eq [$inst getLocation] && [footprint $old_master] eq [footprint $master]} {
            if {$old_master ne $master} {
                incr swapped
            }
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
    set box [$inst getBBox]
    dict lappend changed_rows [$box yMin] [list [$box xMin] [$box xMax]]
}

# Cells beside a changed cell
# In r16 the router stopped with DRT-1231 on the scan input of a flop that
# the repair had not touched, next to a new hold buffer, because the flop's
# old wires left no access point that fitted the new neighbour. The nets of
# every cell within 1 um of a changed cell, in its row and the rows above
# and below, lose their wires too. Clock nets keep theirs, so that the
# tree's wiring stays as timed.
set row_height 270
set reach 1000
set neighbours 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach y [list [$box yMin] [expr {[$box yMin] - $row_height}] [expr {[$box yMin] + $row_height}]] {
        if {![dict exists $changed_rows $y]} {
            continue
        }
        foreach span [dict get $changed_rows $y] {
            lassign $span low high
            if {[$box xMax] >= $low - $reach && [$box xMin] <= $high + $reach} {
                set near 1
                break
            }
        }
        if {$near} {
            break
        }
    }
    if {!$near || [[$inst getMaster] isBlock]} {
        continue
    }
    incr neighbours
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set touched [$net getName] $net
        }
    }
}
puts "eco: $neighbours cells beside changed cells"
set removed 0
dict for {name spec} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
# A removed buffer leaves its two nets merged into one, which keeps the
# name of one of them: every net with no wire or an open wire is routed
# again anyway.
puts "eco: $swapped Vt swaps, [dict size $touched] nets rerouted, $removed cells removed, [vt_shares]"
global_route -end_incremental
attach_wires $touched

# Detailed route in sessions of their own (eco_route.tcl)
# r16's reroute stopped twice with DRT-1231 on the scan input of a flop
# that the repair had not touched, whose net kept its old wires. When the
# router stops so, the nets on every signal pin of each instance that it
# names lose their wires as well, and the route starts again from the
# repaired database, at most four times. Clock nets keep their wires. The
# repair session stays open meanwhile, so the router's session is the only
# large one.
write_db $out/eco_unrouted.odb
set ::env(ECO_UNROUTED) $out/eco_unrouted.odb
set ::env(ECO_ROUTED) $out/eco_routed.odb
set ::env(ECO_UNWIRE) $out/eco_unwire.txt
file delete -force $out/eco_routed.odb $out/eco_unwire.txt
set unwire {}
for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set failed [catch {exec openroad -no_init -no_splash -threads [thread_count] -exit \
        flow/scripts/eco_route.tcl > $out/eco_route_$attempt.log 2>@1} message]
    if {!$failed && [file exists $out/eco_routed.odb]} {
        puts "eco: reroute attempt $attempt finished"
        break
    }
    set channel [open $out/eco_route_$attempt.log]
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$pins eq ""} {
        error "eco: reroute attempt $attempt stopped without DRT-1231 (see $out/eco_route_$attempt.log)"
    }
    set added 0
    foreach {line pin} $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: DRT-1231 names $pin, whose instance is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"
                    && ![dict exists $touched [$net getName]] && [lsearch -exact $unwire [$net getName]] < 0} {
                lappend unwire [$net getName]
                incr added
            }
        }
        puts "eco: reroute attempt $attempt stopped with DRT-1231 on $pin"
    }
    if {$added == 0} {
        error "eco: DRT-1231 again on pins whose nets were unwired already"
    }
    set channel [open $out/eco_unwire.txt w]
    puts $channel [join $unwire "\n"]
    close $channel
    puts "eco: $added more nets unwired for attempt [expr {$attempt + 1}]"
}
if {![file exists $out/eco_routed.odb]} {
    error "eco: the reroute stopped four times"
}

# The final stage extracts the repaired database and reports its timing.
file rename -force $out/eco_routed.odb $out/eco.odb
