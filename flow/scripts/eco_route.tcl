# Detailed route of the eco stage, in a session of its own
# eco.tcl writes the repaired database with its global routes and the
# touched nets unwired, and runs this script once per attempt. A router
# stop with DRT-1231 (a pin with no access point) names pins of nets that
# the repair did not touch; eco.tcl collects their nets into the file
# ECO_UNWIRE and runs this script again, which destroys those nets' wires
# too before it routes.
#
# A plain detailed_route reworks every wire on the die, which after one
# inserted buffer on r19's engine would have taken about two hours. So
# only nets without a complete wire are routed here, and every other
# signal net is held as a special net whose wire the router takes as
# fixed shapes.
set out $::env(OUT)
read_db $::env(ECO_UNROUTED)
set block [ord::get_db_block]

# More nets to unwire
set unwired 0
if {[file exists $::env(ECO_UNWIRE)]} {
    set channel [open $::env(ECO_UNWIRE)]
    foreach name [split [string trim [read $channel]] "\n"] {
        if {$name eq ""} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_route: net $name of ECO_UNWIRE is not in the database"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unwired
        }
    }
    close $channel
}
puts "eco_route: $unwired more nets unwired"

# Shapes of a wire, as segments and vias
# A patch (RECT) is stored as four offsets from the last point, which the
# decoder only hands out by reference, so they are read from the raw data.
# Each shape that the wire hands out is a new object, deleted once read,
# since on the lane they would hold about 0.7 GB through the route.
set decoder [odb::dbWireDecoder]
proc wire_shapes {wire} {
    global decoder
    set shapes {}
    $decoder begin $wire
    set layer NULL
    set point {}
    set started 0
    for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
        switch $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set started 0
            } \
            $odb::dbWireDecoder_JUNCTION {
                set layer [$decoder getLayer]
                set point [$wire getCoord [$decoder getJunctionValue]]
                set started 1
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                if {$started} {
                    set shape [$wire getShape [$decoder getJunctionId]]
                    lappend shapes [list segment $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    odb::delete_dbShape $shape
                }
                set point [lrange [$decoder getPoint] 0 1]
                set started 1
            } \
            $odb::dbWireDecoder_VIA - \
            $odb::dbWireDecoder_TECH_VIA {
                set shape [$wire getShape [$decoder getJunctionId]]
                if {$opcode == $odb::dbWireDecoder_VIA} {
                    set via [$decoder getVia]
                } else {
                    set via [$decoder getTechVia]
                }
                lassign $point x y
                lappend shapes [list via $via $x $y [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                odb::delete_dbShape $shape
                if {[$via getBottomLayer] eq $layer} {
                    set layer [$via getTopLayer]
                } else {
                    set layer [$via getBottomLayer]
                }
            } \
            $odb::dbWireDecoder_RECT {
                set index [$decoder getJunctionId]
                lassign $point x y
                lappend shapes [list segment $layer \
                    [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
                    [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
            }
    }
    return $shapes
}

proc wire_data {wire} {
    set data {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return [join $data]
}

proc overlap {first second} {
    lassign $first x1 y1 x2 y2
    lassign $second u1 v1 u2 v2
    return [expr {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}]
}

# Pins of a net that no shape of its wire touches on the pin's layer
proc open_pins {net shapes} {
    set boxes {}
    foreach shape $shapes {
        if {[lindex $shape 0] eq "segment"} {
            dict lappend boxes [lindex $shape 1] [lrange $shape 2 5]
        } else {
            set via [lindex $shape 1]
            dict lappend boxes [$via getBottomLayer] [lrange $shape 4 7]
            dict lappend boxes [$via getTopLayer] [lrange $shape 4 7]
        }
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set geometries {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend geometries $layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend pins [$iterm getName] $geometries
    }
    foreach bterm [$net getBTerms] {
        set geometries {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend geometries [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [$bterm getName] $geometries
    }
    set open {}
    foreach {name geometries} $pins {
        set reached 0
        foreach {layer pin} $geometries {
            if {[dict exists $boxes $layer]} {
                foreach box [dict get $boxes $layer] {
                    if {[overlap $pin $box]} {
                        set reached 1
                        break
                    }
                }
            }
            if {$reached} {
                break
            }
        }
        if {!$reached} {
            lappend open $name
        }
    }
    return $open
}

# Held nets and nets to route
# A wire that misses one of its net's pins (a net merged by a removed
# buffer) is destroyed, and the net is routed from scratch.
set held {}
set routed {}
set opened 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
            || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        if {[llength [open_pins $net [wire_shapes $wire]]] == 0} {
            lappend held $net
            continue
        }
        odb::dbWire_destroy $wire
        incr opened
    }
    lappend routed $net
}
puts "eco_route: [llength $held] nets held, [llength $routed] nets to route, $opened of them with an open wire"

# Held nets made special
# The router reworks every regular net that it loads, whatever its wire
# type, but takes the wires of special nets as fixed shapes. Each held
# wire is copied into special wires and detached from its net until the
# route ends. Two more things are taken off meanwhile and put back after:
# the net's guides, because a special net with guides stops the router
# (DRT-0218), and its pins' preferred access points, because the router
# crashes on them when it writes its own access points back.
proc hold {net} {
    global saved
    set wire [$net getWire]
    set guides [lmap guide [$net getGuides] {
        list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isJumper] [$guide isConnectedToTerm]
    }]
    dict set saved [$net getName] [list $net $wire [wire_data $wire] $guides]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "segment"} {
            lassign $shape kind layer x1 y1 x2 y2
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        } else {
            lassign $shape kind via x y
            odb::dbSBox_create $swire $via $x $y NONE
        }
    }
    $wire detach
    $net clearGuides
    foreach iterm [$net getITerms] {
        $iterm clearPrefAccessPoints
    }
    $net setSpecial
}

proc release {name} {
    global saved
    lassign [dict get $saved $name] net wire data guides
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
        lassign $guide layer via_layer box congested jumper term
        set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $restored setIsJumper $jumper
        $restored setIsConnectedToTerm $term
    }
    return $net
}

proc violations {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    return [list [regexp -all -line {^violation type:} $text] [lsort -unique [regexp -all -inline {net:\S+} $text]]]
}

set saved {}
foreach net $held {
    hold $net
}
# Wire data as first read, for the check at the end
set original {}
dict for {name entry} $saved {
    dict set original $name [lindex $entry 2]
}

# Boxes around the wires of the routed nets, grown by a margin and merged
# where they overlap. check_drc over the whole engine die took more than
# 22 GB, so it runs on these boxes only.
proc routed_boxes {nets margin} {
    set boxes {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set box {}
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "segment"} {
                set rect [lrange $shape 2 5]
            } else {
                set rect [lrange $shape 4 7]
            }
            if {$box eq ""} {
                set box $rect
            } else {
                set box [list [expr {min([lindex $box 0], [lindex $rect 0])}] [expr {min([lindex $box 1], [lindex $rect 1])}] \
                    [expr {max([lindex $box 2], [lindex $rect 2])}] [expr {max([lindex $box 3], [lindex $rect 3])}]]
            }
        }
        if {$box ne ""} {
            lassign $box x1 y1 x2 y2
            lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
        }
    }
    set merged 1
    while {$merged} {
        set merged 0
        set result {}
        foreach box $boxes {
            set placed 0
            for {set i 0} {$i < [llength $result]} {incr i} {
                set other [lindex $result $i]
                if {[overlap $box $other]} {
                    lset result $i [list [expr {min([lindex $box 0], [lindex $other 0])}] \
                        [expr {min([lindex $box 1], [lindex $other 1])}] [expr {max([lindex $box 2], [lindex $other 2])}] \
                        [expr {max([lindex $box 3], [lindex $other 3])}]]
                    set placed 1
                    set merged 1
                    break
                }
            }
            if {!$placed} {
                lappend result $box
            }
        }
        set boxes $result
    }
    return $boxes
}

