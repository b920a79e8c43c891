include = "signoff/lfe_top_c2.limits.toml"
design = "designs/lfe_top_c2.json"

# C2 is C1's routed top with REVISION reading 0x00004302, changed in metal only and laid
# out on the partition's C2 views.
[files]
synth = "build/lfe_top_c2/synth/synth.v"
def = "build/lfe_top_c2/eco/pnr/results/asap7/lfe_top_c2/base/6_final.def"
gds = "build/lfe_top_c2/eco/pnr/results/asap7/lfe_top_c2/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lfe_top_c2.sdc"]
vars = { LFE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lfe_top_c2.sdc"]
vars = { LFE_MODE = "shift" }

[frozen]
start = "build/lfe_top_c2/eco/start/6_final.def"
keep = ["outline", "ports", "pins", "pin_order", "clock_tree", "base_layers"]
reason = "C2 is a metal-only change of C1's routed top: spare cells that C1 used are wired again, and no cell, pin or clock tree branch of the base is added, removed, moved or resized"

# scan ports, clocks and resets, and every port in shift mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "lfe_stage"
lef = "build/lfe_stage_c2/views/lfe_stage.lef"
gds = "build/lfe_stage_c2/eco/pnr/results/asap7/lfe_stage_c2/base/6_final.gds"
lib = { slow = "build/lfe_stage_c2/views/lfe_stage_slow.lib", typical = "build/lfe_stage_c2/views/lfe_stage_typical.lib", fast = "build/lfe_stage_c2/views/lfe_stage_fast.lib" }

[[allow]]
what = "unread_input"
names = ["pix_tlast", "pix_tuser"]
reason = "the engine frames the pixel stream by counting words"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.start_req", "u_cfg_cdc.start_ack", "u_window_ctrl.busy", "u_window_ctrl.done", "u_window_ctrl.cfg_error", "u_window_ctrl.stage_error", "u_window_ctrl.core_ready", "u_weight_loader.weights_valid", "u_weight_loader.weight_lock"]
reason = "the start request, its acknowledge and each STATUS bit pass through a sync_cell of two flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.strip", "u_reg_port.layer", "u_reg_port.quant"]
to = ["u_cfg_cdc.strip", "u_cfg_cdc.layer", "u_cfg_cdc.quant"]
reason = "the register file is held while the start request is up and is copied on config_take, which follows the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "asynchronous reset pins, each asserted at once and released through its own reset_sync, which scan mode does not bypass"
