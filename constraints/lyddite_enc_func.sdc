# CLOCKS
# The core period is set for each speed grade (specification, Speed grades): 7.142 ns for the
# 140 MHz base and 6.666 ns for the 150 MHz grade. Setup uncertainty is 3% of it, rounded up to
# the picosecond.
set core_period $::env(CORE_PERIOD)
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name link_clk -period 8.0 [get_ports link_clk]
set_clock_uncertainty -setup [format %.3f [expr {ceil($core_period * 30.0 - 1e-6) / 1000.0}]] [get_clocks clk]
set_clock_uncertainty -setup 0.24 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk link_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan controls low, so the scan multiplexers pass functional data
# and the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# TRANSITION LIMITS
# Specification, "Transition limits": at the slow corner a data edge takes at most 1.0 ns and a
# clock edge at most 0.5 ns. The SRAMs' pins keep their own, tighter Liberty limit of 0.5952 ns.
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

source /opt/signoff/sdc.tcl

# VIDEO INPUT
# vid_hs reads nothing, since lines are delimited by vid_de, so it takes no delay.
set core [at_mean_arrival clk]
set video_inputs [get_ports {vid_de vid_vs vid_data[*]}]
set_input_delay {*}$core -max 3.2 $video_inputs
set_input_delay {*}$core -min 0.0 $video_inputs

# STATUS OUTPUTS
set status_outputs [get_ports status_*]
set_output_delay {*}$core -max 3.6 $status_outputs
set_output_delay {*}$core -min 0.0 $status_outputs

# LINK PORT
set link [at_mean_arrival link_clk]
set_input_delay {*}$link -max 5.2 [get_ports link_ready]
set_input_delay {*}$link -min 0.0 [get_ports link_ready]
set_output_delay {*}$link -max 5.2 [get_ports {link_data[*] link_valid}]
set_output_delay {*}$link -min 0.0 [get_ports {link_data[*] link_valid}]

# SCAN PORTS
# Chain 7 runs on link_clk and the others on clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3.2 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 3.6 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$link -max 3.2 [get_ports {scan_in[7]}]
set_input_delay {*}$link -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$link -max 3.6 [get_ports {scan_out[7]}]
set_output_delay {*}$link -min 0.0 [get_ports {scan_out[7]}]

# RESET INPUTS
# Both resets are asserted asynchronously and released through their own synchronizers, so their
# pins are bounded in delay.
set_max_delay -ignore_clock_latency 7.0 -from [get_ports {rst_n link_rst_n}]
# An asynchronous reset pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n link_rst_n}]

# CROSSINGS
# Write pointer in Gray code and the core reset request, into link_clk synchronizers. The bound
# keeps the bits of a pointer within one period of the faster clock, which is clk in both grades.
set crossing_bound [expr {min(7.0, $core_period)}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks link_clk]
# Read pointer in Gray code and the link reset request, into clk synchronizers, bounded alike.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks link_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold check applies between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]
# Likewise in the other direction.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]
