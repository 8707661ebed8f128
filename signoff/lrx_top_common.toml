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
# from the floorplan of a 269.568 x 190.08 um core (run r22); print them again when the outline or the M9 straps change
[power]
sources.VDD = [
    ["M9", 19.332, 16.200], ["M9", 19.332, 22.200], ["M9", 19.332, 28.200], ["M9", 8.532, 16.200], ["M9", 8.532, 22.200],
    ["M9", 8.532, 28.200], ["M9", 19.332, 76.200], ["M9", 19.332, 82.200], ["M9", 19.332, 88.200], ["M9", 8.532, 76.200],
    ["M9", 8.532, 82.200], ["M9", 8.532, 88.200], ["M9", 19.332, 136.200], ["M9", 19.332, 142.200], ["M9", 19.332, 148.200],
    ["M9", 8.532, 136.200], ["M9", 8.532, 142.200], ["M9", 8.532, 148.200], ["M9", 51.732, 46.200], ["M9", 51.732, 52.200],
    ["M9", 51.732, 58.200], ["M9", 40.932, 46.200], ["M9", 40.932, 52.200], ["M9", 40.932, 58.200], ["M9", 51.732, 106.200],
    ["M9", 51.732, 112.200], ["M9", 51.732, 118.200], ["M9", 40.932, 106.200], ["M9", 40.932, 112.200], ["M9", 40.932, 118.200],
    ["M9", 51.732, 166.200], ["M9", 51.732, 172.200], ["M9", 51.732, 178.200], ["M9", 40.932, 166.200], ["M9", 40.932, 172.200],
    ["M9", 40.932, 178.200], ["M9", 73.332, 16.200], ["M9", 73.332, 22.200], ["M9", 73.332, 28.200], ["M9", 73.332, 76.200],
    ["M9", 73.332, 82.200], ["M9", 73.332, 88.200], ["M9", 73.332, 136.200], ["M9", 73.332, 142.200], ["M9", 73.332, 148.200],
    ["M9", 105.732, 46.200], ["M9", 105.732, 52.200], ["M9", 105.732, 58.200], ["M9", 105.732, 106.200], ["M9", 105.732, 112.200],
    ["M9", 105.732, 118.200], ["M9", 105.732, 166.200], ["M9", 105.732, 172.200], ["M9", 105.732, 178.200], ["M9", 138.132, 16.200],
    ["M9", 138.132, 22.200], ["M9", 138.132, 28.200], ["M9", 127.332, 16.200], ["M9", 127.332, 22.200], ["M9", 127.332, 28.200],
    ["M9", 138.132, 76.200], ["M9", 138.132, 82.200], ["M9", 138.132, 88.200], ["M9", 127.332, 76.200], ["M9", 127.332, 82.200],
    ["M9", 127.332, 88.200], ["M9", 138.132, 136.200], ["M9", 138.132, 142.200], ["M9", 138.132, 148.200], ["M9", 127.332, 136.200],
    ["M9", 127.332, 142.200], ["M9", 127.332, 148.200], ["M9", 170.532, 46.200], ["M9", 170.532, 52.200], ["M9", 170.532, 58.200],
    ["M9", 159.732, 46.200], ["M9", 159.732, 52.200], ["M9", 159.732, 58.200], ["M9", 170.532, 106.200], ["M9", 170.532, 112.200],
    ["M9", 170.532, 118.200], ["M9", 159.732, 106.200], ["M9", 159.732, 112.200], ["M9", 159.732, 118.200], ["M9", 170.532, 166.200],
    ["M9", 170.532, 172.200], ["M9", 170.532, 178.200], ["M9", 159.732, 166.200], ["M9", 159.732, 172.200], ["M9", 159.732, 178.200],
    ["M9", 202.932, 16.200], ["M9", 202.932, 22.200], ["M9", 202.932, 28.200], ["M9", 192.132, 16.200], ["M9", 192.132, 22.200],
    ["M9", 192.132, 28.200], ["M9", 202.932, 76.200], ["M9", 202.932, 82.200], ["M9", 202.932, 88.200], ["M9", 192.132, 76.200],
    ["M9", 192.132, 82.200], ["M9", 192.132, 88.200], ["M9", 202.932, 136.200], ["M9", 202.932, 142.200], ["M9", 202.932, 148.200],
    ["M9", 192.132, 136.200], ["M9", 192.132, 142.200], ["M9", 192.132, 148.200], ["M9", 224.532, 46.200], ["M9", 224.532, 52.200],
    ["M9", 224.532, 58.200], ["M9", 224.532, 106.200], ["M9", 224.532, 112.200], ["M9", 224.532, 118.200], ["M9", 224.532, 166.200],
    ["M9", 224.532, 172.200], ["M9", 224.532, 178.200], ["M9", 256.932, 16.200], ["M9", 256.932, 22.200], ["M9", 256.932, 28.200],
    ["M9", 256.932, 76.200], ["M9", 256.932, 82.200], ["M9", 256.932, 88.200], ["M9", 256.932, 136.200], ["M9", 256.932, 142.200],
    ["M9", 256.932, 148.200],
]
sources.VSS = [
    ["M9", 13.932, 46.200], ["M9", 13.932, 52.200], ["M9", 13.932, 58.200], ["M9", 13.932, 106.200], ["M9", 13.932, 112.200],
    ["M9", 13.932, 118.200], ["M9", 13.932, 166.200], ["M9", 13.932, 172.200], ["M9", 13.932, 178.200], ["M9", 46.332, 16.200],
    ["M9", 46.332, 22.200], ["M9", 46.332, 28.200], ["M9", 46.332, 76.200], ["M9", 46.332, 82.200], ["M9", 46.332, 88.200],
    ["M9", 46.332, 136.200], ["M9", 46.332, 142.200], ["M9", 46.332, 148.200], ["M9", 78.732, 46.200], ["M9", 78.732, 52.200],
    ["M9", 78.732, 58.200], ["M9", 67.932, 46.200], ["M9", 67.932, 52.200], ["M9", 67.932, 58.200], ["M9", 78.732, 106.200],
    ["M9", 78.732, 112.200], ["M9", 78.732, 118.200], ["M9", 67.932, 106.200], ["M9", 67.932, 112.200], ["M9", 67.932, 118.200],
    ["M9", 78.732, 166.200], ["M9", 78.732, 172.200], ["M9", 78.732, 178.200], ["M9", 67.932, 166.200], ["M9", 67.932, 172.200],
    ["M9", 67.932, 178.200], ["M9", 111.132, 16.200], ["M9", 111.132, 22.200], ["M9", 111.132, 28.200], ["M9", 100.332, 16.200],
    ["M9", 100.332, 22.200], ["M9", 100.332, 28.200], ["M9", 111.132, 76.200], ["M9", 111.132, 82.200], ["M9", 111.132, 88.200],
    ["M9", 100.332, 76.200], ["M9", 100.332, 82.200], ["M9", 100.332, 88.200], ["M9", 111.132, 136.200], ["M9", 111.132, 142.200],
    ["M9", 111.132, 148.200], ["M9", 100.332, 136.200], ["M9", 100.332, 142.200], ["M9", 100.332, 148.200], ["M9", 132.732, 46.200],
    ["M9", 132.732, 52.200], ["M9", 132.732, 58.200], ["M9", 132.732, 106.200], ["M9", 132.732, 112.200], ["M9", 132.732, 118.200],
    ["M9", 132.732, 166.200], ["M9", 132.732, 172.200], ["M9", 132.732, 178.200], ["M9", 165.132, 16.200], ["M9", 165.132, 22.200],
    ["M9", 165.132, 28.200], ["M9", 165.132, 76.200], ["M9", 165.132, 82.200], ["M9", 165.132, 88.200], ["M9", 165.132, 136.200],
    ["M9", 165.132, 142.200], ["M9", 165.132, 148.200], ["M9", 197.532, 46.200], ["M9", 197.532, 52.200], ["M9", 197.532, 58.200],
    ["M9", 197.532, 106.200], ["M9", 197.532, 112.200], ["M9", 197.532, 118.200], ["M9", 197.532, 166.200], ["M9", 197.532, 172.200],
    ["M9", 197.532, 178.200], ["M9", 229.932, 16.200], ["M9", 229.932, 22.200], ["M9", 229.932, 28.200], ["M9", 219.132, 16.200],
    ["M9", 219.132, 22.200], ["M9", 219.132, 28.200], ["M9", 229.932, 76.200], ["M9", 229.932, 82.200], ["M9", 229.932, 88.200],
    ["M9", 219.132, 76.200], ["M9", 219.132, 82.200], ["M9", 219.132, 88.200], ["M9", 229.932, 136.200], ["M9", 229.932, 142.200],
    ["M9", 229.932, 148.200], ["M9", 219.132, 136.200], ["M9", 219.132, 142.200], ["M9", 219.132, 148.200], ["M9", 262.332, 46.200],
    ["M9", 262.332, 52.200], ["M9", 262.332, 58.200], ["M9", 251.532, 46.200], ["M9", 251.532, 52.200], ["M9", 251.532, 58.200],
    ["M9", 262.332, 106.200], ["M9", 262.332, 112.200], ["M9", 262.332, 118.200], ["M9", 251.532, 106.200], ["M9", 251.532, 112.200],
    ["M9", 251.532, 118.200], ["M9", 262.332, 166.200], ["M9", 262.332, 172.200], ["M9", 262.332, 178.200], ["M9", 251.532, 166.200],
    ["M9", 251.532, 172.200], ["M9", 251.532, 178.200],
]
