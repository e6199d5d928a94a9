# CLOCK
set clk_period 6.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# INGRESS AND RESULTS
set outside [at_mean_arrival clk]
set inputs [get_ports {in_valid in_data* in_last res_ready}]
set outputs [get_ports {in_ready res_valid res_crc* res_sum*}]
set_input_delay {*}$outside -max [expr {0.3 * $clk_period}] $inputs
set_input_delay {*}$outside -min 0.2 $inputs
set_output_delay {*}$outside -max [expr {0.3 * $clk_period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# RESET
# rst_n is asynchronous and enters through the two-flop release pipe. It is
# bounded to one period to the registers that it clears and has no hold or
# removal check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
