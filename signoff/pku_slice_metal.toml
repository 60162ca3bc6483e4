# Sign-off of a metal-only change of the slice. Apart from [files] and [frozen], every entry
# repeats signoff/pku_slice.toml and must be kept in step with it.
include = "signoff/pku_slice.limits.toml"
design = "designs/pku_slice.json"
patience = 4

[files]
synth = "build/pku_slice/synth.v"
def = "build/metal_eco/pku_slice/final.def"
gds = "build/metal_eco/pku_slice/final.gds"

# The base is the slice's routed layout. Only the wires and vias of the rerouted nets may change,
# and logic allows the inverter pairs that the spare cells give.
[frozen]
start = "build/pku_slice/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "from release 2.2 the base layers of the slice are frozen, so later fixes change metal only"

[[mode]]
name = "func"
sdc = ["constraints/pku_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pku_slice.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# slice port budgets: registered on both sides, except the exponent loop.
# Only exp_row may start hold later than the clock (60 ps), because its
# shortest path comes through the top's maximum of eight; every other input
# is held to 0 by its own entry below.
[[timing.port]]
name = "*"
input_ns = [0.06, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cmd_*"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "noc_*"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rot_*"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "me_*"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "exp_*"
input_ns = [0.06, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[coverage.exclude]]
module = "pku_cfg_front"
text = ["core_req & !cfg_ack_flop & !cfg_req"]
reason = "only a master that lowers cfg_req before it sees cfg_ack reaches this branch, and the register port handshake forbids that"

[[coverage.exclude]]
module = "pku_pack_control"
text = ["for (int stage = 1; stage < LAND_DELAY; stage++) begin"]
reason = "LAND_DELAY is 1 at four pack lanes, so the landing delay has no stage past the first and these loops are empty"
