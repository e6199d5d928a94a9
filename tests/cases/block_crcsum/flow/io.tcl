# Ingress on the left edge and results on the right, so that the words cross
# the core on their way through.
set_io_pin_constraint -pin_names {clk rst_n in_valid in_ready in_data* in_last} -region left:*
set_io_pin_constraint -pin_names {res_valid res_ready res_crc* res_sum*} -region right:*
