include = "signoff/lfe_stage_c2.limits.toml"
design = "designs/lfe_stage_c2.json"

# C2 is C0's routed partition with the requantizer's early release wired from spare cells,
# against the synthesized patched RTL.
[files]
synth = "build/lfe_stage_c2/synth/synth.v"
def = "build/lfe_stage_c2/eco/pnr/results/asap7/lfe_stage_c2/base/6_final.def"
gds = "build/lfe_stage_c2/eco/pnr/results/asap7/lfe_stage_c2/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lfe_stage_c2.sdc"]
vars = { LFE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lfe_stage_c2.sdc"]
vars = { LFE_MODE = "shift" }

[frozen]
start = "build/lfe_stage_c2/eco/start/6_final.def"
keep = ["outline", "ports", "pins", "pin_order", "clock_tree", "base_layers"]
reason = "C2 is a metal-only change of C0's routed partition: spare cells are wired in, and no cell, pin or clock tree branch of the base is added, removed, moved or resized"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["scan_mode", "cfg_cin[4]", "cfg_cout[4]"]
reason = "the stage has no test-mode logic, and CIN and COUT (1 to 16) are kept as CIN - 1 and COUT - 1 in four bits"
