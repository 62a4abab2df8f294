# one leaf buffer of the slice's tree 100 ps slow, past the tree's skew limit
set_assigned_delay -cell -from [get_pins clkbuf_leaf_0_core_clk/A] -to [get_pins clkbuf_leaf_0_core_clk/Y] 100
