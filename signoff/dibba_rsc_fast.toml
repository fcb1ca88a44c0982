include = ["signoff/dibba_rsc_fast.limits.toml", "signoff/dibba_rsc.power.toml"]
design = "design_fast.json"

# Both shift clocks come from one tester clock. In func the SDC bounds the paths between them as crossings.
related_clocks = [["clk_core", "clk_reg"]]

# Release 2.0.1 of the 1,228.8 MHz grade: the metal-only ECO of eco/release_2_0_1 on release 2.0's layout of the grade,
# against the netlist of rtl/ with the ECO's RTL patch applied.
[files]
synth = "build/dibba_rsc_fast_2_0_1/synth/dibba_rsc.v"
def = "build/dibba_rsc_fast_2_0_1/3_metal_eco.def"
gds = "build/dibba_rsc_fast_2_0_1/dibba_rsc.gds"

# Only metal and vias may change: every cell, filler, tap and decap stays where release 2.0 put it.
[frozen]
start = "build/dibba_rsc_fast/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# the released kit
# The release marks its banned cells dont_use and keeps their views.
[[corner]]
name = "SS"
lib = ["build/kit_eco/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2[12]*.lib*"]
rcx = "build/kit_eco/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit_eco/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2[12]*.lib*"]
rcx = "build/kit_eco/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit_eco/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_2[12]*.lib*"]
rcx = "build/kit_eco/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# structure
[[allow]]
what = "unread_input"
names = [
    "desc_data[29]", "desc_data[30]", "desc_data[31]", "desc_data[32]", "desc_data[33]",
    "desc_data[34]", "desc_data[35]", "desc_data[36]", "desc_data[37]", "desc_data[38]",
    "desc_data[39]", "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]",
    "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]",
]
reason = "descriptor bits 47 to 29 are reserved and never read"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join the chains where they pass from one clock to the other"

# clocks, resets and scan ports
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in"
input_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out"
output_ns = [0.0, 0.36]
load_ff = 5

# streams, descriptors and register port in shift, at their functional budgets
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "the core reset enters only the first stage of u_core_reset"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
reason = "the register reset enters only the first stage of u_reg_reset"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "the request level passes rsc_sync into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.acknowledge"]
reason = "the Gray-coded acknowledge state passes rsc_sync into clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_*"]
reason = "address, data, write bit and tag are held while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold"]
reason = "read data is held while the synchronized acknowledge shows the access done"

# coverage
[[coverage.exclude]]
module = "rsc_regen_setup"
text = ["default: begin"]
reason = "the engine clock of the setup state machine runs only with setup_start, a busy state or the logic reset, so the case never meets STATE_IDLE and code 15 is never written; only an open clock-gate test enable reaches the default"
