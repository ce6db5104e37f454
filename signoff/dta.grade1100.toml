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

# the scan ports have no functional budget in the locked limits; they take
# the shift budget in both modes, but for the scan inputs in function mode,
# which carry no data there and take 35% (specification, Port budgets): at
# 40% flat timing of both levels missed setup by 6.5 ps from them to the
# partitions' scan inputs
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 35.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 40.0]
