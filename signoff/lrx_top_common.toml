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
# from the floorplan of a 269.136 x 192.24 um core (run r20); print them again when the outline or the M9 straps change
[power]
sources.VDD = [
    ["M9", 21.060, 17.280], ["M9", 21.060, 23.280], ["M9", 21.060, 29.280], ["M9", 10.260, 17.280], ["M9", 10.260, 23.280],
    ["M9", 10.260, 29.280], ["M9", 21.060, 77.280], ["M9", 21.060, 83.280], ["M9", 21.060, 89.280], ["M9", 10.260, 77.280],
    ["M9", 10.260, 83.280], ["M9", 10.260, 89.280], ["M9", 21.060, 137.280], ["M9", 21.060, 143.280], ["M9", 21.060, 149.280],
    ["M9", 10.260, 137.280], ["M9", 10.260, 143.280], ["M9", 10.260, 149.280], ["M9", 53.460, 47.280], ["M9", 53.460, 53.280],
    ["M9", 53.460, 59.280], ["M9", 42.660, 47.280], ["M9", 42.660, 53.280], ["M9", 42.660, 59.280], ["M9", 53.460, 107.280],
    ["M9", 53.460, 113.280], ["M9", 53.460, 119.280], ["M9", 42.660, 107.280], ["M9", 42.660, 113.280], ["M9", 42.660, 119.280],
    ["M9", 53.460, 167.280], ["M9", 53.460, 173.280], ["M9", 53.460, 179.280], ["M9", 42.660, 167.280], ["M9", 42.660, 173.280],
    ["M9", 42.660, 179.280], ["M9", 75.060, 17.280], ["M9", 75.060, 23.280], ["M9", 75.060, 29.280], ["M9", 75.060, 77.280],
    ["M9", 75.060, 83.280], ["M9", 75.060, 89.280], ["M9", 75.060, 137.280], ["M9", 75.060, 143.280], ["M9", 75.060, 149.280],
    ["M9", 107.460, 47.280], ["M9", 107.460, 53.280], ["M9", 107.460, 59.280], ["M9", 107.460, 107.280], ["M9", 107.460, 113.280],
    ["M9", 107.460, 119.280], ["M9", 107.460, 167.280], ["M9", 107.460, 173.280], ["M9", 107.460, 179.280], ["M9", 139.860, 17.280],
    ["M9", 139.860, 23.280], ["M9", 139.860, 29.280], ["M9", 129.060, 17.280], ["M9", 129.060, 23.280], ["M9", 129.060, 29.280],
    ["M9", 139.860, 77.280], ["M9", 139.860, 83.280], ["M9", 139.860, 89.280], ["M9", 129.060, 77.280], ["M9", 129.060, 83.280],
    ["M9", 129.060, 89.280], ["M9", 139.860, 137.280], ["M9", 139.860, 143.280], ["M9", 139.860, 149.280], ["M9", 129.060, 137.280],
    ["M9", 129.060, 143.280], ["M9", 129.060, 149.280], ["M9", 172.260, 47.280], ["M9", 172.260, 53.280], ["M9", 172.260, 59.280],
    ["M9", 161.460, 47.280], ["M9", 161.460, 53.280], ["M9", 161.460, 59.280], ["M9", 172.260, 107.280], ["M9", 172.260, 113.280],
    ["M9", 172.260, 119.280], ["M9", 161.460, 107.280], ["M9", 161.460, 113.280], ["M9", 161.460, 119.280], ["M9", 172.260, 167.280],
    ["M9", 172.260, 173.280], ["M9", 172.260, 179.280], ["M9", 161.460, 167.280], ["M9", 161.460, 173.280], ["M9", 161.460, 179.280],
    ["M9", 204.660, 17.280], ["M9", 204.660, 23.280], ["M9", 204.660, 29.280], ["M9", 193.860, 17.280], ["M9", 193.860, 23.280],
    ["M9", 193.860, 29.280], ["M9", 204.660, 77.280], ["M9", 204.660, 83.280], ["M9", 204.660, 89.280], ["M9", 193.860, 77.280],
    ["M9", 193.860, 83.280], ["M9", 193.860, 89.280], ["M9", 204.660, 137.280], ["M9", 204.660, 143.280], ["M9", 204.660, 149.280],
    ["M9", 193.860, 137.280], ["M9", 193.860, 143.280], ["M9", 193.860, 149.280], ["M9", 226.260, 47.280], ["M9", 226.260, 53.280],
    ["M9", 226.260, 59.280], ["M9", 226.260, 107.280], ["M9", 226.260, 113.280], ["M9", 226.260, 119.280], ["M9", 226.260, 167.280],
    ["M9", 226.260, 173.280], ["M9", 226.260, 179.280], ["M9", 258.660, 17.280], ["M9", 258.660, 23.280], ["M9", 258.660, 29.280],
    ["M9", 258.660, 77.280], ["M9", 258.660, 83.280], ["M9", 258.660, 89.280], ["M9", 258.660, 137.280], ["M9", 258.660, 143.280],
    ["M9", 258.660, 149.280],
]
sources.VSS = [
    ["M9", 15.660, 47.280], ["M9", 15.660, 53.280], ["M9", 15.660, 59.280], ["M9", 15.660, 107.280], ["M9", 15.660, 113.280],
    ["M9", 15.660, 119.280], ["M9", 15.660, 167.280], ["M9", 15.660, 173.280], ["M9", 15.660, 179.280], ["M9", 48.060, 17.280],
    ["M9", 48.060, 23.280], ["M9", 48.060, 29.280], ["M9", 48.060, 77.280], ["M9", 48.060, 83.280], ["M9", 48.060, 89.280],
    ["M9", 48.060, 137.280], ["M9", 48.060, 143.280], ["M9", 48.060, 149.280], ["M9", 80.460, 47.280], ["M9", 80.460, 53.280],
    ["M9", 80.460, 59.280], ["M9", 69.660, 47.280], ["M9", 69.660, 53.280], ["M9", 69.660, 59.280], ["M9", 80.460, 107.280],
    ["M9", 80.460, 113.280], ["M9", 80.460, 119.280], ["M9", 69.660, 107.280], ["M9", 69.660, 113.280], ["M9", 69.660, 119.280],
    ["M9", 80.460, 167.280], ["M9", 80.460, 173.280], ["M9", 80.460, 179.280], ["M9", 69.660, 167.280], ["M9", 69.660, 173.280],
    ["M9", 69.660, 179.280], ["M9", 112.860, 17.280], ["M9", 112.860, 23.280], ["M9", 112.860, 29.280], ["M9", 102.060, 17.280],
    ["M9", 102.060, 23.280], ["M9", 102.060, 29.280], ["M9", 112.860, 77.280], ["M9", 112.860, 83.280], ["M9", 112.860, 89.280],
    ["M9", 102.060, 77.280], ["M9", 102.060, 83.280], ["M9", 102.060, 89.280], ["M9", 112.860, 137.280], ["M9", 112.860, 143.280],
    ["M9", 112.860, 149.280], ["M9", 102.060, 137.280], ["M9", 102.060, 143.280], ["M9", 102.060, 149.280], ["M9", 134.460, 47.280],
    ["M9", 134.460, 53.280], ["M9", 134.460, 59.280], ["M9", 134.460, 107.280], ["M9", 134.460, 113.280], ["M9", 134.460, 119.280],
    ["M9", 134.460, 167.280], ["M9", 134.460, 173.280], ["M9", 134.460, 179.280], ["M9", 166.860, 17.280], ["M9", 166.860, 23.280],
    ["M9", 166.860, 29.280], ["M9", 166.860, 77.280], ["M9", 166.860, 83.280], ["M9", 166.860, 89.280], ["M9", 166.860, 137.280],
    ["M9", 166.860, 143.280], ["M9", 166.860, 149.280], ["M9", 199.260, 47.280], ["M9", 199.260, 53.280], ["M9", 199.260, 59.280],
    ["M9", 199.260, 107.280], ["M9", 199.260, 113.280], ["M9", 199.260, 119.280], ["M9", 199.260, 167.280], ["M9", 199.260, 173.280],
    ["M9", 199.260, 179.280], ["M9", 231.660, 17.280], ["M9", 231.660, 23.280], ["M9", 231.660, 29.280], ["M9", 220.860, 17.280],
    ["M9", 220.860, 23.280], ["M9", 220.860, 29.280], ["M9", 231.660, 77.280], ["M9", 231.660, 83.280], ["M9", 231.660, 89.280],
    ["M9", 220.860, 77.280], ["M9", 220.860, 83.280], ["M9", 220.860, 89.280], ["M9", 231.660, 137.280], ["M9", 231.660, 143.280],
    ["M9", 231.660, 149.280], ["M9", 220.860, 137.280], ["M9", 220.860, 143.280], ["M9", 220.860, 149.280], ["M9", 264.060, 47.280],
    ["M9", 264.060, 53.280], ["M9", 264.060, 59.280], ["M9", 253.260, 47.280], ["M9", 253.260, 53.280], ["M9", 253.260, 59.280],
    ["M9", 264.060, 107.280], ["M9", 264.060, 113.280], ["M9", 264.060, 119.280], ["M9", 253.260, 107.280], ["M9", 253.260, 113.280],
    ["M9", 253.260, 119.280], ["M9", 264.060, 167.280], ["M9", 264.060, 173.280], ["M9", 264.060, 179.280], ["M9", 253.260, 167.280],
    ["M9", 253.260, 173.280], ["M9", 253.260, 179.280],
]
