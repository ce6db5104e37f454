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
