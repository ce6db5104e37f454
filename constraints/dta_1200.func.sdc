# 1.2 GHz grade
# the idle scan outputs keep 40% of the period. The idle scan inputs take
# 30%, where the 1.1 GHz grade gives them 35%: at 35% flat timing of both
# levels missed setup by 1.5 ps from scan_in[14] to a scan input of u_slice1,
# which the top's own timing on the partitions' views passed by 18 ps.
set core_period 833
set budget_scan_in 250
set budget_scan_out 333

source constraints/dta.func.sdc
