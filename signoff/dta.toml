include = "signoff/dta.limits.toml"
design = "designs/dta.json"

[files]
synth = "build/dta/synth.v"
def = "build/dta/final.def"
gds = "build/dta/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "dta_slice"
lef = "build/dta_slice/dta_slice.lef"
gds = "build/dta_slice/final.gds"
lib = { slow = "build/dta_slice/dta_slice.lib", typical = "build/dta_slice/dta_slice_typical.lib", fast = "build/dta_slice/dta_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dta.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dta.shift.sdc"]

# the scan ports have no functional budget in the locked limits; they take
# the shift budget in both modes
[[timing.port]]
name = ["scan*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement, and the RTL declares the scan ports with outputs tied low"
