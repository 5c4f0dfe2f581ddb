# Detailed placement stage: electrical repair, legal placement, timing report
source flow/scripts/load.tcl
read_db $out/gpl.odb
set_dont_use $dont_use
source flow/scripts/stitch.tcl
read_sdc constraints/$design.sdc
source $platform/setRC.tcl

# Tie cells, one beside each load
# Synthesis leaves one tie cell a module, and in r12 one of them drove 424
# canceller inputs with over 2 ns of slew.
set block [ord::get_db_block]
set tie_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] && $master ni $tie_masters} {
        lappend tie_masters $master
    }
}
foreach master $tie_masters {
    set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
    repair_tie_fanout $library/$master/[expr {[string match TIELO* $master] ? "L" : "H"}]
}

# Port buffers
# In r12, 45 engine ports met logic directly, so every engine port gets a
# buffer. The lane's inputs passed sign-off's port buffer item, but in r14
# the last flop of lane scan chain 1 also drove functional logic beside
# scan_out[1], so the lane's outputs get a buffer too.
# The nets between port and buffer are set dont_touch, which keeps later
# repairs from taking the buffers out again. A dont_touch buffer would
# also stop repair_design from buffering the logic side (RSZ-3006).
if {$design eq "csi_engine"} {
    buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
} else {
    buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
            || ($design ne "csi_engine" && [$bterm getIoType] ne "OUTPUT")} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
    }
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
# No gate cloning in any repair. A clone takes its name from the flat name of
# its original with a prefix (clone_1_regen/_4307_), and OpenSTA's SPEF
# reader then looks for a module regen that does not exist: in r17 two
# cloned clock gates and their two gated clock nets (46 registers) were left
# without parasitics in the eco stage, the final reports and the views.
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_gate_cloning -max_passes 4
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $out/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out/place_hold.rpt
report_cell_usage

# Vt mix over standard cells, taps left out
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
        dict incr counts $vt
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "vt: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $total \
    [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts R] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]

write_db $out/place.odb
write_verilog $out/place.v
