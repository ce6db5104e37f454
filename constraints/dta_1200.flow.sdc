# layout margin of the 1.2 GHz grade, read by the top's layout stages and
# not by sign-off
# from an idle scan input into a partition's scan chain, whose register
# clocks 300 ps inside the partition, the partitions' timing views read
# 22 ps more setup slack than flat timing of both levels does, so the top's
# repair left such a path 3.2 ps short flat while its own timing read
# +18.5 ps. The layout times the scan inputs against 290 ps, 40 ps more than
# sign-off's 250 ps.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk_core] -max 290 [get_ports scan_in*]
