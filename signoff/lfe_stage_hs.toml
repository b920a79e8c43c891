include = "signoff/lfe_stage_hs.limits.toml"
design = "designs/lfe_stage_hs.json"

# HS is synthesized from A0's RTL against its own constraints, and laid out in A0's outline.
[files]
synth = "build/lfe_stage_hs/synth/synth.v"
def = "build/lfe_stage_hs/pnr/final.def"
gds = "build/lfe_stage_hs/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lfe_stage_hs.sdc"]
vars = { LFE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lfe_stage_hs.sdc"]
vars = { LFE_MODE = "shift" }

[frozen]
start = "build/lfe_stage/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "HS is a drop-in for A0 in the same top, so the partition keeps A0's outline, port list and pins, while its cells, grid and tree are its own"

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
input_ns = [0.0, 0.509]
output_ns = [0.0, 0.509]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["scan_mode", "cfg_cin[4]", "cfg_cout[4]"]
reason = "the stage has no test-mode logic, and CIN and COUT (1 to 16) are kept as CIN - 1 and COUT - 1 in four bits"

# the specification's macro powers at 909 ps, added to what the SRAM views give, for the IR drop
[power]
macro_mw.fakeram7_128x64 = 1.65
macro_mw.fakeram_256x128 = 3.85
