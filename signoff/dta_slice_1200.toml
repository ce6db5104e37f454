include = "signoff/dta_slice_1200.limits.toml"
design = "designs/dta_slice_1200.json"

[files]
synth = "build/dta_slice_1200/synth.v"
def = "build/dta_slice_1200/final.def"
gds = "build/dta_slice_1200/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# the spine's report queue, for the bench in which the slice stands
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dta_slice_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dta_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement, and the RTL declares the scan ports with outputs tied low"

# partition budgets of the grade: the spine's share of each interface in
# flat timing at 833 ps plus 30 ps (run record Budget study at 1.2 GHz);
# every port is held to the smallest, and each interface to its own
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["ev_valid", "ev_data*"]
modes = ["func"]
input_ns = [0.0, 0.37]

[[timing.port]]
name = ["ev_credit"]
modes = ["func"]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["rpt_valid", "rpt_data*"]
modes = ["func"]
output_ns = [0.0, 0.495]

[[timing.port]]
name = ["rpt_credit"]
modes = ["func"]
input_ns = [0.0, 0.365]

[[timing.port]]
name = ["rst_core_n", "cfg_*", "slice_id*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["st_*"]
modes = ["func"]
output_ns = [0.0, 0.475]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.585]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.595]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
