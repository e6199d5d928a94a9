# The input stream enters on the left and leaves on the right. out_ready sits
# beside in_ready, which it reaches through logic during pass-through.
set_io_pin_constraint -pin_names {clk rst_n in_valid in_ready in_data* in_start in_end in_bytes* out_ready} -region left:*
set_io_pin_constraint -pin_names {out_valid out_data* out_start out_end out_bytes*} -region right:*
set_io_pin_constraint -pin_names {cfg_*} -region bottom:*
