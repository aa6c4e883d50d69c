# Top level sign-off after the kit update
include = "signoff/oit_top.limits.toml"
design = "design.json"

# Tool time-outs five times their default. In whole run S-T6 the audit of the constraints at func SS
# had not finished after 60 minutes at the default of three (the shift SS audit took 57), so
# sdc, exceptions, constrained and clocks were not judged.
patience = 5

[vars]
updated_kit = "build/kit_eco"
eco = "build/oit_top_eco"
bank = "build/oit_bank_eco"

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

# The signed-off top is read as DEF, because its database is the router's own format
[frozen]
start = "build/oit_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top's ports, pin shapes, pin order and outline are its interface to the rest of the chip, which the ECO must not move"

[[mode]]
name = "func"
sdc = ["constraints/oit_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/oit_top.sdc"]
vars = { MODE = "shift" }

# Hardened bank partition after its own ECO
[[macro]]
name = "oit_bank"
lef = "$bank/oit_bank.lef"
gds = "$bank/final.gds"
lib = { SS = "$bank/oit_bank_SS.lib", TT = "$bank/oit_bank_TT.lib", FF = "$bank/oit_bank_FF.lib" }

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

# Scan ports carry no traffic in functional mode; the tester's side keeps 100 ps of the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

# Power over the workload's sustained window
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Register crossing between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_reg_crossing.request", "u_control.u_reg_crossing.acknowledge", "u_control.u_reg_crossing.core_ready"]
reason = "four-phase request and acknowledge toggles, and the core's out-of-reset flag, each through an oit_sync"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_reg_crossing.held_addr", "u_control.u_reg_crossing.held_wdata", "u_control.u_reg_crossing.held_write"]
reason = "held in the fabric domain from before the request rises until the acknowledge returns; the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_reg_crossing.held_rdata"]
reason = "held in the core domain from before the acknowledge rises until the request falls; the fabric reads it only on the synchronized acknowledge"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "the synchronizer's output clears the port handshake registers and gates frag_ready, the write-port valids and the AXI valids and readies without a clock edge, so that no port takes a transfer in reset; its release is synchronous to clk"

# Fixed AXI attributes
[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_arlen", "m_axi_awsize", "m_axi_arsize", "m_axi_awburst", "m_axi_arburst", "m_axi_awcache", "m_axi_arcache", "m_axi_awprot", "m_axi_arprot", "m_axi_wstrb"]
reason = "every head-tile burst is eight beats of 32 bytes, INCR, normal non-cacheable bufferable, unprivileged secure data, all bytes written"

# Input bits that the function does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "m_axi_bresp[0]", "m_axi_rresp[0]", "frag_data[29]", "frag_data[30]", "frag_data[31]", "frag_data[125]", "frag_data[126]", "frag_data[127]", "frag_data[221]", "frag_data[222]", "frag_data[223]", "frag_data[317]", "frag_data[318]", "frag_data[319]", "frag_data[413]", "frag_data[414]", "frag_data[415]", "frag_data[509]", "frag_data[510]", "frag_data[511]", "frag_data[605]", "frag_data[606]", "frag_data[607]", "frag_data[701]", "frag_data[702]", "frag_data[703]"]
reason = "htrans[1] alone tells a transfer from IDLE or BUSY, resp[1] alone tells an error, and bits 31 to 29 of each fragment are reserved"
