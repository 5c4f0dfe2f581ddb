# Global placement stage
source flow/scripts/load.tcl
read_db $out/pdn.odb
set_dont_use $dont_use
read_sdc constraints/$design.sdc
source $platform/setRC.tcl

# The flow stops here on an unconstrained endpoint or a clockless register
if {![check_setup -unconstrained_endpoints -no_clock]} {
    check_setup -verbose -unconstrained_endpoints -no_clock
    error "gpl: the constraints leave endpoints unconstrained"
}

# The lane is dense all over. The engine holds its cells in the channels
# between macros, where a lower density leaves room for hold buffers.
set density [dict get {csi_lane 0.65 csi_engine 0.60} $design]
global_placement -timing_driven -routability_driven -density $density

# Pins move to their nearest cells, within their edge ranges where the
# level sets them
if {[file exists flow/$design/pins.tcl]} {
    source flow/$design/pins.tcl
} else {
    place_pins -hor_layers M4 -ver_layers M5
}

write_db $out/gpl.odb
