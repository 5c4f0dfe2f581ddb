# csi_lane timing constraints (ps, fF)

if {![info exists csi_mode]} {
    set csi_mode flow
}

# Clock
if {$csi_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 904.2
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode
if {$csi_mode in {func views}} {
    # functional capture: clock-gate test pins off
    set_case_analysis 0 [get_ports test_mode]
    # functional capture: flops take D
    set_case_analysis 0 [get_ports scan_en]
} elseif {$csi_mode eq "shift"} {
    # shift: clock-gate test pins on
    set_case_analysis 1 [get_ports test_mode]
    # shift: scan flops take SI
    # The value goes on the scan flops' SE pins and not on scan_en, because
    # OpenSTA passes no rising clock edge through a clock gate whose SE pin
    # is held at 1, which would leave every flop behind a gate untimed.
    set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
}

# Drivers and loads
# The views leave the driver out. write_timing_model would add its delay
# to every arc, and the engine already times its own driving cell.
if {$csi_mode ne "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets
# Every lane port is registered on both sides, and each side owns half of
# the period (452 ps). The lane keeps 52 ps of the outer half back for
# the skew between its own tree and the engine tree.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lane_inputs [get_ports {rst_n g_* job_* scan_in*}]
if {$csi_mode ne "flow"} {
    set lane_inputs [concat $lane_inputs [get_ports {test_mode scan_en}]]
}
set lane_outputs [all_outputs]

if {$csi_mode eq "shift"} {
    set boundary_delay 4000
} else {
    set boundary_delay 400
}

set_input_delay {*}$core -max $boundary_delay $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max $boundary_delay $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# Test pins in the flow
# scan_en and test_mode switch only between shift cycles of 10 ns, so in
# the flow they get the shift tester budget instead of one core period.
# The zero input delay only gives them a launch clock, so that the flow's
# endpoint check sees their paths as constrained.
if {$csi_mode eq "flow"} {
    set_input_delay 0 -clock clk [get_ports {scan_en test_mode}]
    set_max_delay 4000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
    # static pins, no hold relation in the flow
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}
