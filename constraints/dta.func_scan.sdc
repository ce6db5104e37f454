# scan chain 0, once the chains are stitched
# Chain 0 starts with the clk_reg flops at scan_in[0] and joins the clk_core
# flops through a lockup latch clocked by clk_reg. With scan_en low these SI
# pins take no data, but the timer checks SI against its clock whatever the
# enable, so both links are bounded at half a shift period, as the crossings
# of the register port are, and take no hold check here. The shift mode times
# them in full.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_in[0]}] -to [get_clocks clk_reg]
set_false_path -hold -from [get_ports {scan_in[0]}] -to [get_clocks clk_reg]
set_max_delay 5000 -ignore_clock_latency -from [get_cells scan_lockup*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells scan_lockup*] -to [get_clocks clk_core]
