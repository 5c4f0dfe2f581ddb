# Scan chain stitching by location, after global placement
package require json
package require json::write

set block [ord::get_db_block]

# Chains by clock
# The engine keeps hclk on its own chain, so that no chain crosses domains
# and no lockup latch is needed.
set chain_clocks [dict get {
    csi_lane {clk clk}
    csi_engine {clk clk clk clk clk clk clk hclk}
} $design]

# Clock root of each scan flop
# The clock net is traced back through buffers, inverters and clock gates
# to the port that feeds it.
proc clock_root {net} {
    global clock_root_of
    if {[info exists clock_root_of($net)]} {
        return $clock_root_of($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set root [clock_root [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set root [clock_root [[$inst findITerm A] getNet]]
            }
        }
    }
    set clock_root_of($net) $root
    return $root
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni $chain_clocks} {
        error "stitch: [$inst getName] is clocked from '$root', which has no chain"
    }
    set location [$inst getLocation]
    dict lappend flops $root [list [$inst getName] [lindex $location 0] [lindex $location 1]]
}

# Lane chains
# Each chain of a hardened lane joins one core chain as a segment at its
# start. Their lengths come from the lane's own stitching record.
set segments {}
set lane_lengths {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "csi_lane"} {
        continue
    }
    if {$lane_lengths eq ""} {
        set channel [open $::env(LANE_SCAN_CHAINS)]
        set record [json::json2dict [read $channel]]
        close $channel
        foreach chain [dict get $record chains] {
            lappend lane_lengths [llength [dict get $chain cells]]
        }
    }
    set index 0
    foreach length $lane_lengths {
        lappend segments [list [$inst getName] $index $length]
        incr index
    }
}
set segments [lsort -index 0 $segments]

# Chain contents
# Flops of one clock are cut into vertical stripes, one a chain, whose
# sizes leave room for the lane segments so that chains come out even.
# Within a stripe the chain snakes through 10 um bands from south to north.
set chains {}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    dict set chains $index elements {}
}
foreach clock [lsort -unique $chain_clocks] {
    set members {}
    for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
        if {[lindex $chain_clocks $index] eq $clock} {
            lappend members $index
        }
    }
    set load {}
    foreach index $members {
        dict set load $index 0
    }
    if {$clock eq "clk"} {
        set slot 0
        foreach segment $segments {
            set index [lindex $members [expr {$slot % [llength $members]}]]
            dict with chains $index {
                lappend elements [list segment {*}$segment]
            }
            dict incr load $index [lindex $segment 2]
            incr slot
        }
    }

    set sorted [lsort -integer -index 1 [dict get $flops $clock]]
    set total [expr {[llength $sorted] + [tcl::mathop::+ 0 {*}[dict values $load]]}]
    set start 0
    foreach index $members {
        set remaining [expr {[llength $members] - [lsearch $members $index]}]
        set left [expr {[llength $sorted] - $start}]
        set share [expr {int(ceil(double($total) / [llength $members])) - [dict get $load $index]}]
        set share [expr {max(0, min($share, $left - ($remaining - 1)))}]
        if {$remaining == 1} {
            set share $left
        }
        set stripe [lrange $sorted $start [expr {$start + $share - 1}]]
        incr start $share

        set ordered {}
        foreach flop $stripe {
            set band [expr {[lindex $flop 2] / 10000}]
            set key [expr {$band % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
            lappend ordered [list [lindex $flop 0] $band $key]
        }
        set ordered [lsort -integer -index 2 $ordered]
        set ordered [lsort -integer -index 1 $ordered]

        # A chain must not end on a synchronizer, whose first stage would
        # then drive the scan output.
        while {[llength $ordered] > 1 && [regexp {sync/} [lindex $ordered end 0]]} {
            set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
        }
        dict with chains $index {
            foreach flop $ordered {
                lappend elements [list flop [lindex $flop 0]]
            }
        }
    }
}

# Connections
proc output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

set emptied {}
set record {}
set scan_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
dict for {index chain} $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    set cells {}
    foreach element [dict get $chain elements] {
        if {[lindex $element 0] eq "flop"} {
            set inst [$block findInst [lindex $element 1]]
            set scan_pin [$inst findITerm SI]
            $scan_pin disconnect
            $scan_pin connect $net
            set net [output_net $block [$inst findITerm QN] "[$inst getName]_scan"]
            lappend cells [json::write string [$inst getName]]
        } else {
            lassign $element kind lane lane_chain length
            set inst [$block findInst $lane]
            set scan_pin [$inst findITerm "scan_in\[$lane_chain\]"]
            if {[$scan_pin getNet] ne "NULL"} {
                lappend emptied [[$scan_pin getNet] getName]
            }
            $scan_pin disconnect

            # Synthesis ties a lane's scan inputs low. An AND with scan_en
            # keeps them low in function, so that the stitched netlist stays
            # equal to the synthesized one there.
            set gate [odb::dbInst_create $block $scan_gate_master "${lane}_scan_gate_$lane_chain"]
            set gated [odb::dbNet_create $block "${lane}_scan_in_$lane_chain"]
            [$gate findITerm A] connect $net
            [$gate findITerm B] connect $scan_enable
            [$gate findITerm Y] connect $gated
            $scan_pin connect $gated
            set pin_box [$scan_pin getBBox]
            $gate setLocation [$pin_box xMin] [$pin_box yMin]
            $gate setPlacementStatus PLACED
            set net [output_net $block [$inst findITerm "scan_out\[$lane_chain\]"] "${lane}_scan_out_$lane_chain"]
            lappend cells [json::write string "$lane:$lane_chain"]
        }
    }
    if {[$scan_out getNet] ne "NULL"} {
        lappend emptied [[$scan_out getNet] getName]
    }
    $scan_out disconnect
    $scan_out connect $net
    lappend record [json::write object \
        index $index \
        clock [json::write string [lindex $chain_clocks $index]] \
        scan_in [json::write string [$scan_in getName]] \
        scan_out [json::write string [$scan_out getName]] \
        cells [json::write array {*}$cells]]
    puts "stitch: chain $index ([lindex $chain_clocks $index]) [llength $cells] elements"
}

# Tie cells and buffers that only fed the old scan outputs
# Synthesis ties each scan output low through a tie cell and buffers. A
# net left with no sink loses its driver, and the driver's input net is
# then checked the same way, back to the tie cell.
proc remove_dangling {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    set inputs {}
    if {$driver ne ""} {
        if {![regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dangling $input
    }
}

foreach name [lsort -unique $emptied] {
    remove_dangling [$block findNet $name]
}

set channel [open $out/scan_chains.json w]
puts $channel [json::write object design [json::write string $design] chains [json::write array {*}$record]]
close $channel
