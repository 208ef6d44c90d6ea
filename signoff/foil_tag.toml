include = "signoff/foil_tag.limits.toml"
design = "designs/foil_tag.json"
patience = 3

[files]
synth = "build/foil_tag/results/asap7/foil_tag/base/1_2_yosys.v"
odb = "build/foil_tag/results/asap7/foil_tag/base/6_final.odb"
gds = "build/foil_tag/results/asap7/foil_tag/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/foil_tag.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/foil_tag.shift.sdc"]

# Engine ports: the top's own budget plus its short wire to the east edge.
[[timing.port]]
name = "eng*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Channel budgets: the top's stage register to the partition's port register, both on clk_core.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# The bench is the top's, so the memories of the other partition need their models here too.
[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "declared on every level with the scan ports; the partition has no synchronizer or clock mux for it to bypass, since its reset comes registered from the top and its clock gates take scan_en"
