# Lane abstract for the engine floorplan
# The abstract comes from the lane's global placement, where its pins are
# placed, with every obstruction widened to the whole die. It then depends
# on the outline, the pins and the layers that the grid occupies (M1 to
# M6), so the engine can be floorplanned and placed while the lane is
# routed. The views stage checks that the routed lane gives the same one.
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_db $::env(LEF_SOURCE)

source flow/scripts/abstract.tcl
write_lane_abstract $::env(LEF_OUT)
