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
# The synchronizer flops are lrx_sync and lrx_reset_sync instances (stage names contain sync_stage), kept off the chains.
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_a.wr_gray_exposed", "u_fifo_b.wr_gray_exposed", "u_fifo_a.rd_gray", "u_fifo_b.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changes a step, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_a.entry", "u_fifo_b.entry"]
reason = "FIFO words, written a cycle before the write pointer that exposes them and read only at addresses that the synchronized pointer has released"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.xreq", "u_regs.xack"]
reason = "four-phase handshake levels between reg_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xwrite", "u_reg_port.xaddr", "u_reg_port.xwdata", "u_regs.xrdata"]
reason = "held by their side from before the handshake level rises until it falls, and taken only behind the synchronized level"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_a_rst_n", "adc_b_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into reset synchronizers of every domain that it clears"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_a_rst_n", "adc_b_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test mode each domain takes its reset straight from its port, so that scan controls it"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, held by the tester for a whole test and by case analysis in each mode"

# POWER
# Feed points on the M9 straps under each bump of the 30 um array, three to a strap, printed by flow/power_sources.tcl
# from the floorplan of a 278.208 x 198.72 um core; print them again when the outline or the M9 straps change
[power]
sources.VDD = [
    ["M9", 21.060, 20.520], ["M9", 21.060, 26.520], ["M9", 21.060, 32.520], ["M9", 21.060, 80.520], ["M9", 21.060, 86.520],
    ["M9", 21.060, 92.520], ["M9", 21.060, 140.520], ["M9", 21.060, 146.520], ["M9", 21.060, 152.520], ["M9", 53.460, 50.520],
    ["M9", 53.460, 56.520], ["M9", 53.460, 62.520], ["M9", 53.460, 110.520], ["M9", 53.460, 116.520], ["M9", 53.460, 122.520],
    ["M9", 53.460, 170.520], ["M9", 53.460, 176.520], ["M9", 53.460, 182.520], ["M9", 85.860, 20.520], ["M9", 85.860, 26.520],
    ["M9", 85.860, 32.520], ["M9", 75.060, 20.520], ["M9", 75.060, 26.520], ["M9", 75.060, 32.520], ["M9", 85.860, 80.520],
    ["M9", 85.860, 86.520], ["M9", 85.860, 92.520], ["M9", 75.060, 80.520], ["M9", 75.060, 86.520], ["M9", 75.060, 92.520],
    ["M9", 85.860, 140.520], ["M9", 85.860, 146.520], ["M9", 85.860, 152.520], ["M9", 75.060, 140.520], ["M9", 75.060, 146.520],
    ["M9", 75.060, 152.520], ["M9", 118.260, 50.520], ["M9", 118.260, 56.520], ["M9", 118.260, 62.520], ["M9", 107.460, 50.520],
    ["M9", 107.460, 56.520], ["M9", 107.460, 62.520], ["M9", 118.260, 110.520], ["M9", 118.260, 116.520], ["M9", 118.260, 122.520],
    ["M9", 107.460, 110.520], ["M9", 107.460, 116.520], ["M9", 107.460, 122.520], ["M9", 118.260, 170.520], ["M9", 118.260, 176.520],
    ["M9", 118.260, 182.520], ["M9", 107.460, 170.520], ["M9", 107.460, 176.520], ["M9", 107.460, 182.520], ["M9", 139.860, 20.520],
    ["M9", 139.860, 26.520], ["M9", 139.860, 32.520], ["M9", 139.860, 80.520], ["M9", 139.860, 86.520], ["M9", 139.860, 92.520],
    ["M9", 139.860, 140.520], ["M9", 139.860, 146.520], ["M9", 139.860, 152.520], ["M9", 172.260, 50.520], ["M9", 172.260, 56.520],
    ["M9", 172.260, 62.520], ["M9", 172.260, 110.520], ["M9", 172.260, 116.520], ["M9", 172.260, 122.520], ["M9", 172.260, 170.520],
    ["M9", 172.260, 176.520], ["M9", 172.260, 182.520], ["M9", 204.660, 20.520], ["M9", 204.660, 26.520], ["M9", 204.660, 32.520],
    ["M9", 193.860, 20.520], ["M9", 193.860, 26.520], ["M9", 193.860, 32.520], ["M9", 204.660, 80.520], ["M9", 204.660, 86.520],
    ["M9", 204.660, 92.520], ["M9", 193.860, 80.520], ["M9", 193.860, 86.520], ["M9", 193.860, 92.520], ["M9", 204.660, 140.520],
    ["M9", 204.660, 146.520], ["M9", 204.660, 152.520], ["M9", 193.860, 140.520], ["M9", 193.860, 146.520], ["M9", 193.860, 152.520],
    ["M9", 237.060, 50.520], ["M9", 237.060, 56.520], ["M9", 237.060, 62.520], ["M9", 226.260, 50.520], ["M9", 226.260, 56.520],
    ["M9", 226.260, 62.520], ["M9", 237.060, 110.520], ["M9", 237.060, 116.520], ["M9", 237.060, 122.520], ["M9", 226.260, 110.520],
    ["M9", 226.260, 116.520], ["M9", 226.260, 122.520], ["M9", 237.060, 170.520], ["M9", 237.060, 176.520], ["M9", 237.060, 182.520],
    ["M9", 226.260, 170.520], ["M9", 226.260, 176.520], ["M9", 226.260, 182.520], ["M9", 258.660, 20.520], ["M9", 258.660, 26.520],
    ["M9", 258.660, 32.520], ["M9", 258.660, 80.520], ["M9", 258.660, 86.520], ["M9", 258.660, 92.520], ["M9", 258.660, 140.520],
    ["M9", 258.660, 146.520], ["M9", 258.660, 152.520],
]
sources.VSS = [
    ["M9", 26.460, 50.520], ["M9", 26.460, 56.520], ["M9", 26.460, 62.520], ["M9", 15.660, 50.520], ["M9", 15.660, 56.520],
    ["M9", 15.660, 62.520], ["M9", 26.460, 110.520], ["M9", 26.460, 116.520], ["M9", 26.460, 122.520], ["M9", 15.660, 110.520],
    ["M9", 15.660, 116.520], ["M9", 15.660, 122.520], ["M9", 26.460, 170.520], ["M9", 26.460, 176.520], ["M9", 26.460, 182.520],
    ["M9", 15.660, 170.520], ["M9", 15.660, 176.520], ["M9", 15.660, 182.520], ["M9", 58.860, 20.520], ["M9", 58.860, 26.520],
    ["M9", 58.860, 32.520], ["M9", 48.060, 20.520], ["M9", 48.060, 26.520], ["M9", 48.060, 32.520], ["M9", 58.860, 80.520],
    ["M9", 58.860, 86.520], ["M9", 58.860, 92.520], ["M9", 48.060, 80.520], ["M9", 48.060, 86.520], ["M9", 48.060, 92.520],
    ["M9", 58.860, 140.520], ["M9", 58.860, 146.520], ["M9", 58.860, 152.520], ["M9", 48.060, 140.520], ["M9", 48.060, 146.520],
    ["M9", 48.060, 152.520], ["M9", 80.460, 50.520], ["M9", 80.460, 56.520], ["M9", 80.460, 62.520], ["M9", 80.460, 110.520],
    ["M9", 80.460, 116.520], ["M9", 80.460, 122.520], ["M9", 80.460, 170.520], ["M9", 80.460, 176.520], ["M9", 80.460, 182.520],
    ["M9", 112.860, 20.520], ["M9", 112.860, 26.520], ["M9", 112.860, 32.520], ["M9", 112.860, 80.520], ["M9", 112.860, 86.520],
    ["M9", 112.860, 92.520], ["M9", 112.860, 140.520], ["M9", 112.860, 146.520], ["M9", 112.860, 152.520], ["M9", 145.260, 50.520],
    ["M9", 145.260, 56.520], ["M9", 145.260, 62.520], ["M9", 134.460, 50.520], ["M9", 134.460, 56.520], ["M9", 134.460, 62.520],
    ["M9", 145.260, 110.520], ["M9", 145.260, 116.520], ["M9", 145.260, 122.520], ["M9", 134.460, 110.520], ["M9", 134.460, 116.520],
    ["M9", 134.460, 122.520], ["M9", 145.260, 170.520], ["M9", 145.260, 176.520], ["M9", 145.260, 182.520], ["M9", 134.460, 170.520],
    ["M9", 134.460, 176.520], ["M9", 134.460, 182.520], ["M9", 177.660, 20.520], ["M9", 177.660, 26.520], ["M9", 177.660, 32.520],
    ["M9", 166.860, 20.520], ["M9", 166.860, 26.520], ["M9", 166.860, 32.520], ["M9", 177.660, 80.520], ["M9", 177.660, 86.520],
    ["M9", 177.660, 92.520], ["M9", 166.860, 80.520], ["M9", 166.860, 86.520], ["M9", 166.860, 92.520], ["M9", 177.660, 140.520],
    ["M9", 177.660, 146.520], ["M9", 177.660, 152.520], ["M9", 166.860, 140.520], ["M9", 166.860, 146.520], ["M9", 166.860, 152.520],
    ["M9", 199.260, 50.520], ["M9", 199.260, 56.520], ["M9", 199.260, 62.520], ["M9", 199.260, 110.520], ["M9", 199.260, 116.520],
    ["M9", 199.260, 122.520], ["M9", 199.260, 170.520], ["M9", 199.260, 176.520], ["M9", 199.260, 182.520], ["M9", 231.660, 20.520],
    ["M9", 231.660, 26.520], ["M9", 231.660, 32.520], ["M9", 231.660, 80.520], ["M9", 231.660, 86.520], ["M9", 231.660, 92.520],
    ["M9", 231.660, 140.520], ["M9", 231.660, 146.520], ["M9", 231.660, 152.520], ["M9", 264.060, 50.520], ["M9", 264.060, 56.520],
    ["M9", 264.060, 62.520], ["M9", 264.060, 110.520], ["M9", 264.060, 116.520], ["M9", 264.060, 122.520], ["M9", 264.060, 170.520],
    ["M9", 264.060, 176.520], ["M9", 264.060, 182.520],
]
