include = "signoff/dta_slice.limits.toml"
design = "designs/dta_slice.json"

[files]
synth = "build/dta_slice/synth.v"
def = "build/dta_slice/final.def"
gds = "build/dta_slice/final.gds"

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
sdc = ["constraints/dta_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dta_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement, and the RTL declares the scan ports with outputs tied low"

# partition budgets: every slice port is registered at its pins, so the
# spine side takes 600 ps of the 909 ps period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
