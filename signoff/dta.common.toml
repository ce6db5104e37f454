[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement, and the RTL declares the scan ports with outputs tied low"

# chain 0 joins its clk_reg flops to the clk_core flops through a level latch
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "the lockup latch between the clk_reg and clk_core parts of scan chain 0"

# bump feed points on the M9 straps, as the top's power grid stage writes them
# (power_sources.toml) from the bump plan of the specification's Power section
[power]
sources.VDD = [["M9", 281.840, 20.655], ["M9", 281.840, 47.115], ["M9", 281.840, 73.575], ["M9", 281.840, 100.035], ["M9", 281.840, 126.495], ["M9", 281.840, 152.955], ["M9", 281.840, 179.415], ["M9", 281.840, 205.875], ["M9", 281.840, 232.335], ["M9", 281.840, 258.795], ["M9", 281.840, 285.255], ["M9", 281.840, 311.715], ["M9", 281.840, 338.175], ["M9", 281.840, 364.635], ["M9", 281.840, 391.095], ["M9", 271.280, 20.655], ["M9", 271.280, 47.115], ["M9", 271.280, 73.575], ["M9", 271.280, 100.035], ["M9", 271.280, 126.495], ["M9", 271.280, 152.955], ["M9", 271.280, 179.415], ["M9", 271.280, 205.875], ["M9", 271.280, 232.335], ["M9", 271.280, 258.795], ["M9", 271.280, 285.255], ["M9", 271.280, 311.715], ["M9", 271.280, 338.175], ["M9", 271.280, 364.635], ["M9", 271.280, 391.095], ["M9", 260.720, 20.655], ["M9", 260.720, 47.115], ["M9", 260.720, 73.575], ["M9", 260.720, 100.035], ["M9", 260.720, 126.495], ["M9", 260.720, 152.955], ["M9", 260.720, 179.415], ["M9", 260.720, 205.875], ["M9", 260.720, 232.335], ["M9", 260.720, 258.795], ["M9", 260.720, 285.255], ["M9", 260.720, 311.715], ["M9", 260.720, 338.175], ["M9", 260.720, 364.635], ["M9", 260.720, 391.095], ["M9", 250.160, 20.655], ["M9", 250.160, 47.115], ["M9", 250.160, 73.575], ["M9", 250.160, 100.035], ["M9", 250.160, 126.495], ["M9", 250.160, 152.955], ["M9", 250.160, 179.415], ["M9", 250.160, 205.875], ["M9", 250.160, 232.335], ["M9", 250.160, 258.795], ["M9", 250.160, 285.255], ["M9", 250.160, 311.715], ["M9", 250.160, 338.175], ["M9", 250.160, 364.635], ["M9", 250.160, 391.095], ["M9", 239.600, 20.655], ["M9", 239.600, 47.115], ["M9", 239.600, 73.575], ["M9", 239.600, 100.035], ["M9", 239.600, 126.495], ["M9", 239.600, 152.955], ["M9", 239.600, 179.415], ["M9", 239.600, 205.875], ["M9", 239.600, 232.335], ["M9", 239.600, 258.795], ["M9", 239.600, 285.255], ["M9", 239.600, 311.715], ["M9", 239.600, 338.175], ["M9", 239.600, 364.635], ["M9", 239.600, 391.095], ["M9", 229.040, 20.655], ["M9", 229.040, 47.115], ["M9", 229.040, 73.575], ["M9", 229.040, 100.035], ["M9", 229.040, 126.495], ["M9", 229.040, 152.955], ["M9", 229.040, 179.415], ["M9", 229.040, 205.875], ["M9", 229.040, 232.335], ["M9", 229.040, 258.795], ["M9", 229.040, 285.255], ["M9", 229.040, 311.715], ["M9", 229.040, 338.175], ["M9", 229.040, 364.635], ["M9", 229.040, 391.095], ["M9", 218.480, 20.655], ["M9", 218.480, 47.115], ["M9", 218.480, 73.575], ["M9", 218.480, 100.035], ["M9", 218.480, 126.495], ["M9", 218.480, 152.955], ["M9", 218.480, 179.415], ["M9", 218.480, 205.875], ["M9", 218.480, 232.335], ["M9", 218.480, 258.795], ["M9", 218.480, 285.255], ["M9", 218.480, 311.715], ["M9", 218.480, 338.175], ["M9", 218.480, 364.635], ["M9", 218.480, 391.095], ["M9", 207.920, 20.655], ["M9", 207.920, 47.115], ["M9", 207.920, 73.575], ["M9", 207.920, 100.035], ["M9", 207.920, 126.495], ["M9", 207.920, 152.955], ["M9", 207.920, 179.415], ["M9", 207.920, 205.875], ["M9", 207.920, 232.335], ["M9", 207.920, 258.795], ["M9", 207.920, 285.255], ["M9", 207.920, 311.715], ["M9", 207.920, 338.175], ["M9", 207.920, 364.635], ["M9", 207.920, 391.095], ["M9", 197.360, 20.655], ["M9", 197.360, 47.115], ["M9", 197.360, 73.575], ["M9", 197.360, 100.035], ["M9", 197.360, 126.495], ["M9", 197.360, 152.955], ["M9", 197.360, 179.415], ["M9", 197.360, 205.875], ["M9", 197.360, 232.335], ["M9", 197.360, 258.795], ["M9", 197.360, 285.255], ["M9", 197.360, 311.715], ["M9", 197.360, 338.175], ["M9", 197.360, 364.635], ["M9", 197.360, 391.095], ["M9", 186.800, 20.655], ["M9", 186.800, 47.115], ["M9", 186.800, 73.575], ["M9", 186.800, 100.035], ["M9", 186.800, 126.495], ["M9", 186.800, 152.955], ["M9", 186.800, 179.415], ["M9", 186.800, 205.875], ["M9", 186.800, 232.335], ["M9", 186.800, 258.795], ["M9", 186.800, 285.255], ["M9", 186.800, 311.715], ["M9", 186.800, 338.175], ["M9", 186.800, 364.635], ["M9", 186.800, 391.095], ["M9", 176.240, 20.655], ["M9", 176.240, 47.115], ["M9", 176.240, 73.575], ["M9", 176.240, 100.035], ["M9", 176.240, 126.495], ["M9", 176.240, 152.955], ["M9", 176.240, 179.415], ["M9", 176.240, 205.875], ["M9", 176.240, 232.335], ["M9", 176.240, 258.795], ["M9", 176.240, 285.255], ["M9", 176.240, 311.715], ["M9", 176.240, 338.175], ["M9", 176.240, 364.635], ["M9", 176.240, 391.095], ["M9", 165.680, 20.655], ["M9", 165.680, 47.115], ["M9", 165.680, 73.575], ["M9", 165.680, 100.035], ["M9", 165.680, 126.495], ["M9", 165.680, 152.955], ["M9", 165.680, 179.415], ["M9", 165.680, 205.875], ["M9", 165.680, 232.335], ["M9", 165.680, 258.795], ["M9", 165.680, 285.255], ["M9", 165.680, 311.715], ["M9", 165.680, 338.175], ["M9", 165.680, 364.635], ["M9", 165.680, 391.095], ["M9", 155.120, 20.655], ["M9", 155.120, 47.115], ["M9", 155.120, 73.575], ["M9", 155.120, 100.035], ["M9", 155.120, 126.495], ["M9", 155.120, 152.955], ["M9", 155.120, 179.415], ["M9", 155.120, 205.875], ["M9", 155.120, 232.335], ["M9", 155.120, 258.795], ["M9", 155.120, 285.255], ["M9", 155.120, 311.715], ["M9", 155.120, 338.175], ["M9", 155.120, 364.635], ["M9", 155.120, 391.095], ["M9", 144.560, 20.655], ["M9", 144.560, 47.115], ["M9", 144.560, 73.575], ["M9", 144.560, 100.035], ["M9", 144.560, 126.495], ["M9", 144.560, 152.955], ["M9", 144.560, 179.415], ["M9", 144.560, 205.875], ["M9", 144.560, 232.335], ["M9", 144.560, 258.795], ["M9", 144.560, 285.255], ["M9", 144.560, 311.715], ["M9", 144.560, 338.175], ["M9", 144.560, 364.635], ["M9", 144.560, 391.095], ["M9", 134.000, 20.655], ["M9", 134.000, 47.115], ["M9", 134.000, 73.575], ["M9", 134.000, 100.035], ["M9", 134.000, 126.495], ["M9", 134.000, 152.955], ["M9", 134.000, 179.415], ["M9", 134.000, 205.875], ["M9", 134.000, 232.335], ["M9", 134.000, 258.795], ["M9", 134.000, 285.255], ["M9", 134.000, 311.715], ["M9", 134.000, 338.175], ["M9", 134.000, 364.635], ["M9", 134.000, 391.095], ["M9", 123.440, 20.655], ["M9", 123.440, 47.115], ["M9", 123.440, 73.575], ["M9", 123.440, 100.035], ["M9", 123.440, 126.495], ["M9", 123.440, 152.955], ["M9", 123.440, 179.415], ["M9", 123.440, 205.875], ["M9", 123.440, 232.335], ["M9", 123.440, 258.795], ["M9", 123.440, 285.255], ["M9", 123.440, 311.715], ["M9", 123.440, 338.175], ["M9", 123.440, 364.635], ["M9", 123.440, 391.095], ["M9", 112.880, 20.655], ["M9", 112.880, 47.115], ["M9", 112.880, 73.575], ["M9", 112.880, 100.035], ["M9", 112.880, 126.495], ["M9", 112.880, 152.955], ["M9", 112.880, 179.415], ["M9", 112.880, 205.875], ["M9", 112.880, 232.335], ["M9", 112.880, 258.795], ["M9", 112.880, 285.255], ["M9", 112.880, 311.715], ["M9", 112.880, 338.175], ["M9", 112.880, 364.635], ["M9", 112.880, 391.095], ["M9", 102.320, 20.655], ["M9", 102.320, 47.115], ["M9", 102.320, 73.575], ["M9", 102.320, 100.035], ["M9", 102.320, 126.495], ["M9", 102.320, 152.955], ["M9", 102.320, 179.415], ["M9", 102.320, 205.875], ["M9", 102.320, 232.335], ["M9", 102.320, 258.795], ["M9", 102.320, 285.255], ["M9", 102.320, 311.715], ["M9", 102.320, 338.175], ["M9", 102.320, 364.635], ["M9", 102.320, 391.095], ["M9", 91.760, 20.655], ["M9", 91.760, 47.115], ["M9", 91.760, 73.575], ["M9", 91.760, 100.035], ["M9", 91.760, 126.495], ["M9", 91.760, 152.955], ["M9", 91.760, 179.415], ["M9", 91.760, 205.875], ["M9", 91.760, 232.335], ["M9", 91.760, 258.795], ["M9", 91.760, 285.255], ["M9", 91.760, 311.715], ["M9", 91.760, 338.175], ["M9", 91.760, 364.635], ["M9", 91.760, 391.095], ["M9", 81.200, 20.655], ["M9", 81.200, 47.115], ["M9", 81.200, 73.575], ["M9", 81.200, 100.035], ["M9", 81.200, 126.495], ["M9", 81.200, 152.955], ["M9", 81.200, 179.415], ["M9", 81.200, 205.875], ["M9", 81.200, 232.335], ["M9", 81.200, 258.795], ["M9", 81.200, 285.255], ["M9", 81.200, 311.715], ["M9", 81.200, 338.175], ["M9", 81.200, 364.635], ["M9", 81.200, 391.095], ["M9", 70.640, 20.655], ["M9", 70.640, 47.115], ["M9", 70.640, 73.575], ["M9", 70.640, 100.035], ["M9", 70.640, 126.495], ["M9", 70.640, 152.955], ["M9", 70.640, 179.415], ["M9", 70.640, 205.875], ["M9", 70.640, 232.335], ["M9", 70.640, 258.795], ["M9", 70.640, 285.255], ["M9", 70.640, 311.715], ["M9", 70.640, 338.175], ["M9", 70.640, 364.635], ["M9", 70.640, 391.095], ["M9", 60.080, 20.655], ["M9", 60.080, 47.115], ["M9", 60.080, 73.575], ["M9", 60.080, 100.035], ["M9", 60.080, 126.495], ["M9", 60.080, 152.955], ["M9", 60.080, 179.415], ["M9", 60.080, 205.875], ["M9", 60.080, 232.335], ["M9", 60.080, 258.795], ["M9", 60.080, 285.255], ["M9", 60.080, 311.715], ["M9", 60.080, 338.175], ["M9", 60.080, 364.635], ["M9", 60.080, 391.095], ["M9", 49.520, 20.655], ["M9", 49.520, 47.115], ["M9", 49.520, 73.575], ["M9", 49.520, 100.035], ["M9", 49.520, 126.495], ["M9", 49.520, 152.955], ["M9", 49.520, 179.415], ["M9", 49.520, 205.875], ["M9", 49.520, 232.335], ["M9", 49.520, 258.795], ["M9", 49.520, 285.255], ["M9", 49.520, 311.715], ["M9", 49.520, 338.175], ["M9", 49.520, 364.635], ["M9", 49.520, 391.095], ["M9", 38.960, 20.655], ["M9", 38.960, 47.115], ["M9", 38.960, 73.575], ["M9", 38.960, 100.035], ["M9", 38.960, 126.495], ["M9", 38.960, 152.955], ["M9", 38.960, 179.415], ["M9", 38.960, 205.875], ["M9", 38.960, 232.335], ["M9", 38.960, 258.795], ["M9", 38.960, 285.255], ["M9", 38.960, 311.715], ["M9", 38.960, 338.175], ["M9", 38.960, 364.635], ["M9", 38.960, 391.095], ["M9", 28.400, 20.655], ["M9", 28.400, 47.115], ["M9", 28.400, 73.575], ["M9", 28.400, 100.035], ["M9", 28.400, 126.495], ["M9", 28.400, 152.955], ["M9", 28.400, 179.415], ["M9", 28.400, 205.875], ["M9", 28.400, 232.335], ["M9", 28.400, 258.795], ["M9", 28.400, 285.255], ["M9", 28.400, 311.715], ["M9", 28.400, 338.175], ["M9", 28.400, 364.635], ["M9", 28.400, 391.095], ["M9", 17.840, 20.655], ["M9", 17.840, 47.115], ["M9", 17.840, 73.575], ["M9", 17.840, 100.035], ["M9", 17.840, 126.495], ["M9", 17.840, 152.955], ["M9", 17.840, 179.415], ["M9", 17.840, 205.875], ["M9", 17.840, 232.335], ["M9", 17.840, 258.795], ["M9", 17.840, 285.255], ["M9", 17.840, 311.715], ["M9", 17.840, 338.175], ["M9", 17.840, 364.635], ["M9", 17.840, 391.095], ["M9", 7.280, 20.655], ["M9", 7.280, 47.115], ["M9", 7.280, 73.575], ["M9", 7.280, 100.035], ["M9", 7.280, 126.495], ["M9", 7.280, 152.955], ["M9", 7.280, 179.415], ["M9", 7.280, 205.875], ["M9", 7.280, 232.335], ["M9", 7.280, 258.795], ["M9", 7.280, 285.255], ["M9", 7.280, 311.715], ["M9", 7.280, 338.175], ["M9", 7.280, 364.635], ["M9", 7.280, 391.095]]
sources.VSS = [["M9", 287.120, 20.655], ["M9", 287.120, 47.115], ["M9", 287.120, 73.575], ["M9", 287.120, 100.035], ["M9", 287.120, 126.495], ["M9", 287.120, 152.955], ["M9", 287.120, 179.415], ["M9", 287.120, 205.875], ["M9", 287.120, 232.335], ["M9", 287.120, 258.795], ["M9", 287.120, 285.255], ["M9", 287.120, 311.715], ["M9", 287.120, 338.175], ["M9", 287.120, 364.635], ["M9", 287.120, 391.095], ["M9", 276.560, 20.655], ["M9", 276.560, 47.115], ["M9", 276.560, 73.575], ["M9", 276.560, 100.035], ["M9", 276.560, 126.495], ["M9", 276.560, 152.955], ["M9", 276.560, 179.415], ["M9", 276.560, 205.875], ["M9", 276.560, 232.335], ["M9", 276.560, 258.795], ["M9", 276.560, 285.255], ["M9", 276.560, 311.715], ["M9", 276.560, 338.175], ["M9", 276.560, 364.635], ["M9", 276.560, 391.095], ["M9", 266.000, 20.655], ["M9", 266.000, 47.115], ["M9", 266.000, 73.575], ["M9", 266.000, 100.035], ["M9", 266.000, 126.495], ["M9", 266.000, 152.955], ["M9", 266.000, 179.415], ["M9", 266.000, 205.875], ["M9", 266.000, 232.335], ["M9", 266.000, 258.795], ["M9", 266.000, 285.255], ["M9", 266.000, 311.715], ["M9", 266.000, 338.175], ["M9", 266.000, 364.635], ["M9", 266.000, 391.095], ["M9", 255.440, 20.655], ["M9", 255.440, 47.115], ["M9", 255.440, 73.575], ["M9", 255.440, 100.035], ["M9", 255.440, 126.495], ["M9", 255.440, 152.955], ["M9", 255.440, 179.415], ["M9", 255.440, 205.875], ["M9", 255.440, 232.335], ["M9", 255.440, 258.795], ["M9", 255.440, 285.255], ["M9", 255.440, 311.715], ["M9", 255.440, 338.175], ["M9", 255.440, 364.635], ["M9", 255.440, 391.095], ["M9", 244.880, 20.655], ["M9", 244.880, 47.115], ["M9", 244.880, 73.575], ["M9", 244.880, 100.035], ["M9", 244.880, 126.495], ["M9", 244.880, 152.955], ["M9", 244.880, 179.415], ["M9", 244.880, 205.875], ["M9", 244.880, 232.335], ["M9", 244.880, 258.795], ["M9", 244.880, 285.255], ["M9", 244.880, 311.715], ["M9", 244.880, 338.175], ["M9", 244.880, 364.635], ["M9", 244.880, 391.095], ["M9", 234.320, 20.655], ["M9", 234.320, 47.115], ["M9", 234.320, 73.575], ["M9", 234.320, 100.035], ["M9", 234.320, 126.495], ["M9", 234.320, 152.955], ["M9", 234.320, 179.415], ["M9", 234.320, 205.875], ["M9", 234.320, 232.335], ["M9", 234.320, 258.795], ["M9", 234.320, 285.255], ["M9", 234.320, 311.715], ["M9", 234.320, 338.175], ["M9", 234.320, 364.635], ["M9", 234.320, 391.095], ["M9", 223.760, 20.655], ["M9", 223.760, 47.115], ["M9", 223.760, 73.575], ["M9", 223.760, 100.035], ["M9", 223.760, 126.495], ["M9", 223.760, 152.955], ["M9", 223.760, 179.415], ["M9", 223.760, 205.875], ["M9", 223.760, 232.335], ["M9", 223.760, 258.795], ["M9", 223.760, 285.255], ["M9", 223.760, 311.715], ["M9", 223.760, 338.175], ["M9", 223.760, 364.635], ["M9", 223.760, 391.095], ["M9", 213.200, 20.655], ["M9", 213.200, 47.115], ["M9", 213.200, 73.575], ["M9", 213.200, 100.035], ["M9", 213.200, 126.495], ["M9", 213.200, 152.955], ["M9", 213.200, 179.415], ["M9", 213.200, 205.875], ["M9", 213.200, 232.335], ["M9", 213.200, 258.795], ["M9", 213.200, 285.255], ["M9", 213.200, 311.715], ["M9", 213.200, 338.175], ["M9", 213.200, 364.635], ["M9", 213.200, 391.095], ["M9", 202.640, 20.655], ["M9", 202.640, 47.115], ["M9", 202.640, 73.575], ["M9", 202.640, 100.035], ["M9", 202.640, 126.495], ["M9", 202.640, 152.955], ["M9", 202.640, 179.415], ["M9", 202.640, 205.875], ["M9", 202.640, 232.335], ["M9", 202.640, 258.795], ["M9", 202.640, 285.255], ["M9", 202.640, 311.715], ["M9", 202.640, 338.175], ["M9", 202.640, 364.635], ["M9", 202.640, 391.095], ["M9", 192.080, 20.655], ["M9", 192.080, 47.115], ["M9", 192.080, 73.575], ["M9", 192.080, 100.035], ["M9", 192.080, 126.495], ["M9", 192.080, 152.955], ["M9", 192.080, 179.415], ["M9", 192.080, 205.875], ["M9", 192.080, 232.335], ["M9", 192.080, 258.795], ["M9", 192.080, 285.255], ["M9", 192.080, 311.715], ["M9", 192.080, 338.175], ["M9", 192.080, 364.635], ["M9", 192.080, 391.095], ["M9", 181.520, 20.655], ["M9", 181.520, 47.115], ["M9", 181.520, 73.575], ["M9", 181.520, 100.035], ["M9", 181.520, 126.495], ["M9", 181.520, 152.955], ["M9", 181.520, 179.415], ["M9", 181.520, 205.875], ["M9", 181.520, 232.335], ["M9", 181.520, 258.795], ["M9", 181.520, 285.255], ["M9", 181.520, 311.715], ["M9", 181.520, 338.175], ["M9", 181.520, 364.635], ["M9", 181.520, 391.095], ["M9", 170.960, 20.655], ["M9", 170.960, 47.115], ["M9", 170.960, 73.575], ["M9", 170.960, 100.035], ["M9", 170.960, 126.495], ["M9", 170.960, 152.955], ["M9", 170.960, 179.415], ["M9", 170.960, 205.875], ["M9", 170.960, 232.335], ["M9", 170.960, 258.795], ["M9", 170.960, 285.255], ["M9", 170.960, 311.715], ["M9", 170.960, 338.175], ["M9", 170.960, 364.635], ["M9", 170.960, 391.095], ["M9", 160.400, 20.655], ["M9", 160.400, 47.115], ["M9", 160.400, 73.575], ["M9", 160.400, 100.035], ["M9", 160.400, 126.495], ["M9", 160.400, 152.955], ["M9", 160.400, 179.415], ["M9", 160.400, 205.875], ["M9", 160.400, 232.335], ["M9", 160.400, 258.795], ["M9", 160.400, 285.255], ["M9", 160.400, 311.715], ["M9", 160.400, 338.175], ["M9", 160.400, 364.635], ["M9", 160.400, 391.095], ["M9", 149.840, 20.655], ["M9", 149.840, 47.115], ["M9", 149.840, 73.575], ["M9", 149.840, 100.035], ["M9", 149.840, 126.495], ["M9", 149.840, 152.955], ["M9", 149.840, 179.415], ["M9", 149.840, 205.875], ["M9", 149.840, 232.335], ["M9", 149.840, 258.795], ["M9", 149.840, 285.255], ["M9", 149.840, 311.715], ["M9", 149.840, 338.175], ["M9", 149.840, 364.635], ["M9", 149.840, 391.095], ["M9", 139.280, 20.655], ["M9", 139.280, 47.115], ["M9", 139.280, 73.575], ["M9", 139.280, 100.035], ["M9", 139.280, 126.495], ["M9", 139.280, 152.955], ["M9", 139.280, 179.415], ["M9", 139.280, 205.875], ["M9", 139.280, 232.335], ["M9", 139.280, 258.795], ["M9", 139.280, 285.255], ["M9", 139.280, 311.715], ["M9", 139.280, 338.175], ["M9", 139.280, 364.635], ["M9", 139.280, 391.095], ["M9", 128.720, 20.655], ["M9", 128.720, 47.115], ["M9", 128.720, 73.575], ["M9", 128.720, 100.035], ["M9", 128.720, 126.495], ["M9", 128.720, 152.955], ["M9", 128.720, 179.415], ["M9", 128.720, 205.875], ["M9", 128.720, 232.335], ["M9", 128.720, 258.795], ["M9", 128.720, 285.255], ["M9", 128.720, 311.715], ["M9", 128.720, 338.175], ["M9", 128.720, 364.635], ["M9", 128.720, 391.095], ["M9", 118.160, 20.655], ["M9", 118.160, 47.115], ["M9", 118.160, 73.575], ["M9", 118.160, 100.035], ["M9", 118.160, 126.495], ["M9", 118.160, 152.955], ["M9", 118.160, 179.415], ["M9", 118.160, 205.875], ["M9", 118.160, 232.335], ["M9", 118.160, 258.795], ["M9", 118.160, 285.255], ["M9", 118.160, 311.715], ["M9", 118.160, 338.175], ["M9", 118.160, 364.635], ["M9", 118.160, 391.095], ["M9", 107.600, 20.655], ["M9", 107.600, 47.115], ["M9", 107.600, 73.575], ["M9", 107.600, 100.035], ["M9", 107.600, 126.495], ["M9", 107.600, 152.955], ["M9", 107.600, 179.415], ["M9", 107.600, 205.875], ["M9", 107.600, 232.335], ["M9", 107.600, 258.795], ["M9", 107.600, 285.255], ["M9", 107.600, 311.715], ["M9", 107.600, 338.175], ["M9", 107.600, 364.635], ["M9", 107.600, 391.095], ["M9", 97.040, 20.655], ["M9", 97.040, 47.115], ["M9", 97.040, 73.575], ["M9", 97.040, 100.035], ["M9", 97.040, 126.495], ["M9", 97.040, 152.955], ["M9", 97.040, 179.415], ["M9", 97.040, 205.875], ["M9", 97.040, 232.335], ["M9", 97.040, 258.795], ["M9", 97.040, 285.255], ["M9", 97.040, 311.715], ["M9", 97.040, 338.175], ["M9", 97.040, 364.635], ["M9", 97.040, 391.095], ["M9", 86.480, 20.655], ["M9", 86.480, 47.115], ["M9", 86.480, 73.575], ["M9", 86.480, 100.035], ["M9", 86.480, 126.495], ["M9", 86.480, 152.955], ["M9", 86.480, 179.415], ["M9", 86.480, 205.875], ["M9", 86.480, 232.335], ["M9", 86.480, 258.795], ["M9", 86.480, 285.255], ["M9", 86.480, 311.715], ["M9", 86.480, 338.175], ["M9", 86.480, 364.635], ["M9", 86.480, 391.095], ["M9", 75.920, 20.655], ["M9", 75.920, 47.115], ["M9", 75.920, 73.575], ["M9", 75.920, 100.035], ["M9", 75.920, 126.495], ["M9", 75.920, 152.955], ["M9", 75.920, 179.415], ["M9", 75.920, 205.875], ["M9", 75.920, 232.335], ["M9", 75.920, 258.795], ["M9", 75.920, 285.255], ["M9", 75.920, 311.715], ["M9", 75.920, 338.175], ["M9", 75.920, 364.635], ["M9", 75.920, 391.095], ["M9", 65.360, 20.655], ["M9", 65.360, 47.115], ["M9", 65.360, 73.575], ["M9", 65.360, 100.035], ["M9", 65.360, 126.495], ["M9", 65.360, 152.955], ["M9", 65.360, 179.415], ["M9", 65.360, 205.875], ["M9", 65.360, 232.335], ["M9", 65.360, 258.795], ["M9", 65.360, 285.255], ["M9", 65.360, 311.715], ["M9", 65.360, 338.175], ["M9", 65.360, 364.635], ["M9", 65.360, 391.095], ["M9", 54.800, 20.655], ["M9", 54.800, 47.115], ["M9", 54.800, 73.575], ["M9", 54.800, 100.035], ["M9", 54.800, 126.495], ["M9", 54.800, 152.955], ["M9", 54.800, 179.415], ["M9", 54.800, 205.875], ["M9", 54.800, 232.335], ["M9", 54.800, 258.795], ["M9", 54.800, 285.255], ["M9", 54.800, 311.715], ["M9", 54.800, 338.175], ["M9", 54.800, 364.635], ["M9", 54.800, 391.095], ["M9", 44.240, 20.655], ["M9", 44.240, 47.115], ["M9", 44.240, 73.575], ["M9", 44.240, 100.035], ["M9", 44.240, 126.495], ["M9", 44.240, 152.955], ["M9", 44.240, 179.415], ["M9", 44.240, 205.875], ["M9", 44.240, 232.335], ["M9", 44.240, 258.795], ["M9", 44.240, 285.255], ["M9", 44.240, 311.715], ["M9", 44.240, 338.175], ["M9", 44.240, 364.635], ["M9", 44.240, 391.095], ["M9", 33.680, 20.655], ["M9", 33.680, 47.115], ["M9", 33.680, 73.575], ["M9", 33.680, 100.035], ["M9", 33.680, 126.495], ["M9", 33.680, 152.955], ["M9", 33.680, 179.415], ["M9", 33.680, 205.875], ["M9", 33.680, 232.335], ["M9", 33.680, 258.795], ["M9", 33.680, 285.255], ["M9", 33.680, 311.715], ["M9", 33.680, 338.175], ["M9", 33.680, 364.635], ["M9", 33.680, 391.095], ["M9", 23.120, 20.655], ["M9", 23.120, 47.115], ["M9", 23.120, 73.575], ["M9", 23.120, 100.035], ["M9", 23.120, 126.495], ["M9", 23.120, 152.955], ["M9", 23.120, 179.415], ["M9", 23.120, 205.875], ["M9", 23.120, 232.335], ["M9", 23.120, 258.795], ["M9", 23.120, 285.255], ["M9", 23.120, 311.715], ["M9", 23.120, 338.175], ["M9", 23.120, 364.635], ["M9", 23.120, 391.095], ["M9", 12.560, 20.655], ["M9", 12.560, 47.115], ["M9", 12.560, 73.575], ["M9", 12.560, 100.035], ["M9", 12.560, 126.495], ["M9", 12.560, 152.955], ["M9", 12.560, 179.415], ["M9", 12.560, 205.875], ["M9", 12.560, 232.335], ["M9", 12.560, 258.795], ["M9", 12.560, 285.255], ["M9", 12.560, 311.715], ["M9", 12.560, 338.175], ["M9", 12.560, 364.635], ["M9", 12.560, 391.095], ["M9", 2.000, 20.655], ["M9", 2.000, 47.115], ["M9", 2.000, 73.575], ["M9", 2.000, 100.035], ["M9", 2.000, 126.495], ["M9", 2.000, 152.955], ["M9", 2.000, 179.415], ["M9", 2.000, 205.875], ["M9", 2.000, 232.335], ["M9", 2.000, 258.795], ["M9", 2.000, 285.255], ["M9", 2.000, 311.715], ["M9", 2.000, 338.175], ["M9", 2.000, 364.635], ["M9", 2.000, 391.095]]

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