# Route rounds, each judged by the router's checker with every net regular
# The router takes the held wires as fixed shapes, but does not apply the
# corner-to-corner spacing rule of M2 and M3 against special shapes. In
# r20f's engine the eco reroute of 195 nets ended with 0 violations in the
# router's view, while sign-off's deck found 12 corner spacing markers
# (M2.S.6, M3.S.6) in the windows that it sampled, each between a rerouted
# net and a held wire. drt::check_drc on the routed database, with every
# wire regular again, reported Corner Spacing in each of the three marker
# areas that it was run on. So after each route the held wires are
# restored and check_drc runs around the routed nets. Every net of a
# violation, held or routed, clock nets included, loses its wire, and the
# next round routes them with the rest held again. Clock nets are released
# only here, where a violation names them.
set rounds 4
for {set round 1} {$round <= $rounds} {incr round} {
    detailed_route -output_drc $out/eco_drc_$round.rpt -droute_end_iter 64 -verbose 1
    lassign [violations $out/eco_drc_$round.rpt] count
    dict for {name entry} $saved {
        release $name
    }
    set checked 0
    set sources {}
    set index 0
    foreach box [routed_boxes $routed 500] {
        drt::check_drc -box $box -output_file $out/eco_check_${round}_$index.rpt
        lassign [violations $out/eco_check_${round}_$index.rpt] found names
        incr checked $found
        lappend sources {*}$names
        incr index
    }
    set sources [lsort -unique $sources]
    puts "eco_route: round $round, check_drc over $index boxes around the routed nets"
    puts "eco_route: round $round, router $count violations, check_drc $checked violations"
    if {$count == 0 && $checked == 0} {
        break
    }
    if {$round == $rounds} {
        error "eco_route: $count router and $checked check_drc violations after $rounds rounds"
    }
    set released {}
    foreach source $sources {
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_route: check_drc names net $name, which is not in the database"
        }
        if {[dict exists $saved $name]} {
            dict unset saved $name
            lappend routed $net
            lappend released $name
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco_route: round $round released [llength $released] held nets: [join $released {, }]"
    dict for {name entry} $saved {
        hold [lindex $entry 0]
    }
    pin_access
}
if {$round > $rounds} {
    error "eco_route: no clean round"
}

# Held pins get their access points again.
pin_access

# Checks
# Every held wire must be exactly as read, and every routed net must reach
# all of its pins.
set changed 0
dict for {name entry} $saved {
    lassign $entry net wire
    if {[$net getWire] ne $wire || [wire_data $wire] ne [dict get $original $name]} {
        puts "eco_route: held wire of [$net getName] changed"
        incr changed
    }
}
set open 0
foreach net $routed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "eco_route: [$net getName] has no wire"
        incr open
        continue
    }
    set pins [open_pins $net [wire_shapes $wire]]
    if {[llength $pins] > 0} {
        puts "eco_route: wire of [$net getName] misses [join $pins {, }]"
        incr open
    }
}
puts "eco_route: [llength $routed] nets routed in $round rounds, $checked check_drc violations, [dict size $saved] held wires, $changed changed, $open open"
if {$changed > 0 || $open > 0} {
    error "eco_route: $changed held wires changed, $open routed nets open"
}
write_db $::env(ECO_ROUTED)
