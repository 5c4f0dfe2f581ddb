# Engine Liberty model against the routed engine, one corner and side per session

set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set reports $::env(CHECK_REPORTS)
set problems {}

# Port groups of the specification's budgets, and the agreement demanded
# of each, in ps for setup and hold
# Inputs have a setup and a hold arc of their own per clock, so only the
# input driver and the model's table interpolation differ: 10 ps. An output
# has a clock-to-output arc built on its latest path in the model and on
# its earliest path in the early model, each a table over the load from
# the output's driver: 10 ps for hold, and 15 ps for setup, where the
# difference between the port load of the SDC and the table's load points
# adds to the latest path's clock and data slews (r17's views: up to 7.7
# ps at SS on rpt_*).
set groups {
    re_in     input  {re_*}                                10 10
    ch_in     input  {ch_valid ch_first ch_id* ch_data*}   10 10
    ch_ready  output {ch_ready}                            15 10
    rpt_ready input  {rpt_ready}                           10 10
    rpt_out   output {rpt_valid rpt_last rpt_data*}        15 10
    ahb_in    input  {ahb_*}                               10 10
    ahb_out   output {ahb_*}                               15 10
}

suppress_msg 1212
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
# The model side times min paths with the early model of the same corner,
# as the parent does (read_liberty -min)
if {$side eq "model"} {
    read_liberty -min $::env(CHECK_EARLY_MODEL)
}

proc worst_slack_of {direction patterns delay} {
    set ports [get_ports $patterns -filter "direction == $direction"]
    if {[llength $ports] == 0} {
        return ""
    }
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc slack_table {groups} {
    set table {}
    foreach {group direction patterns setup hold} $groups {
        foreach {check delay} {setup max hold min} {
            dict set table $group $check [worst_slack_of $direction $patterns $delay]
        }
    }
    return $table
}

# Flat side
# The routed netlist with its SPEF and the func SDC, read as the flat timing
# reads them, with the lanes as the same Liberty views the model was written
# from. write_timing_model leaves out every set_timing_derate, so the slacks
# are taken twice, with the SDC's derates and without, and the model is held
# to the second. Without derates the side also records the clock arrival at
# each SDC reference register, early and late, which the model side counts
# into the budgets because a model has no registers to refer to.
# The reference register and its arrivals are read from the sign-off
# SDC helpers (at_mean_arrival's choice and its edge search). A change
# there makes this side fail, not pass.
proc reference_arrivals {channel} {
    foreach clock {clk hclk} {
        set chosen [array names ::clock_arrival::chosen $clock,*]
        if {[llength $chosen] != 1} {
            puts "FAIL model $::corner: no single reference register for $clock"
            exit 1
        }
        set pin $::clock_arrival::chosen([lindex $chosen 0])
        set vertex [lindex [$pin vertices] 0]
        set line "reference $clock [get_full_name $pin]"
        foreach limit {max min} {
            set arrival ""
            dict for {key seconds} [::clock_arrival::edges $vertex rise $limit] {
                if {[lindex $key 0] eq $clock} {
                    set arrival [sta::time_sta_ui $seconds]
                }
            }
            if {$arrival eq ""} {
                puts "FAIL model $::corner: no $limit clock arrival at the $clock reference"
                exit 1
            }
            append line [format " %.2f" $arrival]
        }
        puts $channel $line
    }
}

proc slack_text {slack} {
    return [expr {$slack eq "" ? "none" : [format %.2f $slack]}]
}

if {$side eq "flat"} {
    read_verilog $::env(CHECK_NETLIST)
    link_design csi_engine
    read_spef $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    source constraints/csi_engine_func.sdc
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
    read_spef $::env(CHECK_SPEF)
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set derated [slack_table $groups]

    unset_timing_derate
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set figures [open $reports/flat_$corner.txt w]
    reference_arrivals $figures
    dict for {group checks} [slack_table $groups] {
        dict for {check slack} $checks {
            puts $figures "slack $group $check [slack_text $slack] [slack_text [dict get $derated $group $check]]"
        }
    }
    close $figures
    exit 0
}

# Model side
# One engine instance in a top of the same ports, under the hand-off SDC
# without its derates. Each reference pin there is replaced by the flat
# side's clock arrival at it, late for -max and early for -min. An input
# budget starts that much later and an output budget ends that much later.
set flat [dict create]
set channel [open $reports/flat_$corner.txt]
while {[gets $channel line] >= 0} {
    if {[regexp {^reference (\S+) \S+ (-?[0-9.]+) (-?[0-9.]+)$} $line -> clock late early]} {
        dict set flat reference $clock max $late
        dict set flat reference $clock min $early
    } elseif {[regexp {^slack (\S+) (setup|hold) (-?[0-9.]+|none) (-?[0-9.]+|none)$} $line -> group check slack derated]} {
        dict set flat slack $group $check $slack
        dict set flat derated $group $check $derated
    } else {
        lappend problems "flat figures: line not understood: $line"
    }
}
close $channel

read_verilog $::env(CHECK_CONTEXT)
link_design engine_context

set channel [open $::env(CHECK_SDC)]
set sdc [split [string map [list "\\\n" " "] [read $channel]] "\n"]
close $channel
set replaced 0
foreach line $sdc {
    if {[regexp {^(current_design|set_timing_derate)} $line]} {
        continue
    }
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{[^\}]+\}\](.*)$} \
            $line -> direction delay clock middle rest]} {
        set limit [expr {[string match "* -min*" $middle] ? "min" : [string match "* -max*" $middle] ? "max" : ""}]
        if {$limit eq "" || ![dict exists $flat reference $clock $limit]} {
            lappend problems "hand-off SDC: cannot place the budget of: $line"
            continue
        }
        set shift [dict get $flat reference $clock $limit]
        set delay [expr {$direction eq "input" ? $delay + $shift : $delay - $shift}]
        set line "set_${direction}_delay $delay -clock \[get_clocks \{$clock\}\]$middle$rest"
        incr replaced
    }
    eval $line
}
if {$replaced == 0} {
    lappend problems "hand-off SDC: no port budget with a reference register"
}

# Comparison
set model [slack_table $groups]
set results [open $reports/model_$corner.txt w]
foreach {group direction patterns setup hold} $groups {
    foreach check {setup hold} {
        set tolerance [set $check]
        set model_slack [dict get $model $group $check]
        set flat_slack none
        set derated none
        if {[dict exists $flat slack $group $check]} {
            set flat_slack [dict get $flat slack $group $check]
            set derated [dict get $flat derated $group $check]
        }
        if {$model_slack eq "" || $flat_slack eq "none"} {
            set verdict FAIL
            set text [format "%s %s: no path (model %s, flat %s)" $group $check \
                [expr {$model_slack eq "" ? "none" : [format %.1f $model_slack]}] $flat_slack]
        } else {
            set difference [expr {$model_slack - $flat_slack}]
            set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
            set text [format "%s %s: model %.1f ps, flat %.1f ps, difference %+.1f ps of %d allowed (flat with derates %s ps)" \
                $group $check $model_slack $flat_slack $difference $tolerance $derated]
        }
        if {$verdict eq "FAIL"} {
            lappend problems "$group $check"
        }
        puts "$verdict $corner $text"
        puts $results "$verdict $corner $text"
    }
}
close $results

if {[llength $problems]} {
    puts "FAIL model $corner: [join $problems {, }]"
    exit 1
}
puts "PASS model $corner"
exit 0
