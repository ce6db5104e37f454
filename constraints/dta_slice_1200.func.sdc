# 1.2 GHz grade
set core_period 833

# partition budgets
# the spine's late share of each interface, measured in flat timing of
# release 1.2's routed levels at 833 ps (run record Budget study at 1.2 GHz),
# plus 30 ps for the tree builder's skew bound, rounded up to 5 ps. The early
# shares are all positive but the report outputs' (-23.9 ps), so the early
# budgets stay 0, and the spine's hold repair covers the report outputs.
set budget_event_in 370
set budget_event_credit 285
set budget_report_out 495
set budget_report_credit 365
set budget_control 600
set budget_statistics 475
set budget_scan_in 585
set budget_scan_in_early 0
set budget_scan_out 595

source constraints/dta_slice.func.sdc
