# Detailed route stage
source flow/scripts/load.tcl
read_db $out/grt.odb

set top_layer [dict get {csi_lane M5 csi_engine M7} $design]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
detailed_route \
    -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $out/route.odb
