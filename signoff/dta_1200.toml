include = ["signoff/dta_1200.limits.toml", "signoff/dta.common.toml"]
design = "designs/dta_1200.json"

[files]
synth = "build/dta_1200/synth.v"
def = "build/dta_1200/final.def"
gds = "build/dta_1200/final.gds"

[[macro]]
name = "dta_slice"
lef = "build/dta_slice_1200/dta_slice.lef"
gds = "build/dta_slice_1200/final.gds"
lib = { slow = "build/dta_slice_1200/dta_slice.lib", typical = "build/dta_slice_1200/dta_slice_typical.lib", fast = "build/dta_slice_1200/dta_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dta_1200.func.sdc", "constraints/dta.func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dta.shift.sdc"]

# the scan ports have no functional budget in the locked limits; they take
# the shift budget in both modes, but for the scan inputs in function mode,
# which carry no data there and take 30% in this grade (specification, Port
# budgets): at 35% flat timing of both levels missed setup by 1.5 ps from
# them to the partitions' scan inputs
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 40.0]
