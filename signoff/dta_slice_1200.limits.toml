kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 0.85

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 6.55, fakeregfile_128x64 = 4.37 }

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"
min = 23854
max = 23855
