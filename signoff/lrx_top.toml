include = "signoff/lrx_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/lrx_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lrx_top/base/6_final.odb"
gds = "build/flow/results/asap7/lrx_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lrx_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrx_top_shift.sdc"]

# MACROS
# The kit's LEF and Liberty; the models are the project's, since the kit ships a stub or wrong ports for some
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched by location in the placed database; the RTL ties scan_out low"

# CROSSINGS

# POWER
# Feed points on the M9 straps under each bump of the 30 um array, three to a strap (printed by flow/power_sources.tcl)
[power]
sources.VDD = []
sources.VSS = []
