# Flat timing of csi_engine with its lanes as netlists, one corner and mode per session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set session ${mode}_$corner
set problems {}

set summary [open $reports/$session.txt w]
proc note {text} {
    puts $text
    puts $::summary $text
    flush $::summary
}
note "# written by scripts/flat_sta.tcl (through scripts/flat_sta.sh)"
note "mode $mode, corner $corner"
note "engine netlist $::env(ENGINE_NETLIST)"
note "lane netlist $::env(LANE_NETLIST)"

# Libraries
# The lane's own Liberty views are left out on purpose, so that the lane
# instances link to its netlist. Message 1212 is the kit's timing groups on
# output pins, which are harmless and fill the log.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# Netlists
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
sta::redirect_string_begin
set linked [link_design csi_engine]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {!$linked} {
    lappend problems "link_design failed"
}

# Black boxes are tolerated for physical-only cells alone
foreach {line module} [regexp -all -inline {module (\S+) not found} $link_log] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
        lappend problems "no model for $module"
    }
}

set lanes [get_cells * -filter "ref_name == csi_lane"]
set lane_names {}
foreach lane $lanes {
    lappend lane_names [get_full_name $lane]
}
note "lane instances: [llength $lanes] ([join [lsort $lane_names]])"
if {[llength $lanes] == 0} {
    lappend problems "no csi_lane instance in the engine netlist"
}
foreach lane $lanes {
    if {[llength [get_cells [get_full_name $lane]/*]] == 0} {
        lappend problems "[get_full_name $lane] is empty after linking"
    }
}

# Parasitics
# Each SPEF is read with its own path divider. The lane's file is read once
# for every lane instance.
proc read_parasitics {file args} {
    set header [open $file]
    set divider /
    while {[gets $header line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $header
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}

proc read_all_parasitics {lanes} {
    if {$::env(ENGINE_SPEF) ne ""} {
        read_parasitics $::env(ENGINE_SPEF)
    }
    if {$::env(LANE_SPEF) ne ""} {
        foreach lane $lanes {
            read_parasitics $::env(LANE_SPEF) -path [get_full_name $lane]
        }
    }
}

foreach level {ENGINE LANE} {
    if {$::env(${level}_SPEF) eq ""} {
        note "parasitics missing for [string tolower $level]: timed without wires"
        lappend problems "parasitics missing for [string tolower $level]"
    } else {
        note "[string tolower $level] parasitics $::env(${level}_SPEF)"
    }
}
read_all_parasitics $lanes

# Constraints
# The tree is built, so the port budgets follow the clock arrival at the
# port registers. A load set after read_spef is only timed right once the
# SPEF is read again, so the files are read a second time.
set ::clock_tree_built 1
source constraints/csi_engine_$mode.sdc
# Shift mode holds scan_en at 1. OpenSTA passes no rising edge through an
# ICG whose SE pin is held at 1, which would leave every register behind a
# gate untimed here, so these sessions hold the scan flops' SE pins instead
# and leave the gates' SE pins on scan_en. scan_en then gets the tester's
# budget against each shift clock, and each gate's SE pin is timed against
# its own clock only.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
    set_input_delay {*}$fabric -max 4000 -add_delay [get_ports scan_en]
    set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
    set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
}
set_propagated_clock [all_clocks]

sta::set_analysis_type_cmd on_chip_variation
read_all_parasitics $lanes

# Annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach {line count} [regexp -all -inline {Found (\d+) unannotated drivers} $annotation] {
    incr unannotated $count
}
# A driver whose net has no load has no wire to extract: the tree builder's
# dummy loads (clkload*) and unread outputs. These are counted apart and
# left out of the share; a listed pin that cannot be found is kept in it.
set dangling 0
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
        set section [expr {$partly eq "" ? "full" : "partial"}]
        continue
    }
    set name [string trim $line]
    if {$section ne "full" || $name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        continue
    }
    set loads 0
    if {$net ne ""} {
        foreach load [get_pins -quiet -of_objects $net] {
            if {[get_property $load direction] ne "output"} {
                incr loads
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] ne "input"} {
                incr loads
            }
        }
    }
    if {$loads == 0} {
        incr dangling
    }
}
set unannotated [expr {$unannotated - $dangling}]
set partial 0
foreach {line count} [regexp -all -inline {Found (\d+) partially unannotated drivers} $annotation] {
    incr partial $count
}
set nets [llength [get_nets -hierarchical *]]
set share [expr {$nets ? 100.0 * ($unannotated + $partial) / $nets : 100.0}]
note [format "unannotated drivers: %d, partially %d, of %d nets (%.2f%%, limit 1%%), and %d drivers with no load" \
    $unannotated $partial $nets $share $dangling]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    lappend problems "annotation report not understood"
} elseif {$share > 1.0} {
    lappend problems [format "%.2f%% of nets unannotated" $share]
}
set annotation_file [open $reports/${session}_unannotated.txt w]
puts $annotation_file "# written by scripts/flat_sta.tcl"
puts $annotation_file $annotation
close $annotation_file

# Unconstrained endpoints
# Sign-off judges these level by level, so here they are only counted and
# listed.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoints [sta::redirect_string_end]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $endpoints -> unconstrained
note "unconstrained endpoints: $unconstrained (listed in ${session}_unconstrained.txt)"
set endpoint_file [open $reports/${session}_unconstrained.txt w]
puts $endpoint_file "# written by scripts/flat_sta.tcl"
puts $endpoint_file $endpoints
close $endpoint_file

# Slack
# Units are the Liberty's, ps for ASAP7.
set setup_worst [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold_worst [worst_slack -min]
set hold_total [total_negative_slack -min]
note [format "setup: worst slack %.1f ps, TNS %.1f ps" $setup_worst $setup_total]
note [format "hold: worst slack %.1f ps, TNS %.1f ps" $hold_worst $hold_total]
if {$setup_worst < 0} {
    lappend problems [format "setup slack %.1f ps" $setup_worst]
}
if {$hold_worst < 0} {
    lappend problems [format "hold slack %.1f ps" $hold_worst]
}

# Paths across the lane boundary
set boundary {}
foreach pin [get_pins -of_objects $lanes] {
    if {![regexp {/clk$} [get_full_name $pin]]} {
        lappend boundary $pin
    }
}
foreach {side delay} {setup max hold min} {
    set path [lindex [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
        lappend problems "no $side path through the lane boundary"
        continue
    }
    set slack [get_property $path slack]
    note [format "%s across the lane boundary: worst slack %.1f ps, %s to %s" $side $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Path reports
set paths $reports/${session}_paths.rpt
set report [open $paths w]
puts $report "# written by scripts/flat_sta.tcl, mode $mode, corner $corner"
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $paths
report_checks -through $boundary -path_delay max -group_path_count 10 -format full_clock_expanded >> $paths
report_checks -through $boundary -path_delay min -group_path_count 10 -format full_clock_expanded >> $paths
note "paths in $paths"

# Verdict
if {[llength $problems]} {
    note "FAIL flat $session: [join $problems {, }]"
    close $summary
    exit 1
}
note "PASS flat $session"
close $summary
exit 0
