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

# Synthesis reads the legacy sign table as a ROM and registers its read from the bin one stage earlier
# (u_combiner.u_chanest.legacy_sign), so the tone sign register takes its next state from a register the RTL lacks
[[retimed]]
registers = ["u_combiner.u_chanest.tone_sign"]
reason = "the sign table's lookup becomes a registered ROM read ahead of the tone sign register"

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
# from the floorplan of a 266.112 x 190.08 um core (run r07); print them again when the outline or the M9 straps change
[power]
sources.VDD = [
    ["M9", 21.060, 16.200], ["M9", 21.060, 22.200], ["M9", 21.060, 28.200], ["M9", 10.260, 16.200], ["M9", 10.260, 22.200],
    ["M9", 10.260, 28.200], ["M9", 21.060, 76.200], ["M9", 21.060, 82.200], ["M9", 21.060, 88.200], ["M9", 10.260, 76.200],
    ["M9", 10.260, 82.200], ["M9", 10.260, 88.200], ["M9", 21.060, 136.200], ["M9", 21.060, 142.200], ["M9", 21.060, 148.200],
    ["M9", 10.260, 136.200], ["M9", 10.260, 142.200], ["M9", 10.260, 148.200], ["M9", 42.660, 46.200], ["M9", 42.660, 52.200],
    ["M9", 42.660, 58.200], ["M9", 42.660, 106.200], ["M9", 42.660, 112.200], ["M9", 42.660, 118.200], ["M9", 42.660, 166.200],
    ["M9", 42.660, 172.200], ["M9", 42.660, 178.200], ["M9", 75.060, 16.200], ["M9", 75.060, 22.200], ["M9", 75.060, 28.200],
    ["M9", 75.060, 76.200], ["M9", 75.060, 82.200], ["M9", 75.060, 88.200], ["M9", 75.060, 136.200], ["M9", 75.060, 142.200],
    ["M9", 75.060, 148.200], ["M9", 107.460, 46.200], ["M9", 107.460, 52.200], ["M9", 107.460, 58.200], ["M9", 107.460, 106.200],
    ["M9", 107.460, 112.200], ["M9", 107.460, 118.200], ["M9", 107.460, 166.200], ["M9", 107.460, 172.200], ["M9", 107.460, 178.200],
    ["M9", 139.860, 16.200], ["M9", 139.860, 22.200], ["M9", 139.860, 28.200], ["M9", 129.060, 16.200], ["M9", 129.060, 22.200],
    ["M9", 129.060, 28.200], ["M9", 139.860, 76.200], ["M9", 139.860, 82.200], ["M9", 139.860, 88.200], ["M9", 129.060, 76.200],
    ["M9", 129.060, 82.200], ["M9", 129.060, 88.200], ["M9", 139.860, 136.200], ["M9", 139.860, 142.200], ["M9", 139.860, 148.200],
    ["M9", 129.060, 136.200], ["M9", 129.060, 142.200], ["M9", 129.060, 148.200], ["M9", 172.260, 46.200], ["M9", 172.260, 52.200],
    ["M9", 172.260, 58.200], ["M9", 161.460, 46.200], ["M9", 161.460, 52.200], ["M9", 161.460, 58.200], ["M9", 172.260, 106.200],
    ["M9", 172.260, 112.200], ["M9", 172.260, 118.200], ["M9", 161.460, 106.200], ["M9", 161.460, 112.200], ["M9", 161.460, 118.200],
    ["M9", 172.260, 166.200], ["M9", 172.260, 172.200], ["M9", 172.260, 178.200], ["M9", 161.460, 166.200], ["M9", 161.460, 172.200],
    ["M9", 161.460, 178.200], ["M9", 193.860, 16.200], ["M9", 193.860, 22.200], ["M9", 193.860, 28.200], ["M9", 193.860, 76.200],
    ["M9", 193.860, 82.200], ["M9", 193.860, 88.200], ["M9", 193.860, 136.200], ["M9", 193.860, 142.200], ["M9", 193.860, 148.200],
    ["M9", 226.260, 46.200], ["M9", 226.260, 52.200], ["M9", 226.260, 58.200], ["M9", 226.260, 106.200], ["M9", 226.260, 112.200],
    ["M9", 226.260, 118.200], ["M9", 226.260, 166.200], ["M9", 226.260, 172.200], ["M9", 226.260, 178.200], ["M9", 258.660, 16.200],
    ["M9", 258.660, 22.200], ["M9", 258.660, 28.200], ["M9", 247.860, 16.200], ["M9", 247.860, 22.200], ["M9", 247.860, 28.200],
    ["M9", 258.660, 76.200], ["M9", 258.660, 82.200], ["M9", 258.660, 88.200], ["M9", 247.860, 76.200], ["M9", 247.860, 82.200],
    ["M9", 247.860, 88.200], ["M9", 258.660, 136.200], ["M9", 258.660, 142.200], ["M9", 258.660, 148.200], ["M9", 247.860, 136.200],
    ["M9", 247.860, 142.200], ["M9", 247.860, 148.200],
]
sources.VSS = [
    ["M9", 15.660, 46.200], ["M9", 15.660, 52.200], ["M9", 15.660, 58.200], ["M9", 15.660, 106.200], ["M9", 15.660, 112.200],
    ["M9", 15.660, 118.200], ["M9", 15.660, 166.200], ["M9", 15.660, 172.200], ["M9", 15.660, 178.200], ["M9", 48.060, 16.200],
    ["M9", 48.060, 22.200], ["M9", 48.060, 28.200], ["M9", 37.260, 16.200], ["M9", 37.260, 22.200], ["M9", 37.260, 28.200],
    ["M9", 48.060, 76.200], ["M9", 48.060, 82.200], ["M9", 48.060, 88.200], ["M9", 37.260, 76.200], ["M9", 37.260, 82.200],
    ["M9", 37.260, 88.200], ["M9", 48.060, 136.200], ["M9", 48.060, 142.200], ["M9", 48.060, 148.200], ["M9", 37.260, 136.200],
    ["M9", 37.260, 142.200], ["M9", 37.260, 148.200], ["M9", 80.460, 46.200], ["M9", 80.460, 52.200], ["M9", 80.460, 58.200],
    ["M9", 69.660, 46.200], ["M9", 69.660, 52.200], ["M9", 69.660, 58.200], ["M9", 80.460, 106.200], ["M9", 80.460, 112.200],
    ["M9", 80.460, 118.200], ["M9", 69.660, 106.200], ["M9", 69.660, 112.200], ["M9", 69.660, 118.200], ["M9", 80.460, 166.200],
    ["M9", 80.460, 172.200], ["M9", 80.460, 178.200], ["M9", 69.660, 166.200], ["M9", 69.660, 172.200], ["M9", 69.660, 178.200],
    ["M9", 112.860, 16.200], ["M9", 112.860, 22.200], ["M9", 112.860, 28.200], ["M9", 102.060, 16.200], ["M9", 102.060, 22.200],
    ["M9", 102.060, 28.200], ["M9", 112.860, 76.200], ["M9", 112.860, 82.200], ["M9", 112.860, 88.200], ["M9", 102.060, 76.200],
    ["M9", 102.060, 82.200], ["M9", 102.060, 88.200], ["M9", 112.860, 136.200], ["M9", 112.860, 142.200], ["M9", 112.860, 148.200],
    ["M9", 102.060, 136.200], ["M9", 102.060, 142.200], ["M9", 102.060, 148.200], ["M9", 134.460, 46.200], ["M9", 134.460, 52.200],
    ["M9", 134.460, 58.200], ["M9", 134.460, 106.200], ["M9", 134.460, 112.200], ["M9", 134.460, 118.200], ["M9", 134.460, 166.200],
    ["M9", 134.460, 172.200], ["M9", 134.460, 178.200], ["M9", 166.860, 16.200], ["M9", 166.860, 22.200], ["M9", 166.860, 28.200],
    ["M9", 166.860, 76.200], ["M9", 166.860, 82.200], ["M9", 166.860, 88.200], ["M9", 166.860, 136.200], ["M9", 166.860, 142.200],
    ["M9", 166.860, 148.200], ["M9", 199.260, 46.200], ["M9", 199.260, 52.200], ["M9", 199.260, 58.200], ["M9", 188.460, 46.200],
    ["M9", 188.460, 52.200], ["M9", 188.460, 58.200], ["M9", 199.260, 106.200], ["M9", 199.260, 112.200], ["M9", 199.260, 118.200],
    ["M9", 188.460, 106.200], ["M9", 188.460, 112.200], ["M9", 188.460, 118.200], ["M9", 199.260, 166.200], ["M9", 199.260, 172.200],
    ["M9", 199.260, 178.200], ["M9", 188.460, 166.200], ["M9", 188.460, 172.200], ["M9", 188.460, 178.200], ["M9", 231.660, 16.200],
    ["M9", 231.660, 22.200], ["M9", 231.660, 28.200], ["M9", 220.860, 16.200], ["M9", 220.860, 22.200], ["M9", 220.860, 28.200],
    ["M9", 231.660, 76.200], ["M9", 231.660, 82.200], ["M9", 231.660, 88.200], ["M9", 220.860, 76.200], ["M9", 220.860, 82.200],
    ["M9", 220.860, 88.200], ["M9", 231.660, 136.200], ["M9", 231.660, 142.200], ["M9", 231.660, 148.200], ["M9", 220.860, 136.200],
    ["M9", 220.860, 142.200], ["M9", 220.860, 148.200], ["M9", 253.260, 46.200], ["M9", 253.260, 52.200], ["M9", 253.260, 58.200],
    ["M9", 253.260, 106.200], ["M9", 253.260, 112.200], ["M9", 253.260, 118.200], ["M9", 253.260, 166.200], ["M9", 253.260, 172.200],
    ["M9", 253.260, 178.200],
]
