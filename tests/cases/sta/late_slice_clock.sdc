# the root buffer of the third slice's tree 300 ps slow, past the boundary's
# skew budget and its hold margins
set_assigned_delay -cell -from [get_pins u_slice2/clkbuf_0_core_clk/A] -to [get_pins u_slice2/clkbuf_0_core_clk/Y] 300
