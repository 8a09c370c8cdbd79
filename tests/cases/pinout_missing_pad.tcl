# A ninth line input pad in the plan, which the database lacks
lappend pads_west u_pad_lin_data_8
