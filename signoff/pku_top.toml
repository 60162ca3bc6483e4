include = "signoff/pku_top.limits.toml"
design = "designs/pku_top.json"
patience = 6

[files]
synth = "build/pku_top/synth.v"
def = "build/pku_top/final.def"
gds = "build/pku_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pku_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pku_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "pku_slice"
lef = "build/pku_slice/views/pku_slice.lef"
gds = "build/pku_slice/final.gds"
lib = { slow = "build/pku_slice/views/pku_slice_SS.lib", typical = "build/pku_slice/views/pku_slice_TT.lib", fast = "build/pku_slice/views/pku_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Project budgets beside the locked ones: functional ports in shift, scan ports in func
[[timing.port]]
name = "me_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "noc_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ptr_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
