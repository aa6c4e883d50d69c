# Bank partition sign-off after the kit update
include = "signoff/oit_bank.limits.toml"
design = "designs/oit_bank.json"

[vars]
updated_kit = "build/kit_eco"
eco = "build/oit_bank_eco"

[files]
synth = "$eco/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# Updated kit: Liberty without the banned cells, and the raised extraction rules
[[corner]]
name = "SS"
lib = ["$updated_kit/lib/asap7sc7p5t_*_SS_nldm_*"]
rcx = "$updated_kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["$updated_kit/lib/asap7sc7p5t_*_TT_nldm_*"]
rcx = "$updated_kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["$updated_kit/lib/asap7sc7p5t_*_FF_nldm_*"]
rcx = "$updated_kit/rcx_patterns.rules"

# The signed-off bank is read as DEF, because its database is the router's own format
[frozen]
start = "build/oit_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top was built on the signed-off bank's abstract, so the ECO keeps its ports, pin shapes, pin order and outline"

[[mode]]
name = "func"
sdc = ["constraints/oit_bank.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/oit_bank.sdc"]
vars = { MODE = "shift" }

# Register files: the kit's own models have other ports
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Port budgets: the top launches from a flop about 300 ps before the bank pin and
# captures 250 ps after it (derivation in constraints/oit_bank.sdc)
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The bank takes its reset already synchronized, so it has no synchronizer for test_mode to bypass
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "kept so that the bank's scan ports match the top's scan wiring; nothing in the bank needs it"
