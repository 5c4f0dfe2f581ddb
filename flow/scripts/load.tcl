# Technology, libraries and corners shared by every openroad stage

set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set out $::env(OUT)

# Corners
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# Cell choice, applied once a design is loaded
# The platform bars scan flops and clock gates only to keep synthesis off
# them. From here on repair may size them, so the bar is lifted for those.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
