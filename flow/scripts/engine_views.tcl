# Engine hand-off views from the routed database, one step per session
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
set views $::env(VIEWS)
set step $::env(VIEW_STEP)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# Abstract and supply netlist
# write_abstract_lef gives the exact shapes of every layer, the M8/M9 grid
# among the obstructions and the cells' implant layers too. We keep whole-die
# obstructions on M1 to M7, which the engine's signals use, and none above,
# so the parent can reach the VDD/VSS straps and route between them.
if {$step eq "abstract"} {
    read_db $out/final.odb
    set path $views/csi_engine.lef
    write_abstract_lef -bloat_occupied_layers $path
    set die [[ord::get_db_block] getDieArea]
    set channel [open $path]
    set lef [read $channel]
    close $channel
    set start [string first "  OBS" $lef]
    if {$start < 0} {
        error "engine_views: the abstract has no obstruction section"
    }
    set obstructions "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        append obstructions [format "    LAYER %s ;\n     RECT  0 0 %.3f %.3f ;\n" \
            $layer [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
    }
    append obstructions "  END\nEND csi_engine\nEND LIBRARY\n"
    set channel [open $path w]
    puts -nonewline $channel "[string range $lef 0 [expr {$start - 1}]]$obstructions"
    close $channel

    write_verilog -include_pwr_gnd $views/csi_engine_pg.v
    exit
}

# Timing sessions
# Each session loads one corner's libraries only. With several corners
# loaded, the fast view can take the slow corner's clock-to-output and
# hide hold misses.
set corner [expr {$step in {func shift} ? "slow" : $step}]
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $out/final.odb

# SPEF, constraints, SPEF again, as in the flat timing. The SDC picks its
# reference registers from the extracted clock tree, and its output load is
# only timed right once the SPEF is read after it.
read_spef $out/final.spef
set ::clock_tree_built 1

# Hand-off constraints
# The mode files source the common SDC by a path from the project root and
# the sign-off tool's clock-arrival procs, and need the built-tree flag set.
# write_sdc resolves all of that into one plain file per mode, with each
# port budget tied to the register it was measured from.
if {$step in {func shift}} {
    read_sdc constraints/csi_engine_$step.sdc
    set_propagated_clock [all_clocks]
    read_spef $out/final.spef
    write_sdc -no_timestamp $views/csi_engine_$step.sdc
    exit
}

# Liberty model, functional mode
# The SDC's driving cell is dropped while the SDC is read, because
# write_timing_model would add its delay to every input arc. set_drive 0
# afterwards does not help, since OpenSTA keeps a driving cell over a drive
# resistance.
rename set_driving_cell sdc_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/csi_engine_func.sdc
rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $out/final.spef

# write_timing_model takes no set_timing_derate into its arcs, so the
# models are nominal and the parent must add the engine's 5% OCV itself.
set name [dict get {slow ss typical tt fast ff} $corner]
write_timing_model -scene $corner -library_name csi_engine_$name $views/csi_engine_$name.lib

# Early model
# OpenSTA's model writer builds each clock-to-output arc from the latest
# path to the output alone; it keeps no early arc. In r17's views that gave
# the rpt_* outputs 59 to 96 ps more hold slack than the flat timing of the
# routed engine, since the read-entry select launches the latest path
# through the output mux and an entry register the earliest. The early model
# is the same library with every clock-to-output table moved by the
# difference between the latest and the earliest arrival at that output and
# edge, both read here without derates, as the model writer times them. The
# parent loads it for min analysis (read_liberty -min, set_min_library).
unset_timing_derate
set shifts {}
foreach port [all_outputs] {
    set port_name [get_full_name $port]
    foreach edge {rise fall} {
        set arrival {}
        foreach limit {max min} {
            set paths [find_timing_paths -${edge}_to $port -path_delay $limit -group_path_count 1]
            if {[llength $paths] == 1} {
                set clock [get_name [get_property [lindex $paths 0] startpoint_clock]]
                set last [lindex [get_property [lindex $paths 0] points] end]
                dict set arrival $limit [list $clock [get_property $last arrival]]
            }
        }
        if {[dict size $arrival] == 0} {
            continue
        }
        if {[dict size $arrival] != 2 || [lindex [dict get $arrival max] 0] ne [lindex [dict get $arrival min] 0]} {
            error "engine_views: $port_name $edge has no late and early path from one clock: $arrival"
        }
        set late [lindex [dict get $arrival max] 1]
        set early [lindex [dict get $arrival min] 1]
        dict set shifts $port_name $edge [list [lindex [dict get $arrival max] 0] [expr {$late - $early}]]
    }
}

proc write_early_model {late_path early_path library shifts} {
    set channel [open $late_path]
    set lines [split [read $channel] "\n"]
    close $channel
    set output {}
    set pin ""
    set related ""
    set type ""
    set table ""
    set moved {}
    set count 0
    foreach line $lines {
        if {[regexp {^library \((\S+)\) \{$} $line]} {
            set line "library ($library) \{"
        } elseif {[regexp {^\s*pin\("?([^")]+)"?\) \{$} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin : "(\S+)";$} $line -> name]} {
            set related $name
        } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*(\w+)\(\S*\) \{$} $line -> name]} {
            set table $name
        } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}
                && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent numbers]} {
            set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
            if {![dict exists $shifts $pin $edge]} {
                error "engine_views: no early arrival for the $related to $pin $edge arc"
            }
            lassign [dict get $shifts $pin $edge] clock shift
            if {$clock ne $related} {
                error "engine_views: $pin $edge arc is related to $related, its paths start at $clock"
            }
            set values {}
            foreach number [split $numbers ,] {
                lappend values [format %.5f [expr {[string trim $number] - $shift}]]
            }
            set line "${indent}values(\"[join $values ,]\");"
            dict set moved $pin $edge 1
            incr count
            set table ""
        }
        lappend output $line
    }
    dict for {pin edges} $shifts {
        foreach edge [dict keys $edges] {
            if {![dict exists $moved $pin $edge]} {
                error "engine_views: the model has no $edge clock-to-output arc at $pin"
            }
        }
    }
    set channel [open $early_path w]
    puts -nonewline $channel [join $output "\n"]
    close $channel
    return $count
}
set tables [write_early_model $views/csi_engine_$name.lib $views/csi_engine_${name}_early.lib \
    csi_engine_${name}_early $shifts]
set widest 0.0
dict for {pin edges} $shifts {
    dict for {edge entry} $edges {
        set widest [expr {max($widest, [lindex $entry 1])}]
    }
}
puts [format "engine_views: early model %s, %d clock-to-output tables moved, up to %.1f ps" \
    csi_engine_${name}_early.lib $tables $widest]
