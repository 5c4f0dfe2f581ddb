# Detailed placement stage: electrical repair, legal placement, timing report
source flow/scripts/load.tcl
read_db $out/gpl.odb
set_dont_use $dont_use
source flow/scripts/stitch.tcl
read_sdc constraints/$design.sdc
source $platform/setRC.tcl

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 4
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
