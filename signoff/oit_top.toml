# Top level sign-off
include = "signoff/oit_top.limits.toml"
design = "design.json"

[files]
synth = "build/oit_top/synth.v"
def = "build/oit_top/final.def"
gds = "build/oit_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oit_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/oit_top.sdc"]
vars = { MODE = "shift" }

# Hardened bank partition
[[macro]]
name = "oit_bank"
lef = "build/oit_bank/oit_bank.lef"
gds = "build/oit_bank/final.gds"
lib = { SS = "build/oit_bank/oit_bank_SS.lib", TT = "build/oit_bank/oit_bank_TT.lib", FF = "build/oit_bank/oit_bank_FF.lib" }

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

# The fabric reset is released in step with hclk, as AHB requires
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 0.900]

# Scan ports carry no traffic in functional mode, so they only have to fit one core period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
