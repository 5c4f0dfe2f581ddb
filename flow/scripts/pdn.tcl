# Power grid stage
source flow/scripts/load.tcl
read_db $out/floorplan.odb

source flow/$design/pdn.tcl
pdngen

# Every supply pin must reach the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
