include = "signoff/lfe_stage_c0.limits.toml"
design = "designs/lfe_stage_c0.json"

# C0 is built from the RTL with the clock gates of LFE_C0, and laid out in A0's outline.
[files]
synth = "build/lfe_stage_c0/synth/synth.v"
def = "build/lfe_stage_c0/pnr/final.def"
gds = "build/lfe_stage_c0/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lfe_stage_c0.sdc"]
vars = { LFE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lfe_stage_c0.sdc"]
vars = { LFE_MODE = "shift" }

[frozen]
start = "build/lfe_stage/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "C0 is a drop-in for A0 in the same top, so the partition keeps A0's outline, port list and pins, while its cells, grid and tree are its own"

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
