include = ["signoff/foil.limits.toml", "signoff/foil.bumps.toml"]
design = "designs/foil_eco.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/foil/synth.v"
odb = "$build/foil/results/asap7/foil/eco/6_final.odb"
gds = "$build/foil/results/asap7/foil/eco/6_final.gds"

# The top and the tag partition are frozen: only the bank's layout and views change.
[frozen]
start = "$build/foil/results/asap7/foil/base/6_final.odb"
keep = ["netlist", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/foil.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/foil.shift.sdc"]

# TEST, CLOCK AND RESET PORTS
# The tester drives the scan ports with half a core period each way in functional mode, and
# every port with a quarter of the 10 ns shift period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# HARDENED PARTITIONS
[[macro]]
name = "foil_bank"
lef = "$build/foil_bank/views_eco/foil_bank.lef"
gds = "$build/foil_bank/results/asap7/foil_bank/eco_fix/6_final.gds"
lib = { slow = "$build/foil_bank/views_eco/foil_bank_slow.lib", typical = "$build/foil_bank/views_eco/foil_bank_typical.lib", fast = "$build/foil_bank/views_eco/foil_bank_fast.lib" }
report = "$build/signoff/foil_bank_eco/report.json"

[[macro]]
name = "foil_tag"
lef = "$build/foil_tag/views/foil_tag.lef"
gds = "$build/foil_tag/results/asap7/foil_tag/base/6_final.gds"
lib = { slow = "$build/foil_tag/views/foil_tag_slow.lib", typical = "$build/foil_tag/views/foil_tag_typical.lib", fast = "$build/foil_tag/views/foil_tag_fast.lib" }

# MEMORIES INSIDE THE PARTITIONS
[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into a two-flop foil_reset_sync clocked in its own domain"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# AXI4-LITE BITS WITHOUT A FUNCTION
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words and address bits [1:0] are ignored (Kriens-FOIL interface note, AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no RW or W1C register field lies in write data bits [11:10] or [31:13], so those bits and the strobes of bytes 2 and 3 are never stored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]"]
reason = "every write is answered OKAY, including writes to read-only or unmapped addresses, which are ignored"

[[allow]]
what = "constant_output"
names = ["s_axi_rresp[0]"]
reason = "reads are answered OKAY (00) or SLVERR (10), so bit 0 of the response is always 0"

