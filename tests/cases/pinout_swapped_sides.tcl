# sd_clk and sd_cke trade sides in the plan: the pinout must fail on both
set east [lsearch -exact $pads_east u_pad_sd_clk]
set south [lsearch -exact $pads_south u_pad_sd_cke]
set pads_east [lreplace $pads_east $east $east u_pad_sd_cke]
set pads_south [lreplace $pads_south $south $south u_pad_sd_clk]
