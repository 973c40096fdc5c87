# Functional mode

# Core clock
create_clock -name clk -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 5 [get_clocks ring_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test controls in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs twice as much because their Liberty is typical only
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Derate the SRAMs' setup and hold checks by 10% as well
# Both factors are 1.10 because the timer scales a hold check by the early factor and a setup check by the late
# one, so each check grows. A cell_delay derate never reaches the checks.
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Limit transitions
set_max_transition 150 [current_design]
set_max_transition -data_path 150 [all_clocks]
set_max_transition -clock_path 80 [all_clocks]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Descriptors in
set_input_delay {*}$core_clock -min 0 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_clock -max 355 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports desc_ready]
set_output_delay {*}$core_clock -max 355 [get_ports desc_ready]

# Delivery records out
set_input_delay {*}$core_clock -min 0 [get_ports dlv_ready]
set_input_delay {*}$core_clock -max 445 [get_ports dlv_ready]
set_output_delay {*}$core_clock -min 0 [get_ports {dlv_valid dlv_data[*]}]
set_output_delay {*}$core_clock -max 445 [get_ports {dlv_valid dlv_data[*]}]

# Resend requests out
set_input_delay {*}$core_clock -min 0 [get_ports rsd_ready]
set_input_delay {*}$core_clock -max 480 [get_ports rsd_ready]
set_output_delay {*}$core_clock -min 0 [get_ports {rsd_valid rsd_data[*]}]
set_output_delay {*}$core_clock -max 480 [get_ports {rsd_valid rsd_data[*]}]

# Timebase
set_input_delay {*}$core_clock -min 0 [get_ports tick]
set_input_delay {*}$core_clock -max 400 [get_ports tick]

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_input_delay {*}$ring_clock -max 2250 $ring_inputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs
set_output_delay {*}$ring_clock -max 2250 $ring_outputs

# Scan ports, chains 0 to 7 on the core clock and chain 8 on the ring clock
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_input_delay {*}$core_clock -max 355.556 $core_scan_inputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_output_delay {*}$core_clock -max 355.556 $core_scan_outputs
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -max 2000 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -max 2000 [get_ports {scan_out[8]}]

# Asynchronous resets
# Each reset pin feeds only two-flop synchronizers in both domains while test_mode is low, so its delay is bounded
# to one core period and has no hold check. The zero input delays only give the timer a start for the bound.
set resets [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$core_clock 0 $resets
set_input_delay {*}$ring_clock 0 -add_delay $resets
set_max_delay 888.889 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Ring and core crossings
# Configuration, init and counter bundles are held by a request and acknowledge handshake and sampled only after
# a two-flop synchronizer, so each path is bounded to one core period and has no hold check.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
