# Engine power grid: rails, M5 straps and an M8/M9 mesh

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cells
# M6 and M7 are left to signals. The M5 straps cross the M8 straps, so one
# stacked via joins them. Its M6 landing is as tall as the M8 strap is
# wide, and M6 allows 0.64 um at most (M6.W.2), so M8 uses twice as many
# straps of 0.6 um in place of 1.6 um ones.
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 0.4 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: supply pins on M4 under the core M5 straps
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master] && $master ni $sram_masters} {
        lappend sram_masters $master
    }
}
define_pdn_grid -name sram -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

# Lanes: supply pins on M6, which runs parallel to M8, so short M7 straps
# over each lane carry the supply down.
define_pdn_grid -name lane -macro -cells csi_lane -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 2.7
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid lane -layers {M7 M8}
