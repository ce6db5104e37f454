# the partition's views and the modes' constraints of the 1.1 GHz grade
[[macro]]
name = "dta_slice"
lef = "build/dta_slice/dta_slice.lef"
gds = "build/dta_slice/final.gds"
lib = { slow = "build/dta_slice/dta_slice.lib", typical = "build/dta_slice/dta_slice_typical.lib", fast = "build/dta_slice/dta_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dta.func.sdc", "constraints/dta.func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dta.shift.sdc"]
