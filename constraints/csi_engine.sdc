# csi_engine timing constraints (ps, fF)

if {![info exists csi_mode]} {
    set csi_mode flow
}

# Clocks
if {$csi_mode eq "shift"} {
    set clk_period 10000
    set hclk_period 10000
} else {
    set clk_period 904.2
    set hclk_period 2500
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test mode
# The flow leaves test_mode and scan_en free, so that placement repair sees
# the shift paths too. Sign-off holds them in each mode.
if {$csi_mode eq "func"} {
    # functional capture: scan muxes and clock-gate test pins off
    set_case_analysis 0 [get_ports test_mode]
    # functional capture: flops take D
    set_case_analysis 0 [get_ports scan_en]
} elseif {$csi_mode eq "shift"} {
    # shift: reset bypass and clock-gate test pins on
    set_case_analysis 1 [get_ports test_mode]
    # shift: scan flops take SI and every clock gate is held open
    # Sign-off times the registers behind a gate held open. Plain OpenSTA
    # passes no rising edge through an ICG whose SE pin is held at 1, so
    # the project's flat timing (scripts/flat_sta.tcl) moves this value to
    # the scan flops' SE pins in its own sessions.
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

set core_inputs [get_ports {re_* ch_valid ch_first ch_id* ch_data* rpt_ready}]
set core_outputs [get_ports {ch_ready rpt_valid rpt_last rpt_data*}]
set fabric_inputs [get_ports ahb_* -filter "direction == input"]
set fabric_outputs [get_ports ahb_* -filter "direction == output"]
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

if {$csi_mode eq "shift"} {
    # tester, 40% of the shift period each way
    set_input_delay {*}$core -max 4000 [concat $core_inputs $core_test_inputs]
    set_input_delay {*}$core -min 0 [concat $core_inputs $core_test_inputs]
    set_output_delay {*}$core -max 4000 [concat $core_outputs $core_test_outputs]
    set_output_delay {*}$core -min 0 [concat $core_outputs $core_test_outputs]
    set_input_delay {*}$fabric -max 4000 [concat $fabric_inputs [get_ports {scan_in[7]}]]
    set_input_delay {*}$fabric -min 0 [concat $fabric_inputs [get_ports {scan_in[7]}]]
    set_output_delay {*}$fabric -max 4000 [concat $fabric_outputs [get_ports {scan_out[7]}]]
    set_output_delay {*}$fabric -min 0 [concat $fabric_outputs [get_ports {scan_out[7]}]]
} else {
    # RE and serving channel streams
    set_input_delay {*}$core -max 410 [get_ports {re_* ch_valid ch_first ch_id* ch_data*}]
    set_input_delay {*}$core -min 0 [get_ports {re_* ch_valid ch_first ch_id* ch_data*}]
    set_output_delay {*}$core -max 410 [get_ports ch_ready]
    set_output_delay {*}$core -min 0 [get_ports ch_ready]

    # Report stream
    # rpt_ready is not registered at the port, because a registered ready
    # would repeat or lose a beat. It reaches only the read pointer and the
    # occupancy of the two-entry output buffer, which have
    # 904.2 - 450 - 27 = 427 ps left.
    set_input_delay {*}$core -max 450 [get_ports rpt_ready]
    set_input_delay {*}$core -min 0 [get_ports rpt_ready]
    set_output_delay {*}$core -max 450 [get_ports {rpt_valid rpt_last rpt_data*}]
    set_output_delay {*}$core -min 0 [get_ports {rpt_valid rpt_last rpt_data*}]

    # AHB-Lite
    # ahb_hsel, ahb_htrans[1] and ahb_hready decode straight into the
    # registers behind ahb_hreadyout, ahb_hresp and the address phase, which
    # leaves 2500 - 1250 - 75 = 1175 ps. IDLE transfers then complete with no
    # wait state, and a read never completes with stale data.
    set_input_delay {*}$fabric -max 1250 $fabric_inputs
    set_input_delay {*}$fabric -min 0 $fabric_inputs
    set_output_delay {*}$fabric -max 1100 $fabric_outputs
    set_output_delay {*}$fabric -min 0 $fabric_outputs

    # Scan and test pins, 40% of the period as in shift
    # In the flow scan_en and test_mode are bounded further down instead.
    if {$csi_mode eq "flow"} {
        set core_test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    }
    set test_delay [expr {0.4 * $clk_period}]
    set_input_delay {*}$core -max $test_delay $core_test_inputs
    set_input_delay {*}$core -min 0 $core_test_inputs
    set_output_delay {*}$core -max $test_delay $core_test_outputs
    set_output_delay {*}$core -min 0 $core_test_outputs
    set test_delay [expr {0.4 * $hclk_period}]
    set_input_delay {*}$fabric -max $test_delay [get_ports {scan_in[7]}]
    set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
    set_output_delay {*}$fabric -max $test_delay [get_ports {scan_out[7]}]
    set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]
}

# Clock-domain crossings
# clk and hclk have no phase relation. Every crossing (toggle synchronizers
# and the held words they qualify) is bounded by one core period of data
# path, and its hold check is dropped because no edge pairing is real.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# same bound, fabric to core
set_max_delay 900 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# no hold relation between the domains
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# no hold relation between the domains
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Test pins in the flow
# scan_en and test_mode switch only between shift cycles of 10 ns, so in
# the flow they are bounded like the tester inputs of shift mode rather than
# by one core period. A core-period bound would buffer the 3,000-flop
# scan_en tree for timing that no mode needs.
# The zero input delay only gives these pins a launch clock, so that the
# flow's endpoint check sees their paths as constrained.
if {$csi_mode eq "flow"} {
    set_input_delay 0 -clock clk [get_ports {scan_en test_mode}]
    set_max_delay 4000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
    # static pins, no hold relation in the flow
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# Asynchronous resets
# rst_n and hresetn go straight to their reset synchronizers. They get the
# same data-path bound as a crossing and no hold check.
if {$csi_mode eq "flow"} {
    set_input_delay 0 -clock clk [get_ports rst_n]
    set_input_delay 0 -clock hclk [get_ports hresetn]
}
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# asynchronous inputs, no hold relation
set_false_path -hold -from [get_ports {rst_n hresetn}]
