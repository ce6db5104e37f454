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
sdc = ["constraints/dta.func.sdc", "constraints/dta.func_scan.sdc"]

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

# chain 0 joins its clk_reg flops to the clk_core flops through a level latch
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "the lockup latch between the clk_reg and clk_core parts of scan chain 0"

# bump feed points on the M9 straps, written by the top's power grid stage
# from the bump plan of the specification's Power section
[power]
sources.VDD = [["M9", 282.760, 17.156], ["M9", 282.760, 51.469], ["M9", 282.760, 85.781], ["M9", 282.760, 120.094], ["M9", 282.760, 154.406], ["M9", 282.760, 188.719], ["M9", 282.760, 223.031], ["M9", 282.760, 257.344], ["M9", 282.760, 291.656], ["M9", 282.760, 325.969], ["M9", 282.760, 360.281], ["M9", 282.760, 394.594], ["M9", 261.640, 17.156], ["M9", 261.640, 51.469], ["M9", 261.640, 85.781], ["M9", 261.640, 120.094], ["M9", 261.640, 154.406], ["M9", 261.640, 188.719], ["M9", 261.640, 223.031], ["M9", 261.640, 257.344], ["M9", 261.640, 291.656], ["M9", 261.640, 325.969], ["M9", 261.640, 360.281], ["M9", 261.640, 394.594], ["M9", 240.520, 17.156], ["M9", 240.520, 51.469], ["M9", 240.520, 85.781], ["M9", 240.520, 120.094], ["M9", 240.520, 154.406], ["M9", 240.520, 188.719], ["M9", 240.520, 223.031], ["M9", 240.520, 257.344], ["M9", 240.520, 291.656], ["M9", 240.520, 325.969], ["M9", 240.520, 360.281], ["M9", 240.520, 394.594], ["M9", 219.400, 17.156], ["M9", 219.400, 51.469], ["M9", 219.400, 85.781], ["M9", 219.400, 120.094], ["M9", 219.400, 154.406], ["M9", 219.400, 188.719], ["M9", 219.400, 223.031], ["M9", 219.400, 257.344], ["M9", 219.400, 291.656], ["M9", 219.400, 325.969], ["M9", 219.400, 360.281], ["M9", 219.400, 394.594], ["M9", 198.280, 17.156], ["M9", 198.280, 51.469], ["M9", 198.280, 85.781], ["M9", 198.280, 120.094], ["M9", 198.280, 154.406], ["M9", 198.280, 188.719], ["M9", 198.280, 223.031], ["M9", 198.280, 257.344], ["M9", 198.280, 291.656], ["M9", 198.280, 325.969], ["M9", 198.280, 360.281], ["M9", 198.280, 394.594], ["M9", 177.160, 17.156], ["M9", 177.160, 51.469], ["M9", 177.160, 85.781], ["M9", 177.160, 120.094], ["M9", 177.160, 154.406], ["M9", 177.160, 188.719], ["M9", 177.160, 223.031], ["M9", 177.160, 257.344], ["M9", 177.160, 291.656], ["M9", 177.160, 325.969], ["M9", 177.160, 360.281], ["M9", 177.160, 394.594], ["M9", 156.040, 17.156], ["M9", 156.040, 51.469], ["M9", 156.040, 85.781], ["M9", 156.040, 120.094], ["M9", 156.040, 154.406], ["M9", 156.040, 188.719], ["M9", 156.040, 223.031], ["M9", 156.040, 257.344], ["M9", 156.040, 291.656], ["M9", 156.040, 325.969], ["M9", 156.040, 360.281], ["M9", 156.040, 394.594], ["M9", 134.920, 17.156], ["M9", 134.920, 51.469], ["M9", 134.920, 85.781], ["M9", 134.920, 120.094], ["M9", 134.920, 154.406], ["M9", 134.920, 188.719], ["M9", 134.920, 223.031], ["M9", 134.920, 257.344], ["M9", 134.920, 291.656], ["M9", 134.920, 325.969], ["M9", 134.920, 360.281], ["M9", 134.920, 394.594], ["M9", 113.800, 17.156], ["M9", 113.800, 51.469], ["M9", 113.800, 85.781], ["M9", 113.800, 120.094], ["M9", 113.800, 154.406], ["M9", 113.800, 188.719], ["M9", 113.800, 223.031], ["M9", 113.800, 257.344], ["M9", 113.800, 291.656], ["M9", 113.800, 325.969], ["M9", 113.800, 360.281], ["M9", 113.800, 394.594], ["M9", 92.680, 17.156], ["M9", 92.680, 51.469], ["M9", 92.680, 85.781], ["M9", 92.680, 120.094], ["M9", 92.680, 154.406], ["M9", 92.680, 188.719], ["M9", 92.680, 223.031], ["M9", 92.680, 257.344], ["M9", 92.680, 291.656], ["M9", 92.680, 325.969], ["M9", 92.680, 360.281], ["M9", 92.680, 394.594], ["M9", 71.560, 17.156], ["M9", 71.560, 51.469], ["M9", 71.560, 85.781], ["M9", 71.560, 120.094], ["M9", 71.560, 154.406], ["M9", 71.560, 188.719], ["M9", 71.560, 223.031], ["M9", 71.560, 257.344], ["M9", 71.560, 291.656], ["M9", 71.560, 325.969], ["M9", 71.560, 360.281], ["M9", 71.560, 394.594], ["M9", 50.440, 17.156], ["M9", 50.440, 51.469], ["M9", 50.440, 85.781], ["M9", 50.440, 120.094], ["M9", 50.440, 154.406], ["M9", 50.440, 188.719], ["M9", 50.440, 223.031], ["M9", 50.440, 257.344], ["M9", 50.440, 291.656], ["M9", 50.440, 325.969], ["M9", 50.440, 360.281], ["M9", 50.440, 394.594], ["M9", 29.320, 17.156], ["M9", 29.320, 51.469], ["M9", 29.320, 85.781], ["M9", 29.320, 120.094], ["M9", 29.320, 154.406], ["M9", 29.320, 188.719], ["M9", 29.320, 223.031], ["M9", 29.320, 257.344], ["M9", 29.320, 291.656], ["M9", 29.320, 325.969], ["M9", 29.320, 360.281], ["M9", 29.320, 394.594], ["M9", 8.200, 17.156], ["M9", 8.200, 51.469], ["M9", 8.200, 85.781], ["M9", 8.200, 120.094], ["M9", 8.200, 154.406], ["M9", 8.200, 188.719], ["M9", 8.200, 223.031], ["M9", 8.200, 257.344], ["M9", 8.200, 291.656], ["M9", 8.200, 325.969], ["M9", 8.200, 360.281], ["M9", 8.200, 394.594]]
sources.VSS = [["M9", 279.560, 17.156], ["M9", 279.560, 51.469], ["M9", 279.560, 85.781], ["M9", 279.560, 120.094], ["M9", 279.560, 154.406], ["M9", 279.560, 188.719], ["M9", 279.560, 223.031], ["M9", 279.560, 257.344], ["M9", 279.560, 291.656], ["M9", 279.560, 325.969], ["M9", 279.560, 360.281], ["M9", 279.560, 394.594], ["M9", 258.440, 17.156], ["M9", 258.440, 51.469], ["M9", 258.440, 85.781], ["M9", 258.440, 120.094], ["M9", 258.440, 154.406], ["M9", 258.440, 188.719], ["M9", 258.440, 223.031], ["M9", 258.440, 257.344], ["M9", 258.440, 291.656], ["M9", 258.440, 325.969], ["M9", 258.440, 360.281], ["M9", 258.440, 394.594], ["M9", 237.320, 17.156], ["M9", 237.320, 51.469], ["M9", 237.320, 85.781], ["M9", 237.320, 120.094], ["M9", 237.320, 154.406], ["M9", 237.320, 188.719], ["M9", 237.320, 223.031], ["M9", 237.320, 257.344], ["M9", 237.320, 291.656], ["M9", 237.320, 325.969], ["M9", 237.320, 360.281], ["M9", 237.320, 394.594], ["M9", 216.200, 17.156], ["M9", 216.200, 51.469], ["M9", 216.200, 85.781], ["M9", 216.200, 120.094], ["M9", 216.200, 154.406], ["M9", 216.200, 188.719], ["M9", 216.200, 223.031], ["M9", 216.200, 257.344], ["M9", 216.200, 291.656], ["M9", 216.200, 325.969], ["M9", 216.200, 360.281], ["M9", 216.200, 394.594], ["M9", 195.080, 17.156], ["M9", 195.080, 51.469], ["M9", 195.080, 85.781], ["M9", 195.080, 120.094], ["M9", 195.080, 154.406], ["M9", 195.080, 188.719], ["M9", 195.080, 223.031], ["M9", 195.080, 257.344], ["M9", 195.080, 291.656], ["M9", 195.080, 325.969], ["M9", 195.080, 360.281], ["M9", 195.080, 394.594], ["M9", 173.960, 17.156], ["M9", 173.960, 51.469], ["M9", 173.960, 85.781], ["M9", 173.960, 120.094], ["M9", 173.960, 154.406], ["M9", 173.960, 188.719], ["M9", 173.960, 223.031], ["M9", 173.960, 257.344], ["M9", 173.960, 291.656], ["M9", 173.960, 325.969], ["M9", 173.960, 360.281], ["M9", 173.960, 394.594], ["M9", 152.840, 17.156], ["M9", 152.840, 51.469], ["M9", 152.840, 85.781], ["M9", 152.840, 120.094], ["M9", 152.840, 154.406], ["M9", 152.840, 188.719], ["M9", 152.840, 223.031], ["M9", 152.840, 257.344], ["M9", 152.840, 291.656], ["M9", 152.840, 325.969], ["M9", 152.840, 360.281], ["M9", 152.840, 394.594], ["M9", 131.720, 17.156], ["M9", 131.720, 51.469], ["M9", 131.720, 85.781], ["M9", 131.720, 120.094], ["M9", 131.720, 154.406], ["M9", 131.720, 188.719], ["M9", 131.720, 223.031], ["M9", 131.720, 257.344], ["M9", 131.720, 291.656], ["M9", 131.720, 325.969], ["M9", 131.720, 360.281], ["M9", 131.720, 394.594], ["M9", 110.600, 17.156], ["M9", 110.600, 51.469], ["M9", 110.600, 85.781], ["M9", 110.600, 120.094], ["M9", 110.600, 154.406], ["M9", 110.600, 188.719], ["M9", 110.600, 223.031], ["M9", 110.600, 257.344], ["M9", 110.600, 291.656], ["M9", 110.600, 325.969], ["M9", 110.600, 360.281], ["M9", 110.600, 394.594], ["M9", 89.480, 17.156], ["M9", 89.480, 51.469], ["M9", 89.480, 85.781], ["M9", 89.480, 120.094], ["M9", 89.480, 154.406], ["M9", 89.480, 188.719], ["M9", 89.480, 223.031], ["M9", 89.480, 257.344], ["M9", 89.480, 291.656], ["M9", 89.480, 325.969], ["M9", 89.480, 360.281], ["M9", 89.480, 394.594], ["M9", 68.360, 17.156], ["M9", 68.360, 51.469], ["M9", 68.360, 85.781], ["M9", 68.360, 120.094], ["M9", 68.360, 154.406], ["M9", 68.360, 188.719], ["M9", 68.360, 223.031], ["M9", 68.360, 257.344], ["M9", 68.360, 291.656], ["M9", 68.360, 325.969], ["M9", 68.360, 360.281], ["M9", 68.360, 394.594], ["M9", 47.240, 17.156], ["M9", 47.240, 51.469], ["M9", 47.240, 85.781], ["M9", 47.240, 120.094], ["M9", 47.240, 154.406], ["M9", 47.240, 188.719], ["M9", 47.240, 223.031], ["M9", 47.240, 257.344], ["M9", 47.240, 291.656], ["M9", 47.240, 325.969], ["M9", 47.240, 360.281], ["M9", 47.240, 394.594], ["M9", 26.120, 17.156], ["M9", 26.120, 51.469], ["M9", 26.120, 85.781], ["M9", 26.120, 120.094], ["M9", 26.120, 154.406], ["M9", 26.120, 188.719], ["M9", 26.120, 223.031], ["M9", 26.120, 257.344], ["M9", 26.120, 291.656], ["M9", 26.120, 325.969], ["M9", 26.120, 360.281], ["M9", 26.120, 394.594], ["M9", 5.000, 17.156], ["M9", 5.000, 51.469], ["M9", 5.000, 85.781], ["M9", 5.000, 120.094], ["M9", 5.000, 154.406], ["M9", 5.000, 188.719], ["M9", 5.000, 223.031], ["M9", 5.000, 257.344], ["M9", 5.000, 291.656], ["M9", 5.000, 325.969], ["M9", 5.000, 360.281], ["M9", 5.000, 394.594]]

# the register port drops address bits [1:0], and no register holds more
# than 11 bits of write data
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the interface ignores address bits [1:0], and the widest register takes 11 bits"

# register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_core.ack"]
reason = "the registered request into clk_core and the acknowledge back into clk_reg, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.bundle_write", "u_reg_port.bundle_addr", "u_reg_port.bundle_wdata"]
to = ["u_reg_core.access_write", "u_reg_core.access_address", "u_reg_core.access_wdata"]
reason = "the bundle is registered a clk_reg cycle ahead of the request, and the core loads it only when the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "the core holds the read value while its acknowledge is high, and the port loads it when the synchronized acknowledge rises"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "the core reset pin enters a two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_port_reset_sync.stage", "u_reg_reset_sync.stage"]
modes = ["func"]
reason = "the register port reset enters a two-flop reset synchronizer in each domain"
