# Clock figures of one routed level at one corner: insertion, spread and slew

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set reports $::env(CLOCK_REPORTS)
set slew_limit $::env(CLOCK_SLEW_LIMIT)
set spread_limit $::env(CLOCK_SPREAD_LIMIT)
set problems {}

set summary [open $reports/${level}_$corner.txt w]
proc note {text} {
    puts $text
    puts $::summary $text
    flush $::summary
}
note "# written by scripts/clock_figures.tcl (through scripts/clock_figures.sh)"
note "level $level, corner $corner, netlist $::env(CLOCK_NETLIST), parasitics $::env(CLOCK_SPEF)"

# Libraries, netlist and parasitics
suppress_msg 1212
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
if {![link_design $level]} {
    lappend problems "link_design failed"
}
set csi_mode func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
sta::redirect_string_begin
read_spef $::env(CLOCK_SPEF)
set spef_log [sta::redirect_string_end]
if {[regexp -nocase {error} $spef_log]} {
    lappend problems "read_spef reported errors"
}
# A name that the reader cannot find leaves its net without wires, which
# would move the arrivals behind it without any other sign.
set unknown [regexp -all -nocase {not found} $spef_log]
if {$unknown > 0} {
    lappend problems "read_spef could not find $unknown names of the SPEF in the netlist"
}

# Every driver with a load must have parasitics. The tree builder's dummy
# loads (clkload*) drive nothing and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    lappend problems "parasitic annotation report not understood"
}
set missing 0
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        lappend problems "unannotated driver $name not found"
        continue
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr missing
    }
}
note "drivers with loads and no parasitics: $missing"
if {$missing > 0} {
    lappend problems "$missing drivers with loads have no parasitics"
}

# Register clock pins by clock, macro clock pins apart
# Late arrivals and slews are the corner's max, early arrivals its min.
set registers {}
set taps {}
set slews {}
foreach pin [sta::all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        lappend problems "no clock arrival at [get_full_name $pin]"
        continue
    }
    lappend slews [list [get_property $pin slew_max_rise] [get_full_name $pin]]
    if {[string match fakeram* $cell] || $cell eq "csi_lane"} {
        dict lappend taps $clock [list [get_full_name $pin] $late $early]
    } elseif {![string match ICG* $cell]} {
        dict lappend registers $clock [list $late $early]
    }
}
if {[dict size $registers] == 0} {
    lappend problems "no register clock pins found"
}

dict for {clock pairs} $registers {
    set late [lmap pair $pairs {lindex $pair 0}]
    set early [lmap pair $pairs {lindex $pair 1}]
    set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
    note [format "clock %s registers %d late min %.1f mean %.1f max %.1f spread %.1f, early min %.1f mean %.1f max %.1f spread %.1f ps" \
        $clock [llength $pairs] [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
        [tcl::mathfunc::max {*}$late] $spread [tcl::mathfunc::min {*}$early] \
        [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [tcl::mathfunc::max {*}$early] \
        [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
    if {$spread_limit ne "" && $spread > $spread_limit} {
        lappend problems [format "%s register spread %.1f ps over %s ps" $clock $spread $spread_limit]
    }
}
dict for {clock entries} $taps {
    foreach entry $entries {
        lassign $entry name late early
        note [format "tap %s %s late %.1f early %.1f ps" $clock $name $late $early]
    }
}

# Clock pin slew
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
    if {[lindex $entry 0] > $slew_limit} {
        incr over
    }
}
note [format "slew worst %.1f ps at %s, %d clock pins over %s ps" [lindex $slews 0 0] [lindex $slews 0 1] $over $slew_limit]
if {$::env(CLOCK_JUDGE_SLEW) && $over > 0} {
    lappend problems "$over clock pins over $slew_limit ps of slew"
}

if {[llength $problems] > 0} {
    foreach problem $problems {
        note "FAIL $problem"
    }
    close $summary
    exit 1
}
note "PASS"
close $summary
