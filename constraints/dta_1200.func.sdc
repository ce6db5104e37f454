# 1.2 GHz grade
# the scan ports' idle budgets keep their shares of the period, 35% in and
# 40% out, as in the 1.1 GHz grade
set core_period 833
set budget_scan_in 292
set budget_scan_out 333

source constraints/dta.func.sdc
