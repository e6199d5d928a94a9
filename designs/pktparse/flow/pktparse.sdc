# CLOCK
set period $::env(PKTPARSE_PERIOD)
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# STREAMS AND REGISTER PORT
set clock [at_mean_arrival clk]
set inputs [get_ports {in_valid in_data* in_start in_end in_bytes* out_ready cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set outputs [get_ports {in_ready out_valid out_data* out_start out_end out_bytes* cfg_ready cfg_rdata*}]
set_input_delay {*}$clock -max [expr {0.3 * $period}] $inputs
set_input_delay {*}$clock -min 0.2 $inputs
set_output_delay {*}$clock -max [expr {0.3 * $period}] $outputs
set_output_delay {*}$clock -min 0.0 $outputs

# RESET
# The reset is asynchronous and enters through a reset synchroniser. It is
# bounded like a crossing to the two flops that it clears, and has no hold or
# removal check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
set_false_path -hold -from [get_ports rst_n]
