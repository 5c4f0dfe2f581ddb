# Insertion delay and skew at the register clock pins, by clock
# Late arrivals are the slow corner's, early ones the fast corner's.
# Macro pins are left out, so the figures are those of the level's own
# registers. The result also goes to clock.txt for the level above.
proc clock_report {file} {
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        set cell [[[$pin instance] cell] name]
        if {[string match fakeram* $cell] || $cell eq "csi_lane"} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            continue
        }
        set name [get_name [lindex $clocks 0]]
        dict lappend arrivals $name [list \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }

    set channel [open $file w]
    dict for {name pairs} $arrivals {
        set late [lmap pair $pairs {lindex $pair 0}]
        set early [lmap pair $pairs {lindex $pair 1}]
        set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
        set line [format "%s registers %d late_min %.1f late_mean %.1f late_max %.1f late_skew %.1f early_min %.1f early_mean %.1f early_max %.1f early_skew %.1f" \
            $name [llength $pairs] \
            [tcl::mathfunc::min {*}$late] $late_mean [tcl::mathfunc::max {*}$late] \
            [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
            [tcl::mathfunc::min {*}$early] $early_mean [tcl::mathfunc::max {*}$early] \
            [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
        puts "clock: $line"
        puts $channel $line
    }
    close $channel
}
