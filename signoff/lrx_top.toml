include = "signoff/lrx_top.limits.toml"
design = "design.json"
patience = 3

# The flow's variant folder, base unless a run is judged from another (-D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/lrx_top/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/lrx_top/$variant/6_final.odb"
gds = "build/flow/results/asap7/lrx_top/$variant/6_final.gds"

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

# NETLIST STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits at byte addresses, so the two low address bits are not decoded"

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
from = ["u_fifo_a.rd_pointer[4]", "u_fifo_b.rd_pointer[4]"]
reason = "the top bit of each Gray read pointer, which synthesis merges with the equal top bit of the binary pointer"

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
# from the floorplan of a 272.16 x 194.4 um core; print them again when the outline or the M9 straps change
[power]
sources.VDD = [
    ["M9", 21.060, 18.360], ["M9", 21.060, 24.360], ["M9", 21.060, 30.360], ["M9", 10.260, 18.360], ["M9", 10.260, 24.360],
    ["M9", 10.260, 30.360], ["M9", 21.060, 78.360], ["M9", 21.060, 84.360], ["M9", 21.060, 90.360], ["M9", 10.260, 78.360],
    ["M9", 10.260, 84.360], ["M9", 10.260, 90.360], ["M9", 21.060, 138.360], ["M9", 21.060, 144.360], ["M9", 21.060, 150.360],
    ["M9", 10.260, 138.360], ["M9", 10.260, 144.360], ["M9", 10.260, 150.360], ["M9", 53.460, 48.360], ["M9", 53.460, 54.360],
    ["M9", 53.460, 60.360], ["M9", 42.660, 48.360], ["M9", 42.660, 54.360], ["M9", 42.660, 60.360], ["M9", 53.460, 108.360],
    ["M9", 53.460, 114.360], ["M9", 53.460, 120.360], ["M9", 42.660, 108.360], ["M9", 42.660, 114.360], ["M9", 42.660, 120.360],
    ["M9", 53.460, 168.360], ["M9", 53.460, 174.360], ["M9", 53.460, 180.360], ["M9", 42.660, 168.360], ["M9", 42.660, 174.360],
    ["M9", 42.660, 180.360], ["M9", 85.860, 18.360], ["M9", 85.860, 24.360], ["M9", 85.860, 30.360], ["M9", 75.060, 18.360],
    ["M9", 75.060, 24.360], ["M9", 75.060, 30.360], ["M9", 85.860, 78.360], ["M9", 85.860, 84.360], ["M9", 85.860, 90.360],
    ["M9", 75.060, 78.360], ["M9", 75.060, 84.360], ["M9", 75.060, 90.360], ["M9", 85.860, 138.360], ["M9", 85.860, 144.360],
    ["M9", 85.860, 150.360], ["M9", 75.060, 138.360], ["M9", 75.060, 144.360], ["M9", 75.060, 150.360], ["M9", 107.460, 48.360],
    ["M9", 107.460, 54.360], ["M9", 107.460, 60.360], ["M9", 107.460, 108.360], ["M9", 107.460, 114.360], ["M9", 107.460, 120.360],
    ["M9", 107.460, 168.360], ["M9", 107.460, 174.360], ["M9", 107.460, 180.360], ["M9", 139.860, 18.360], ["M9", 139.860, 24.360],
    ["M9", 139.860, 30.360], ["M9", 139.860, 78.360], ["M9", 139.860, 84.360], ["M9", 139.860, 90.360], ["M9", 139.860, 138.360],
    ["M9", 139.860, 144.360], ["M9", 139.860, 150.360], ["M9", 172.260, 48.360], ["M9", 172.260, 54.360], ["M9", 172.260, 60.360],
    ["M9", 161.460, 48.360], ["M9", 161.460, 54.360], ["M9", 161.460, 60.360], ["M9", 172.260, 108.360], ["M9", 172.260, 114.360],
    ["M9", 172.260, 120.360], ["M9", 161.460, 108.360], ["M9", 161.460, 114.360], ["M9", 161.460, 120.360], ["M9", 172.260, 168.360],
    ["M9", 172.260, 174.360], ["M9", 172.260, 180.360], ["M9", 161.460, 168.360], ["M9", 161.460, 174.360], ["M9", 161.460, 180.360],
    ["M9", 204.660, 18.360], ["M9", 204.660, 24.360], ["M9", 204.660, 30.360], ["M9", 193.860, 18.360], ["M9", 193.860, 24.360],
    ["M9", 193.860, 30.360], ["M9", 204.660, 78.360], ["M9", 204.660, 84.360], ["M9", 204.660, 90.360], ["M9", 193.860, 78.360],
    ["M9", 193.860, 84.360], ["M9", 193.860, 90.360], ["M9", 204.660, 138.360], ["M9", 204.660, 144.360], ["M9", 204.660, 150.360],
    ["M9", 193.860, 138.360], ["M9", 193.860, 144.360], ["M9", 193.860, 150.360], ["M9", 226.260, 48.360], ["M9", 226.260, 54.360],
    ["M9", 226.260, 60.360], ["M9", 226.260, 108.360], ["M9", 226.260, 114.360], ["M9", 226.260, 120.360], ["M9", 226.260, 168.360],
    ["M9", 226.260, 174.360], ["M9", 226.260, 180.360], ["M9", 258.660, 18.360], ["M9", 258.660, 24.360], ["M9", 258.660, 30.360],
    ["M9", 258.660, 78.360], ["M9", 258.660, 84.360], ["M9", 258.660, 90.360], ["M9", 258.660, 138.360], ["M9", 258.660, 144.360],
    ["M9", 258.660, 150.360],
]
sources.VSS = [
    ["M9", 15.660, 48.360], ["M9", 15.660, 54.360], ["M9", 15.660, 60.360], ["M9", 15.660, 108.360], ["M9", 15.660, 114.360],
    ["M9", 15.660, 120.360], ["M9", 15.660, 168.360], ["M9", 15.660, 174.360], ["M9", 15.660, 180.360], ["M9", 48.060, 18.360],
    ["M9", 48.060, 24.360], ["M9", 48.060, 30.360], ["M9", 48.060, 78.360], ["M9", 48.060, 84.360], ["M9", 48.060, 90.360],
    ["M9", 48.060, 138.360], ["M9", 48.060, 144.360], ["M9", 48.060, 150.360], ["M9", 80.460, 48.360], ["M9", 80.460, 54.360],
    ["M9", 80.460, 60.360], ["M9", 80.460, 108.360], ["M9", 80.460, 114.360], ["M9", 80.460, 120.360], ["M9", 80.460, 168.360],
    ["M9", 80.460, 174.360], ["M9", 80.460, 180.360], ["M9", 112.860, 18.360], ["M9", 112.860, 24.360], ["M9", 112.860, 30.360],
    ["M9", 102.060, 18.360], ["M9", 102.060, 24.360], ["M9", 102.060, 30.360], ["M9", 112.860, 78.360], ["M9", 112.860, 84.360],
    ["M9", 112.860, 90.360], ["M9", 102.060, 78.360], ["M9", 102.060, 84.360], ["M9", 102.060, 90.360], ["M9", 112.860, 138.360],
    ["M9", 112.860, 144.360], ["M9", 112.860, 150.360], ["M9", 102.060, 138.360], ["M9", 102.060, 144.360], ["M9", 102.060, 150.360],
    ["M9", 145.260, 48.360], ["M9", 145.260, 54.360], ["M9", 145.260, 60.360], ["M9", 134.460, 48.360], ["M9", 134.460, 54.360],
    ["M9", 134.460, 60.360], ["M9", 145.260, 108.360], ["M9", 145.260, 114.360], ["M9", 145.260, 120.360], ["M9", 134.460, 108.360],
    ["M9", 134.460, 114.360], ["M9", 134.460, 120.360], ["M9", 145.260, 168.360], ["M9", 145.260, 174.360], ["M9", 145.260, 180.360],
    ["M9", 134.460, 168.360], ["M9", 134.460, 174.360], ["M9", 134.460, 180.360], ["M9", 166.860, 18.360], ["M9", 166.860, 24.360],
    ["M9", 166.860, 30.360], ["M9", 166.860, 78.360], ["M9", 166.860, 84.360], ["M9", 166.860, 90.360], ["M9", 166.860, 138.360],
    ["M9", 166.860, 144.360], ["M9", 166.860, 150.360], ["M9", 199.260, 48.360], ["M9", 199.260, 54.360], ["M9", 199.260, 60.360],
    ["M9", 199.260, 108.360], ["M9", 199.260, 114.360], ["M9", 199.260, 120.360], ["M9", 199.260, 168.360], ["M9", 199.260, 174.360],
    ["M9", 199.260, 180.360], ["M9", 231.660, 18.360], ["M9", 231.660, 24.360], ["M9", 231.660, 30.360], ["M9", 220.860, 18.360],
    ["M9", 220.860, 24.360], ["M9", 220.860, 30.360], ["M9", 231.660, 78.360], ["M9", 231.660, 84.360], ["M9", 231.660, 90.360],
    ["M9", 220.860, 78.360], ["M9", 220.860, 84.360], ["M9", 220.860, 90.360], ["M9", 231.660, 138.360], ["M9", 231.660, 144.360],
    ["M9", 231.660, 150.360], ["M9", 220.860, 138.360], ["M9", 220.860, 144.360], ["M9", 220.860, 150.360], ["M9", 264.060, 48.360],
    ["M9", 264.060, 54.360], ["M9", 264.060, 60.360], ["M9", 253.260, 48.360], ["M9", 253.260, 54.360], ["M9", 253.260, 60.360],
    ["M9", 264.060, 108.360], ["M9", 264.060, 114.360], ["M9", 264.060, 120.360], ["M9", 253.260, 108.360], ["M9", 253.260, 114.360],
    ["M9", 253.260, 120.360], ["M9", 264.060, 168.360], ["M9", 264.060, 174.360], ["M9", 264.060, 180.360], ["M9", 253.260, 168.360],
    ["M9", 253.260, 174.360], ["M9", 253.260, 180.360],
]
