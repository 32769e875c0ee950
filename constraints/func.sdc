# Functional mode constraints

# Core clock
create_clock -name core_clk -period 6.25 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.2 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold test mode low, so that both reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports test_mode]
# Hold scan enable low, so that clock gates follow their enables and flops load functional data.
set_case_analysis 0 [get_ports scan_en]

# Transition limits of the specification's timing budget: 0.625 ns on data and static nets, a tenth of the
# core period and inside the cells' characterized tables, and 0.30 ns on clock nets.
set_max_transition 0.625 [current_design]
set_max_transition 0.30 -clock_path [all_clocks]

# Drive every input from a neighbour's buffer
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load outputs
set_load 0.020 [get_ports dec_*]
set_load 0.010 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_load 0.010 [get_ports scan_out*]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Object stream
set object_inputs [get_ports obj_*]
set_input_delay {*}$core_outside -max 2.7 $object_inputs
set_input_delay {*}$core_outside -min 0.0 $object_inputs

# Decision port
set decision_outputs [get_ports dec_*]
set_output_delay {*}$core_outside -max 3.8 $decision_outputs
set_output_delay {*}$core_outside -min 0.0 $decision_outputs

# APB requests
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs

# APB responses
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan ports, chains 0 to 7 on the core clock and chain 8 on the APB clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 1.5625 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 1.5625 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$apb_outside -max 5.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 5.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[8]}]

# Core reset
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
# Bound the asynchronous core reset by one core period, also where it enters the APB side.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports core_rst_n]
# Drop the core reset's hold check, because it asserts at any time and releases through synchronizers.
set_false_path -hold -from [get_ports core_rst_n]

# APB reset
set_input_delay {*}$apb_outside 0.0 [get_ports apb_rst_n]
# Bound the asynchronous APB reset by one APB period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports apb_rst_n]
# Drop the APB reset's hold check, because it asserts at any time and releases through a synchronizer.
set_false_path -hold -from [get_ports apb_rst_n]

# Crossings from APB to core
# Bound the handshake, held access and reset link into the core by one core period.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Drop hold between the asynchronous clocks, since the synchronizers absorb any skew.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Crossings from core to APB
# Bound the acknowledge, read data and reset link into the APB side by one APB period.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Drop hold between the asynchronous clocks, since the synchronizers absorb any skew.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
