# Release 1.2: the top of release 1.1 with the functional ECO of eco/pku_cmd_unit.patch
include = "signoff/pku_top.limits.toml"
design = "designs/pku_top_eco.json"
patience = 6

[files]
synth = "build/pku_top_eco/synth.v"
def = "build/pku_top_eco/final.def"
gds = "build/pku_top_eco/final.gds"

# The ECO keeps the released top's cells in place, its clock tree, its ports and pins and its
# supply layers. It adds the new registers on the clock tree, and it removes the cells of the old
# cones that drive nothing any more, which the ECO stage lists in reports/eco_removed.txt.
[frozen]
start = "build/pku_top/final.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
except = [
  "u_cmd_unit.conf_count*", "u_cmd_unit.u_updates.head_data*26*", "u_cmd_unit.u_updates.head_data*27*", "u_cmd_unit.u_updates.ring*26*", "u_cmd_unit.u_updates.ring*27*",
  "_054752_", "_054753_", "_054754_", "_067261_", "_067262_", "_067264_", "_067265_", "_067266_",
  "_067270_", "_067271_", "_067274_", "_067275_", "_067276_", "_067277_", "_067278_", "_067279_",
  "_067281_", "_067282_", "_067283_", "_067284_", "_067285_", "_067286_", "_067288_", "_067289_",
  "_067290_", "_067291_", "_067292_", "_067294_", "_067295_", "_067296_", "_067297_", "_067298_",
  "_067299_", "_067300_", "_067301_", "_067302_", "_067303_", "_067304_", "_067305_", "_067306_",
  "_067307_", "_067321_", "_067322_", "_067324_", "_067325_", "_067326_", "_067329_", "_067330_",
  "_067331_", "_067332_", "_067333_", "_067335_", "_067336_", "_067337_", "_067338_", "_067339_",
  "_067340_", "_067341_", "_067342_", "_067343_", "_067345_", "_067346_", "_067347_", "_067348_",
  "_067349_", "_067350_", "_067351_", "_067352_", "_067353_", "_067354_", "_067355_", "_067362_",
  "_067364_", "_067366_", "_067367_", "_067368_", "_067370_", "_067374_", "_067375_", "_067376_",
  "_067377_", "_067379_", "_067380_", "_067381_", "_067382_", "_067384_", "_067385_", "_067386_",
  "_067387_", "_067388_", "_067389_", "_067390_", "_067391_", "_067392_", "_067393_", "_067394_",
  "_067395_", "_067396_", "_067397_", "_067398_", "_067399_", "_067406_", "_067407_", "_067409_",
  "_067410_", "_067411_", "_067412_", "_067415_", "_067416_", "_067417_", "_067419_", "_067420_",
  "_067421_", "_067422_", "_067423_", "_067424_", "_067425_", "_067426_", "_067427_", "_067428_",
  "_067429_", "_067430_", "_067431_", "_067432_", "_067433_", "_067434_", "_067435_", "_067436_",
  "_067437_", "_067438_", "_067439_", "remap31826", "remap31862", "remap31863", "remap31890", "remap31891",
  "remap31912", "remap31913", "remap31914",
]
reason = "the new registers of the patch join the clock tree, and the cells of the replaced cones that drive nothing are removed"

# The workload run at the seeds that failed on release 1.1 (run seeds-1)
[[extra_bench]]
top = "pku_tb"
files = ["tb/pku_ref_pkg.sv", "tb/pku_tb.sv"]
plusargs = ["+test=workload +seed=11", "+test=workload +seed=26", "+test=workload +seed=33", "+test=workload +seed=39", "+test=workload +seed=43"]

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

[[coverage.exclude]]
module = "pku_cfg_front"
text = ["core_req & !cfg_ack_flop & !cfg_req"]
reason = "only a master that lowers cfg_req before it sees cfg_ack reaches this branch, and the register port handshake forbids that"

# Clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset pin is asserted at once and released through a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_front.core_req", "u_regfile.cfg_ack", "u_regfile.alive"]
reason = "request, acknowledge and the core's alive flag of the register port are levels, each crossing by two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_front.core_addr", "u_cfg_front.core_write", "u_cfg_front.core_wdata"]
reason = "held in ck_cfg from before the request rises until the acknowledge is seen; ck_core reads them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.cfg_rdata"]
reason = "held in ck_core from before the acknowledge rises until the request falls; ck_cfg takes it only behind the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_reset_core.stage_second"]
to = ["cfg_ack"]
reason = "the ck_core reset closes the register port at once by gating cfg_ack after its flop, as the interface requires; the gate is bounded in the constraints"

# Feed points of 143 bumps with 20 um pads on every other site of a 21.6 um grid,
# each rail's bumps 43.2 um apart on its own M9 straps. Generated by
# scripts/bump_sources.py from build/pku_top/final.def; run it again when the straps move.
[power]
sources.VDD = [
  ["M9", 14.880, 4.040], ["M9", 14.880, 6.040], ["M9", 14.880, 8.040], ["M9", 14.880, 10.040], ["M9", 14.880, 12.040], ["M9", 14.880, 14.040], ["M9", 14.880, 16.040], ["M9", 14.880, 18.040], ["M9", 14.880, 20.040], ["M9", 14.880, 22.040], ["M9", 14.880, 24.040],
  ["M9", 58.080, 4.040], ["M9", 58.080, 6.040], ["M9", 58.080, 8.040], ["M9", 58.080, 10.040], ["M9", 58.080, 12.040], ["M9", 58.080, 14.040], ["M9", 58.080, 16.040], ["M9", 58.080, 18.040], ["M9", 58.080, 20.040], ["M9", 58.080, 22.040], ["M9", 58.080, 24.040],
  ["M9", 101.280, 4.040], ["M9", 101.280, 6.040], ["M9", 101.280, 8.040], ["M9", 101.280, 10.040], ["M9", 101.280, 12.040], ["M9", 101.280, 14.040], ["M9", 101.280, 16.040], ["M9", 101.280, 18.040], ["M9", 101.280, 20.040], ["M9", 101.280, 22.040], ["M9", 101.280, 24.040],
  ["M9", 144.480, 4.040], ["M9", 144.480, 6.040], ["M9", 144.480, 8.040], ["M9", 144.480, 10.040], ["M9", 144.480, 12.040], ["M9", 144.480, 14.040], ["M9", 144.480, 16.040], ["M9", 144.480, 18.040], ["M9", 144.480, 20.040], ["M9", 144.480, 22.040], ["M9", 144.480, 24.040],
  ["M9", 187.680, 4.040], ["M9", 187.680, 6.040], ["M9", 187.680, 8.040], ["M9", 187.680, 10.040], ["M9", 187.680, 12.040], ["M9", 187.680, 14.040], ["M9", 187.680, 16.040], ["M9", 187.680, 18.040], ["M9", 187.680, 20.040], ["M9", 187.680, 22.040], ["M9", 187.680, 24.040],
  ["M9", 230.880, 4.040], ["M9", 230.880, 6.040], ["M9", 230.880, 8.040], ["M9", 230.880, 10.040], ["M9", 230.880, 12.040], ["M9", 230.880, 14.040], ["M9", 230.880, 16.040], ["M9", 230.880, 18.040], ["M9", 230.880, 20.040], ["M9", 230.880, 22.040], ["M9", 230.880, 24.040],
  ["M9", 274.080, 4.040], ["M9", 274.080, 6.040], ["M9", 274.080, 8.040], ["M9", 274.080, 10.040], ["M9", 274.080, 12.040], ["M9", 274.080, 14.040], ["M9", 274.080, 16.040], ["M9", 274.080, 18.040], ["M9", 274.080, 20.040], ["M9", 274.080, 22.040], ["M9", 274.080, 24.040],
  ["M9", 317.280, 4.040], ["M9", 317.280, 6.040], ["M9", 317.280, 8.040], ["M9", 317.280, 10.040], ["M9", 317.280, 12.040], ["M9", 317.280, 14.040], ["M9", 317.280, 16.040], ["M9", 317.280, 18.040], ["M9", 317.280, 20.040], ["M9", 317.280, 22.040], ["M9", 317.280, 24.040],
  ["M9", 360.480, 4.040], ["M9", 360.480, 6.040], ["M9", 360.480, 8.040], ["M9", 360.480, 10.040], ["M9", 360.480, 12.040], ["M9", 360.480, 14.040], ["M9", 360.480, 16.040], ["M9", 360.480, 18.040], ["M9", 360.480, 20.040], ["M9", 360.480, 22.040], ["M9", 360.480, 24.040],
  ["M9", 403.680, 4.040], ["M9", 403.680, 6.040], ["M9", 403.680, 8.040], ["M9", 403.680, 10.040], ["M9", 403.680, 12.040], ["M9", 403.680, 14.040], ["M9", 403.680, 16.040], ["M9", 403.680, 18.040], ["M9", 403.680, 20.040], ["M9", 403.680, 22.040], ["M9", 403.680, 24.040],
  ["M9", 14.880, 47.240], ["M9", 14.880, 49.240], ["M9", 14.880, 51.240], ["M9", 14.880, 53.240], ["M9", 14.880, 55.240], ["M9", 14.880, 57.240], ["M9", 14.880, 59.240], ["M9", 14.880, 61.240], ["M9", 14.880, 63.240], ["M9", 14.880, 65.240], ["M9", 14.880, 67.240],
  ["M9", 58.080, 47.240], ["M9", 58.080, 49.240], ["M9", 58.080, 51.240], ["M9", 58.080, 53.240], ["M9", 58.080, 55.240], ["M9", 58.080, 57.240], ["M9", 58.080, 59.240], ["M9", 58.080, 61.240], ["M9", 58.080, 63.240], ["M9", 58.080, 65.240], ["M9", 58.080, 67.240],
  ["M9", 101.280, 47.240], ["M9", 101.280, 49.240], ["M9", 101.280, 51.240], ["M9", 101.280, 53.240], ["M9", 101.280, 55.240], ["M9", 101.280, 57.240], ["M9", 101.280, 59.240], ["M9", 101.280, 61.240], ["M9", 101.280, 63.240], ["M9", 101.280, 65.240], ["M9", 101.280, 67.240],
  ["M9", 144.480, 47.240], ["M9", 144.480, 49.240], ["M9", 144.480, 51.240], ["M9", 144.480, 53.240], ["M9", 144.480, 55.240], ["M9", 144.480, 57.240], ["M9", 144.480, 59.240], ["M9", 144.480, 61.240], ["M9", 144.480, 63.240], ["M9", 144.480, 65.240], ["M9", 144.480, 67.240],
  ["M9", 187.680, 47.240], ["M9", 187.680, 49.240], ["M9", 187.680, 51.240], ["M9", 187.680, 53.240], ["M9", 187.680, 55.240], ["M9", 187.680, 57.240], ["M9", 187.680, 59.240], ["M9", 187.680, 61.240], ["M9", 187.680, 63.240], ["M9", 187.680, 65.240], ["M9", 187.680, 67.240],
  ["M9", 230.880, 47.240], ["M9", 230.880, 49.240], ["M9", 230.880, 51.240], ["M9", 230.880, 53.240], ["M9", 230.880, 55.240], ["M9", 230.880, 57.240], ["M9", 230.880, 59.240], ["M9", 230.880, 61.240], ["M9", 230.880, 63.240], ["M9", 230.880, 65.240], ["M9", 230.880, 67.240],
  ["M9", 274.080, 47.240], ["M9", 274.080, 49.240], ["M9", 274.080, 51.240], ["M9", 274.080, 53.240], ["M9", 274.080, 55.240], ["M9", 274.080, 57.240], ["M9", 274.080, 59.240], ["M9", 274.080, 61.240], ["M9", 274.080, 63.240], ["M9", 274.080, 65.240], ["M9", 274.080, 67.240],
  ["M9", 317.280, 47.240], ["M9", 317.280, 49.240], ["M9", 317.280, 51.240], ["M9", 317.280, 53.240], ["M9", 317.280, 55.240], ["M9", 317.280, 57.240], ["M9", 317.280, 59.240], ["M9", 317.280, 61.240], ["M9", 317.280, 63.240], ["M9", 317.280, 65.240], ["M9", 317.280, 67.240],
  ["M9", 360.480, 47.240], ["M9", 360.480, 49.240], ["M9", 360.480, 51.240], ["M9", 360.480, 53.240], ["M9", 360.480, 55.240], ["M9", 360.480, 57.240], ["M9", 360.480, 59.240], ["M9", 360.480, 61.240], ["M9", 360.480, 63.240], ["M9", 360.480, 65.240], ["M9", 360.480, 67.240],
  ["M9", 403.680, 47.240], ["M9", 403.680, 49.240], ["M9", 403.680, 51.240], ["M9", 403.680, 53.240], ["M9", 403.680, 55.240], ["M9", 403.680, 57.240], ["M9", 403.680, 59.240], ["M9", 403.680, 61.240], ["M9", 403.680, 63.240], ["M9", 403.680, 65.240], ["M9", 403.680, 67.240],
  ["M9", 14.880, 90.440], ["M9", 14.880, 92.440], ["M9", 14.880, 94.440], ["M9", 14.880, 96.440], ["M9", 14.880, 98.440], ["M9", 14.880, 100.440], ["M9", 14.880, 102.440], ["M9", 14.880, 104.440], ["M9", 14.880, 106.440], ["M9", 14.880, 108.440], ["M9", 14.880, 110.440],
  ["M9", 58.080, 90.440], ["M9", 58.080, 92.440], ["M9", 58.080, 94.440], ["M9", 58.080, 96.440], ["M9", 58.080, 98.440], ["M9", 58.080, 100.440], ["M9", 58.080, 102.440], ["M9", 58.080, 104.440], ["M9", 58.080, 106.440], ["M9", 58.080, 108.440], ["M9", 58.080, 110.440],
  ["M9", 101.280, 90.440], ["M9", 101.280, 92.440], ["M9", 101.280, 94.440], ["M9", 101.280, 96.440], ["M9", 101.280, 98.440], ["M9", 101.280, 100.440], ["M9", 101.280, 102.440], ["M9", 101.280, 104.440], ["M9", 101.280, 106.440], ["M9", 101.280, 108.440], ["M9", 101.280, 110.440],
  ["M9", 144.480, 90.440], ["M9", 144.480, 92.440], ["M9", 144.480, 94.440], ["M9", 144.480, 96.440], ["M9", 144.480, 98.440], ["M9", 144.480, 100.440], ["M9", 144.480, 102.440], ["M9", 144.480, 104.440], ["M9", 144.480, 106.440], ["M9", 144.480, 108.440], ["M9", 144.480, 110.440],
  ["M9", 187.680, 90.440], ["M9", 187.680, 92.440], ["M9", 187.680, 94.440], ["M9", 187.680, 96.440], ["M9", 187.680, 98.440], ["M9", 187.680, 100.440], ["M9", 187.680, 102.440], ["M9", 187.680, 104.440], ["M9", 187.680, 106.440], ["M9", 187.680, 108.440], ["M9", 187.680, 110.440],
  ["M9", 230.880, 90.440], ["M9", 230.880, 92.440], ["M9", 230.880, 94.440], ["M9", 230.880, 96.440], ["M9", 230.880, 98.440], ["M9", 230.880, 100.440], ["M9", 230.880, 102.440], ["M9", 230.880, 104.440], ["M9", 230.880, 106.440], ["M9", 230.880, 108.440], ["M9", 230.880, 110.440],
  ["M9", 274.080, 90.440], ["M9", 274.080, 92.440], ["M9", 274.080, 94.440], ["M9", 274.080, 96.440], ["M9", 274.080, 98.440], ["M9", 274.080, 100.440], ["M9", 274.080, 102.440], ["M9", 274.080, 104.440], ["M9", 274.080, 106.440], ["M9", 274.080, 108.440], ["M9", 274.080, 110.440],
  ["M9", 317.280, 90.440], ["M9", 317.280, 92.440], ["M9", 317.280, 94.440], ["M9", 317.280, 96.440], ["M9", 317.280, 98.440], ["M9", 317.280, 100.440], ["M9", 317.280, 102.440], ["M9", 317.280, 104.440], ["M9", 317.280, 106.440], ["M9", 317.280, 108.440], ["M9", 317.280, 110.440],
  ["M9", 360.480, 90.440], ["M9", 360.480, 92.440], ["M9", 360.480, 94.440], ["M9", 360.480, 96.440], ["M9", 360.480, 98.440], ["M9", 360.480, 100.440], ["M9", 360.480, 102.440], ["M9", 360.480, 104.440], ["M9", 360.480, 106.440], ["M9", 360.480, 108.440], ["M9", 360.480, 110.440],
  ["M9", 403.680, 90.440], ["M9", 403.680, 92.440], ["M9", 403.680, 94.440], ["M9", 403.680, 96.440], ["M9", 403.680, 98.440], ["M9", 403.680, 100.440], ["M9", 403.680, 102.440], ["M9", 403.680, 104.440], ["M9", 403.680, 106.440], ["M9", 403.680, 108.440], ["M9", 403.680, 110.440],
  ["M9", 14.880, 133.640], ["M9", 14.880, 135.640], ["M9", 14.880, 137.640], ["M9", 14.880, 139.640], ["M9", 14.880, 141.640], ["M9", 14.880, 143.640], ["M9", 14.880, 145.640], ["M9", 14.880, 147.640], ["M9", 14.880, 149.640], ["M9", 14.880, 151.640], ["M9", 14.880, 153.640],
  ["M9", 58.080, 133.640], ["M9", 58.080, 135.640], ["M9", 58.080, 137.640], ["M9", 58.080, 139.640], ["M9", 58.080, 141.640], ["M9", 58.080, 143.640], ["M9", 58.080, 145.640], ["M9", 58.080, 147.640], ["M9", 58.080, 149.640], ["M9", 58.080, 151.640], ["M9", 58.080, 153.640],
  ["M9", 101.280, 133.640], ["M9", 101.280, 135.640], ["M9", 101.280, 137.640], ["M9", 101.280, 139.640], ["M9", 101.280, 141.640], ["M9", 101.280, 143.640], ["M9", 101.280, 145.640], ["M9", 101.280, 147.640], ["M9", 101.280, 149.640], ["M9", 101.280, 151.640], ["M9", 101.280, 153.640],
  ["M9", 144.480, 133.640], ["M9", 144.480, 135.640], ["M9", 144.480, 137.640], ["M9", 144.480, 139.640], ["M9", 144.480, 141.640], ["M9", 144.480, 143.640], ["M9", 144.480, 145.640], ["M9", 144.480, 147.640], ["M9", 144.480, 149.640], ["M9", 144.480, 151.640], ["M9", 144.480, 153.640],
  ["M9", 187.680, 133.640], ["M9", 187.680, 135.640], ["M9", 187.680, 137.640], ["M9", 187.680, 139.640], ["M9", 187.680, 141.640], ["M9", 187.680, 143.640], ["M9", 187.680, 145.640], ["M9", 187.680, 147.640], ["M9", 187.680, 149.640], ["M9", 187.680, 151.640], ["M9", 187.680, 153.640],
  ["M9", 230.880, 133.640], ["M9", 230.880, 135.640], ["M9", 230.880, 137.640], ["M9", 230.880, 139.640], ["M9", 230.880, 141.640], ["M9", 230.880, 143.640], ["M9", 230.880, 145.640], ["M9", 230.880, 147.640], ["M9", 230.880, 149.640], ["M9", 230.880, 151.640], ["M9", 230.880, 153.640],
  ["M9", 274.080, 133.640], ["M9", 274.080, 135.640], ["M9", 274.080, 137.640], ["M9", 274.080, 139.640], ["M9", 274.080, 141.640], ["M9", 274.080, 143.640], ["M9", 274.080, 145.640], ["M9", 274.080, 147.640], ["M9", 274.080, 149.640], ["M9", 274.080, 151.640], ["M9", 274.080, 153.640],
  ["M9", 317.280, 133.640], ["M9", 317.280, 135.640], ["M9", 317.280, 137.640], ["M9", 317.280, 139.640], ["M9", 317.280, 141.640], ["M9", 317.280, 143.640], ["M9", 317.280, 145.640], ["M9", 317.280, 147.640], ["M9", 317.280, 149.640], ["M9", 317.280, 151.640], ["M9", 317.280, 153.640],
  ["M9", 360.480, 133.640], ["M9", 360.480, 135.640], ["M9", 360.480, 137.640], ["M9", 360.480, 139.640], ["M9", 360.480, 141.640], ["M9", 360.480, 143.640], ["M9", 360.480, 145.640], ["M9", 360.480, 147.640], ["M9", 360.480, 149.640], ["M9", 360.480, 151.640], ["M9", 360.480, 153.640],
  ["M9", 403.680, 133.640], ["M9", 403.680, 135.640], ["M9", 403.680, 137.640], ["M9", 403.680, 139.640], ["M9", 403.680, 141.640], ["M9", 403.680, 143.640], ["M9", 403.680, 145.640], ["M9", 403.680, 147.640], ["M9", 403.680, 149.640], ["M9", 403.680, 151.640], ["M9", 403.680, 153.640],
  ["M9", 14.880, 176.840], ["M9", 14.880, 178.840], ["M9", 14.880, 180.840], ["M9", 14.880, 182.840], ["M9", 14.880, 184.840], ["M9", 14.880, 186.840], ["M9", 14.880, 188.840], ["M9", 14.880, 190.840], ["M9", 14.880, 192.840], ["M9", 14.880, 194.840], ["M9", 14.880, 196.840],
  ["M9", 58.080, 176.840], ["M9", 58.080, 178.840], ["M9", 58.080, 180.840], ["M9", 58.080, 182.840], ["M9", 58.080, 184.840], ["M9", 58.080, 186.840], ["M9", 58.080, 188.840], ["M9", 58.080, 190.840], ["M9", 58.080, 192.840], ["M9", 58.080, 194.840], ["M9", 58.080, 196.840],
  ["M9", 101.280, 176.840], ["M9", 101.280, 178.840], ["M9", 101.280, 180.840], ["M9", 101.280, 182.840], ["M9", 101.280, 184.840], ["M9", 101.280, 186.840], ["M9", 101.280, 188.840], ["M9", 101.280, 190.840], ["M9", 101.280, 192.840], ["M9", 101.280, 194.840], ["M9", 101.280, 196.840],
  ["M9", 144.480, 176.840], ["M9", 144.480, 178.840], ["M9", 144.480, 180.840], ["M9", 144.480, 182.840], ["M9", 144.480, 184.840], ["M9", 144.480, 186.840], ["M9", 144.480, 188.840], ["M9", 144.480, 190.840], ["M9", 144.480, 192.840], ["M9", 144.480, 194.840], ["M9", 144.480, 196.840],
  ["M9", 187.680, 176.840], ["M9", 187.680, 178.840], ["M9", 187.680, 180.840], ["M9", 187.680, 182.840], ["M9", 187.680, 184.840], ["M9", 187.680, 186.840], ["M9", 187.680, 188.840], ["M9", 187.680, 190.840], ["M9", 187.680, 192.840], ["M9", 187.680, 194.840], ["M9", 187.680, 196.840],
  ["M9", 230.880, 176.840], ["M9", 230.880, 178.840], ["M9", 230.880, 180.840], ["M9", 230.880, 182.840], ["M9", 230.880, 184.840], ["M9", 230.880, 186.840], ["M9", 230.880, 188.840], ["M9", 230.880, 190.840], ["M9", 230.880, 192.840], ["M9", 230.880, 194.840], ["M9", 230.880, 196.840],
  ["M9", 274.080, 176.840], ["M9", 274.080, 178.840], ["M9", 274.080, 180.840], ["M9", 274.080, 182.840], ["M9", 274.080, 184.840], ["M9", 274.080, 186.840], ["M9", 274.080, 188.840], ["M9", 274.080, 190.840], ["M9", 274.080, 192.840], ["M9", 274.080, 194.840], ["M9", 274.080, 196.840],
  ["M9", 317.280, 176.840], ["M9", 317.280, 178.840], ["M9", 317.280, 180.840], ["M9", 317.280, 182.840], ["M9", 317.280, 184.840], ["M9", 317.280, 186.840], ["M9", 317.280, 188.840], ["M9", 317.280, 190.840], ["M9", 317.280, 192.840], ["M9", 317.280, 194.840], ["M9", 317.280, 196.840],
  ["M9", 360.480, 176.840], ["M9", 360.480, 178.840], ["M9", 360.480, 180.840], ["M9", 360.480, 182.840], ["M9", 360.480, 184.840], ["M9", 360.480, 186.840], ["M9", 360.480, 188.840], ["M9", 360.480, 190.840], ["M9", 360.480, 192.840], ["M9", 360.480, 194.840], ["M9", 360.480, 196.840],
  ["M9", 403.680, 176.840], ["M9", 403.680, 178.840], ["M9", 403.680, 180.840], ["M9", 403.680, 182.840], ["M9", 403.680, 184.840], ["M9", 403.680, 186.840], ["M9", 403.680, 188.840], ["M9", 403.680, 190.840], ["M9", 403.680, 192.840], ["M9", 403.680, 194.840], ["M9", 403.680, 196.840],
  ["M9", 14.880, 220.040], ["M9", 14.880, 222.040], ["M9", 14.880, 224.040], ["M9", 14.880, 226.040], ["M9", 14.880, 228.040], ["M9", 14.880, 230.040], ["M9", 14.880, 232.040], ["M9", 14.880, 234.040], ["M9", 14.880, 236.040], ["M9", 14.880, 238.040], ["M9", 14.880, 240.040],
  ["M9", 58.080, 220.040], ["M9", 58.080, 222.040], ["M9", 58.080, 224.040], ["M9", 58.080, 226.040], ["M9", 58.080, 228.040], ["M9", 58.080, 230.040], ["M9", 58.080, 232.040], ["M9", 58.080, 234.040], ["M9", 58.080, 236.040], ["M9", 58.080, 238.040], ["M9", 58.080, 240.040],
  ["M9", 101.280, 220.040], ["M9", 101.280, 222.040], ["M9", 101.280, 224.040], ["M9", 101.280, 226.040], ["M9", 101.280, 228.040], ["M9", 101.280, 230.040], ["M9", 101.280, 232.040], ["M9", 101.280, 234.040], ["M9", 101.280, 236.040], ["M9", 101.280, 238.040], ["M9", 101.280, 240.040],
  ["M9", 144.480, 220.040], ["M9", 144.480, 222.040], ["M9", 144.480, 224.040], ["M9", 144.480, 226.040], ["M9", 144.480, 228.040], ["M9", 144.480, 230.040], ["M9", 144.480, 232.040], ["M9", 144.480, 234.040], ["M9", 144.480, 236.040], ["M9", 144.480, 238.040], ["M9", 144.480, 240.040],
  ["M9", 187.680, 220.040], ["M9", 187.680, 222.040], ["M9", 187.680, 224.040], ["M9", 187.680, 226.040], ["M9", 187.680, 228.040], ["M9", 187.680, 230.040], ["M9", 187.680, 232.040], ["M9", 187.680, 234.040], ["M9", 187.680, 236.040], ["M9", 187.680, 238.040], ["M9", 187.680, 240.040],
  ["M9", 230.880, 220.040], ["M9", 230.880, 222.040], ["M9", 230.880, 224.040], ["M9", 230.880, 226.040], ["M9", 230.880, 228.040], ["M9", 230.880, 230.040], ["M9", 230.880, 232.040], ["M9", 230.880, 234.040], ["M9", 230.880, 236.040], ["M9", 230.880, 238.040], ["M9", 230.880, 240.040],
  ["M9", 274.080, 220.040], ["M9", 274.080, 222.040], ["M9", 274.080, 224.040], ["M9", 274.080, 226.040], ["M9", 274.080, 228.040], ["M9", 274.080, 230.040], ["M9", 274.080, 232.040], ["M9", 274.080, 234.040], ["M9", 274.080, 236.040], ["M9", 274.080, 238.040], ["M9", 274.080, 240.040],
  ["M9", 317.280, 220.040], ["M9", 317.280, 222.040], ["M9", 317.280, 224.040], ["M9", 317.280, 226.040], ["M9", 317.280, 228.040], ["M9", 317.280, 230.040], ["M9", 317.280, 232.040], ["M9", 317.280, 234.040], ["M9", 317.280, 236.040], ["M9", 317.280, 238.040], ["M9", 317.280, 240.040],
  ["M9", 360.480, 220.040], ["M9", 360.480, 222.040], ["M9", 360.480, 224.040], ["M9", 360.480, 226.040], ["M9", 360.480, 228.040], ["M9", 360.480, 230.040], ["M9", 360.480, 232.040], ["M9", 360.480, 234.040], ["M9", 360.480, 236.040], ["M9", 360.480, 238.040], ["M9", 360.480, 240.040],
  ["M9", 403.680, 220.040], ["M9", 403.680, 222.040], ["M9", 403.680, 224.040], ["M9", 403.680, 226.040], ["M9", 403.680, 228.040], ["M9", 403.680, 230.040], ["M9", 403.680, 232.040], ["M9", 403.680, 234.040], ["M9", 403.680, 236.040], ["M9", 403.680, 238.040], ["M9", 403.680, 240.040],
  ["M9", 14.880, 263.240], ["M9", 14.880, 265.240], ["M9", 14.880, 267.240], ["M9", 14.880, 269.240], ["M9", 14.880, 271.240], ["M9", 14.880, 273.240], ["M9", 14.880, 275.240], ["M9", 14.880, 277.240], ["M9", 14.880, 279.240], ["M9", 14.880, 281.240], ["M9", 14.880, 283.240],
  ["M9", 58.080, 263.240], ["M9", 58.080, 265.240], ["M9", 58.080, 267.240], ["M9", 58.080, 269.240], ["M9", 58.080, 271.240], ["M9", 58.080, 273.240], ["M9", 58.080, 275.240], ["M9", 58.080, 277.240], ["M9", 58.080, 279.240], ["M9", 58.080, 281.240], ["M9", 58.080, 283.240],
  ["M9", 101.280, 263.240], ["M9", 101.280, 265.240], ["M9", 101.280, 267.240], ["M9", 101.280, 269.240], ["M9", 101.280, 271.240], ["M9", 101.280, 273.240], ["M9", 101.280, 275.240], ["M9", 101.280, 277.240], ["M9", 101.280, 279.240], ["M9", 101.280, 281.240], ["M9", 101.280, 283.240],
  ["M9", 144.480, 263.240], ["M9", 144.480, 265.240], ["M9", 144.480, 267.240], ["M9", 144.480, 269.240], ["M9", 144.480, 271.240], ["M9", 144.480, 273.240], ["M9", 144.480, 275.240], ["M9", 144.480, 277.240], ["M9", 144.480, 279.240], ["M9", 144.480, 281.240], ["M9", 144.480, 283.240],
  ["M9", 187.680, 263.240], ["M9", 187.680, 265.240], ["M9", 187.680, 267.240], ["M9", 187.680, 269.240], ["M9", 187.680, 271.240], ["M9", 187.680, 273.240], ["M9", 187.680, 275.240], ["M9", 187.680, 277.240], ["M9", 187.680, 279.240], ["M9", 187.680, 281.240], ["M9", 187.680, 283.240],
  ["M9", 230.880, 263.240], ["M9", 230.880, 265.240], ["M9", 230.880, 267.240], ["M9", 230.880, 269.240], ["M9", 230.880, 271.240], ["M9", 230.880, 273.240], ["M9", 230.880, 275.240], ["M9", 230.880, 277.240], ["M9", 230.880, 279.240], ["M9", 230.880, 281.240], ["M9", 230.880, 283.240],
  ["M9", 274.080, 263.240], ["M9", 274.080, 265.240], ["M9", 274.080, 267.240], ["M9", 274.080, 269.240], ["M9", 274.080, 271.240], ["M9", 274.080, 273.240], ["M9", 274.080, 275.240], ["M9", 274.080, 277.240], ["M9", 274.080, 279.240], ["M9", 274.080, 281.240], ["M9", 274.080, 283.240],
  ["M9", 317.280, 263.240], ["M9", 317.280, 265.240], ["M9", 317.280, 267.240], ["M9", 317.280, 269.240], ["M9", 317.280, 271.240], ["M9", 317.280, 273.240], ["M9", 317.280, 275.240], ["M9", 317.280, 277.240], ["M9", 317.280, 279.240], ["M9", 317.280, 281.240], ["M9", 317.280, 283.240],
  ["M9", 360.480, 263.240], ["M9", 360.480, 265.240], ["M9", 360.480, 267.240], ["M9", 360.480, 269.240], ["M9", 360.480, 271.240], ["M9", 360.480, 273.240], ["M9", 360.480, 275.240], ["M9", 360.480, 277.240], ["M9", 360.480, 279.240], ["M9", 360.480, 281.240], ["M9", 360.480, 283.240],
  ["M9", 403.680, 263.240], ["M9", 403.680, 265.240], ["M9", 403.680, 267.240], ["M9", 403.680, 269.240], ["M9", 403.680, 271.240], ["M9", 403.680, 273.240], ["M9", 403.680, 275.240], ["M9", 403.680, 277.240], ["M9", 403.680, 279.240], ["M9", 403.680, 281.240], ["M9", 403.680, 283.240],
  ["M9", 14.880, 306.440], ["M9", 14.880, 308.440], ["M9", 14.880, 310.440], ["M9", 14.880, 312.440], ["M9", 14.880, 314.440], ["M9", 14.880, 316.440], ["M9", 14.880, 318.440], ["M9", 14.880, 320.440], ["M9", 14.880, 322.440], ["M9", 14.880, 324.440], ["M9", 14.880, 326.440],
  ["M9", 58.080, 306.440], ["M9", 58.080, 308.440], ["M9", 58.080, 310.440], ["M9", 58.080, 312.440], ["M9", 58.080, 314.440], ["M9", 58.080, 316.440], ["M9", 58.080, 318.440], ["M9", 58.080, 320.440], ["M9", 58.080, 322.440], ["M9", 58.080, 324.440], ["M9", 58.080, 326.440],
  ["M9", 101.280, 306.440], ["M9", 101.280, 308.440], ["M9", 101.280, 310.440], ["M9", 101.280, 312.440], ["M9", 101.280, 314.440], ["M9", 101.280, 316.440], ["M9", 101.280, 318.440], ["M9", 101.280, 320.440], ["M9", 101.280, 322.440], ["M9", 101.280, 324.440], ["M9", 101.280, 326.440],
  ["M9", 144.480, 306.440], ["M9", 144.480, 308.440], ["M9", 144.480, 310.440], ["M9", 144.480, 312.440], ["M9", 144.480, 314.440], ["M9", 144.480, 316.440], ["M9", 144.480, 318.440], ["M9", 144.480, 320.440], ["M9", 144.480, 322.440], ["M9", 144.480, 324.440], ["M9", 144.480, 326.440],
  ["M9", 187.680, 306.440], ["M9", 187.680, 308.440], ["M9", 187.680, 310.440], ["M9", 187.680, 312.440], ["M9", 187.680, 314.440], ["M9", 187.680, 316.440], ["M9", 187.680, 318.440], ["M9", 187.680, 320.440], ["M9", 187.680, 322.440], ["M9", 187.680, 324.440], ["M9", 187.680, 326.440],
  ["M9", 230.880, 306.440], ["M9", 230.880, 308.440], ["M9", 230.880, 310.440], ["M9", 230.880, 312.440], ["M9", 230.880, 314.440], ["M9", 230.880, 316.440], ["M9", 230.880, 318.440], ["M9", 230.880, 320.440], ["M9", 230.880, 322.440], ["M9", 230.880, 324.440], ["M9", 230.880, 326.440],
  ["M9", 274.080, 306.440], ["M9", 274.080, 308.440], ["M9", 274.080, 310.440], ["M9", 274.080, 312.440], ["M9", 274.080, 314.440], ["M9", 274.080, 316.440], ["M9", 274.080, 318.440], ["M9", 274.080, 320.440], ["M9", 274.080, 322.440], ["M9", 274.080, 324.440], ["M9", 274.080, 326.440],
  ["M9", 317.280, 306.440], ["M9", 317.280, 308.440], ["M9", 317.280, 310.440], ["M9", 317.280, 312.440], ["M9", 317.280, 314.440], ["M9", 317.280, 316.440], ["M9", 317.280, 318.440], ["M9", 317.280, 320.440], ["M9", 317.280, 322.440], ["M9", 317.280, 324.440], ["M9", 317.280, 326.440],
  ["M9", 360.480, 306.440], ["M9", 360.480, 308.440], ["M9", 360.480, 310.440], ["M9", 360.480, 312.440], ["M9", 360.480, 314.440], ["M9", 360.480, 316.440], ["M9", 360.480, 318.440], ["M9", 360.480, 320.440], ["M9", 360.480, 322.440], ["M9", 360.480, 324.440], ["M9", 360.480, 326.440],
  ["M9", 403.680, 306.440], ["M9", 403.680, 308.440], ["M9", 403.680, 310.440], ["M9", 403.680, 312.440], ["M9", 403.680, 314.440], ["M9", 403.680, 316.440], ["M9", 403.680, 318.440], ["M9", 403.680, 320.440], ["M9", 403.680, 322.440], ["M9", 403.680, 324.440], ["M9", 403.680, 326.440],
]
sources.VSS = [
  ["M9", 33.480, 25.640], ["M9", 33.480, 27.640], ["M9", 33.480, 29.640], ["M9", 33.480, 31.640], ["M9", 33.480, 33.640], ["M9", 33.480, 35.640], ["M9", 33.480, 37.640], ["M9", 33.480, 39.640], ["M9", 33.480, 41.640], ["M9", 33.480, 43.640], ["M9", 33.480, 45.640],
  ["M9", 76.680, 25.640], ["M9", 76.680, 27.640], ["M9", 76.680, 29.640], ["M9", 76.680, 31.640], ["M9", 76.680, 33.640], ["M9", 76.680, 35.640], ["M9", 76.680, 37.640], ["M9", 76.680, 39.640], ["M9", 76.680, 41.640], ["M9", 76.680, 43.640], ["M9", 76.680, 45.640],
  ["M9", 119.880, 25.640], ["M9", 119.880, 27.640], ["M9", 119.880, 29.640], ["M9", 119.880, 31.640], ["M9", 119.880, 33.640], ["M9", 119.880, 35.640], ["M9", 119.880, 37.640], ["M9", 119.880, 39.640], ["M9", 119.880, 41.640], ["M9", 119.880, 43.640], ["M9", 119.880, 45.640],
  ["M9", 163.080, 25.640], ["M9", 163.080, 27.640], ["M9", 163.080, 29.640], ["M9", 163.080, 31.640], ["M9", 163.080, 33.640], ["M9", 163.080, 35.640], ["M9", 163.080, 37.640], ["M9", 163.080, 39.640], ["M9", 163.080, 41.640], ["M9", 163.080, 43.640], ["M9", 163.080, 45.640],
  ["M9", 206.280, 25.640], ["M9", 206.280, 27.640], ["M9", 206.280, 29.640], ["M9", 206.280, 31.640], ["M9", 206.280, 33.640], ["M9", 206.280, 35.640], ["M9", 206.280, 37.640], ["M9", 206.280, 39.640], ["M9", 206.280, 41.640], ["M9", 206.280, 43.640], ["M9", 206.280, 45.640],
  ["M9", 249.480, 25.640], ["M9", 249.480, 27.640], ["M9", 249.480, 29.640], ["M9", 249.480, 31.640], ["M9", 249.480, 33.640], ["M9", 249.480, 35.640], ["M9", 249.480, 37.640], ["M9", 249.480, 39.640], ["M9", 249.480, 41.640], ["M9", 249.480, 43.640], ["M9", 249.480, 45.640],
  ["M9", 292.680, 25.640], ["M9", 292.680, 27.640], ["M9", 292.680, 29.640], ["M9", 292.680, 31.640], ["M9", 292.680, 33.640], ["M9", 292.680, 35.640], ["M9", 292.680, 37.640], ["M9", 292.680, 39.640], ["M9", 292.680, 41.640], ["M9", 292.680, 43.640], ["M9", 292.680, 45.640],
  ["M9", 335.880, 25.640], ["M9", 335.880, 27.640], ["M9", 335.880, 29.640], ["M9", 335.880, 31.640], ["M9", 335.880, 33.640], ["M9", 335.880, 35.640], ["M9", 335.880, 37.640], ["M9", 335.880, 39.640], ["M9", 335.880, 41.640], ["M9", 335.880, 43.640], ["M9", 335.880, 45.640],
  ["M9", 379.080, 25.640], ["M9", 379.080, 27.640], ["M9", 379.080, 29.640], ["M9", 379.080, 31.640], ["M9", 379.080, 33.640], ["M9", 379.080, 35.640], ["M9", 379.080, 37.640], ["M9", 379.080, 39.640], ["M9", 379.080, 41.640], ["M9", 379.080, 43.640], ["M9", 379.080, 45.640],
  ["M9", 33.480, 68.840], ["M9", 33.480, 70.840], ["M9", 33.480, 72.840], ["M9", 33.480, 74.840], ["M9", 33.480, 76.840], ["M9", 33.480, 78.840], ["M9", 33.480, 80.840], ["M9", 33.480, 82.840], ["M9", 33.480, 84.840], ["M9", 33.480, 86.840], ["M9", 33.480, 88.840],
  ["M9", 76.680, 68.840], ["M9", 76.680, 70.840], ["M9", 76.680, 72.840], ["M9", 76.680, 74.840], ["M9", 76.680, 76.840], ["M9", 76.680, 78.840], ["M9", 76.680, 80.840], ["M9", 76.680, 82.840], ["M9", 76.680, 84.840], ["M9", 76.680, 86.840], ["M9", 76.680, 88.840],
  ["M9", 119.880, 68.840], ["M9", 119.880, 70.840], ["M9", 119.880, 72.840], ["M9", 119.880, 74.840], ["M9", 119.880, 76.840], ["M9", 119.880, 78.840], ["M9", 119.880, 80.840], ["M9", 119.880, 82.840], ["M9", 119.880, 84.840], ["M9", 119.880, 86.840], ["M9", 119.880, 88.840],
  ["M9", 163.080, 68.840], ["M9", 163.080, 70.840], ["M9", 163.080, 72.840], ["M9", 163.080, 74.840], ["M9", 163.080, 76.840], ["M9", 163.080, 78.840], ["M9", 163.080, 80.840], ["M9", 163.080, 82.840], ["M9", 163.080, 84.840], ["M9", 163.080, 86.840], ["M9", 163.080, 88.840],
  ["M9", 206.280, 68.840], ["M9", 206.280, 70.840], ["M9", 206.280, 72.840], ["M9", 206.280, 74.840], ["M9", 206.280, 76.840], ["M9", 206.280, 78.840], ["M9", 206.280, 80.840], ["M9", 206.280, 82.840], ["M9", 206.280, 84.840], ["M9", 206.280, 86.840], ["M9", 206.280, 88.840],
  ["M9", 249.480, 68.840], ["M9", 249.480, 70.840], ["M9", 249.480, 72.840], ["M9", 249.480, 74.840], ["M9", 249.480, 76.840], ["M9", 249.480, 78.840], ["M9", 249.480, 80.840], ["M9", 249.480, 82.840], ["M9", 249.480, 84.840], ["M9", 249.480, 86.840], ["M9", 249.480, 88.840],
  ["M9", 292.680, 68.840], ["M9", 292.680, 70.840], ["M9", 292.680, 72.840], ["M9", 292.680, 74.840], ["M9", 292.680, 76.840], ["M9", 292.680, 78.840], ["M9", 292.680, 80.840], ["M9", 292.680, 82.840], ["M9", 292.680, 84.840], ["M9", 292.680, 86.840], ["M9", 292.680, 88.840],
  ["M9", 335.880, 68.840], ["M9", 335.880, 70.840], ["M9", 335.880, 72.840], ["M9", 335.880, 74.840], ["M9", 335.880, 76.840], ["M9", 335.880, 78.840], ["M9", 335.880, 80.840], ["M9", 335.880, 82.840], ["M9", 335.880, 84.840], ["M9", 335.880, 86.840], ["M9", 335.880, 88.840],
  ["M9", 379.080, 68.840], ["M9", 379.080, 70.840], ["M9", 379.080, 72.840], ["M9", 379.080, 74.840], ["M9", 379.080, 76.840], ["M9", 379.080, 78.840], ["M9", 379.080, 80.840], ["M9", 379.080, 82.840], ["M9", 379.080, 84.840], ["M9", 379.080, 86.840], ["M9", 379.080, 88.840],
  ["M9", 33.480, 112.040], ["M9", 33.480, 114.040], ["M9", 33.480, 116.040], ["M9", 33.480, 118.040], ["M9", 33.480, 120.040], ["M9", 33.480, 122.040], ["M9", 33.480, 124.040], ["M9", 33.480, 126.040], ["M9", 33.480, 128.040], ["M9", 33.480, 130.040], ["M9", 33.480, 132.040],
  ["M9", 76.680, 112.040], ["M9", 76.680, 114.040], ["M9", 76.680, 116.040], ["M9", 76.680, 118.040], ["M9", 76.680, 120.040], ["M9", 76.680, 122.040], ["M9", 76.680, 124.040], ["M9", 76.680, 126.040], ["M9", 76.680, 128.040], ["M9", 76.680, 130.040], ["M9", 76.680, 132.040],
  ["M9", 119.880, 112.040], ["M9", 119.880, 114.040], ["M9", 119.880, 116.040], ["M9", 119.880, 118.040], ["M9", 119.880, 120.040], ["M9", 119.880, 122.040], ["M9", 119.880, 124.040], ["M9", 119.880, 126.040], ["M9", 119.880, 128.040], ["M9", 119.880, 130.040], ["M9", 119.880, 132.040],
  ["M9", 163.080, 112.040], ["M9", 163.080, 114.040], ["M9", 163.080, 116.040], ["M9", 163.080, 118.040], ["M9", 163.080, 120.040], ["M9", 163.080, 122.040], ["M9", 163.080, 124.040], ["M9", 163.080, 126.040], ["M9", 163.080, 128.040], ["M9", 163.080, 130.040], ["M9", 163.080, 132.040],
  ["M9", 206.280, 112.040], ["M9", 206.280, 114.040], ["M9", 206.280, 116.040], ["M9", 206.280, 118.040], ["M9", 206.280, 120.040], ["M9", 206.280, 122.040], ["M9", 206.280, 124.040], ["M9", 206.280, 126.040], ["M9", 206.280, 128.040], ["M9", 206.280, 130.040], ["M9", 206.280, 132.040],
  ["M9", 249.480, 112.040], ["M9", 249.480, 114.040], ["M9", 249.480, 116.040], ["M9", 249.480, 118.040], ["M9", 249.480, 120.040], ["M9", 249.480, 122.040], ["M9", 249.480, 124.040], ["M9", 249.480, 126.040], ["M9", 249.480, 128.040], ["M9", 249.480, 130.040], ["M9", 249.480, 132.040],
  ["M9", 292.680, 112.040], ["M9", 292.680, 114.040], ["M9", 292.680, 116.040], ["M9", 292.680, 118.040], ["M9", 292.680, 120.040], ["M9", 292.680, 122.040], ["M9", 292.680, 124.040], ["M9", 292.680, 126.040], ["M9", 292.680, 128.040], ["M9", 292.680, 130.040], ["M9", 292.680, 132.040],
  ["M9", 335.880, 112.040], ["M9", 335.880, 114.040], ["M9", 335.880, 116.040], ["M9", 335.880, 118.040], ["M9", 335.880, 120.040], ["M9", 335.880, 122.040], ["M9", 335.880, 124.040], ["M9", 335.880, 126.040], ["M9", 335.880, 128.040], ["M9", 335.880, 130.040], ["M9", 335.880, 132.040],
  ["M9", 379.080, 112.040], ["M9", 379.080, 114.040], ["M9", 379.080, 116.040], ["M9", 379.080, 118.040], ["M9", 379.080, 120.040], ["M9", 379.080, 122.040], ["M9", 379.080, 124.040], ["M9", 379.080, 126.040], ["M9", 379.080, 128.040], ["M9", 379.080, 130.040], ["M9", 379.080, 132.040],
  ["M9", 33.480, 155.240], ["M9", 33.480, 157.240], ["M9", 33.480, 159.240], ["M9", 33.480, 161.240], ["M9", 33.480, 163.240], ["M9", 33.480, 165.240], ["M9", 33.480, 167.240], ["M9", 33.480, 169.240], ["M9", 33.480, 171.240], ["M9", 33.480, 173.240], ["M9", 33.480, 175.240],
  ["M9", 76.680, 155.240], ["M9", 76.680, 157.240], ["M9", 76.680, 159.240], ["M9", 76.680, 161.240], ["M9", 76.680, 163.240], ["M9", 76.680, 165.240], ["M9", 76.680, 167.240], ["M9", 76.680, 169.240], ["M9", 76.680, 171.240], ["M9", 76.680, 173.240], ["M9", 76.680, 175.240],
  ["M9", 119.880, 155.240], ["M9", 119.880, 157.240], ["M9", 119.880, 159.240], ["M9", 119.880, 161.240], ["M9", 119.880, 163.240], ["M9", 119.880, 165.240], ["M9", 119.880, 167.240], ["M9", 119.880, 169.240], ["M9", 119.880, 171.240], ["M9", 119.880, 173.240], ["M9", 119.880, 175.240],
  ["M9", 163.080, 155.240], ["M9", 163.080, 157.240], ["M9", 163.080, 159.240], ["M9", 163.080, 161.240], ["M9", 163.080, 163.240], ["M9", 163.080, 165.240], ["M9", 163.080, 167.240], ["M9", 163.080, 169.240], ["M9", 163.080, 171.240], ["M9", 163.080, 173.240], ["M9", 163.080, 175.240],
  ["M9", 206.280, 155.240], ["M9", 206.280, 157.240], ["M9", 206.280, 159.240], ["M9", 206.280, 161.240], ["M9", 206.280, 163.240], ["M9", 206.280, 165.240], ["M9", 206.280, 167.240], ["M9", 206.280, 169.240], ["M9", 206.280, 171.240], ["M9", 206.280, 173.240], ["M9", 206.280, 175.240],
  ["M9", 249.480, 155.240], ["M9", 249.480, 157.240], ["M9", 249.480, 159.240], ["M9", 249.480, 161.240], ["M9", 249.480, 163.240], ["M9", 249.480, 165.240], ["M9", 249.480, 167.240], ["M9", 249.480, 169.240], ["M9", 249.480, 171.240], ["M9", 249.480, 173.240], ["M9", 249.480, 175.240],
  ["M9", 292.680, 155.240], ["M9", 292.680, 157.240], ["M9", 292.680, 159.240], ["M9", 292.680, 161.240], ["M9", 292.680, 163.240], ["M9", 292.680, 165.240], ["M9", 292.680, 167.240], ["M9", 292.680, 169.240], ["M9", 292.680, 171.240], ["M9", 292.680, 173.240], ["M9", 292.680, 175.240],
  ["M9", 335.880, 155.240], ["M9", 335.880, 157.240], ["M9", 335.880, 159.240], ["M9", 335.880, 161.240], ["M9", 335.880, 163.240], ["M9", 335.880, 165.240], ["M9", 335.880, 167.240], ["M9", 335.880, 169.240], ["M9", 335.880, 171.240], ["M9", 335.880, 173.240], ["M9", 335.880, 175.240],
  ["M9", 379.080, 155.240], ["M9", 379.080, 157.240], ["M9", 379.080, 159.240], ["M9", 379.080, 161.240], ["M9", 379.080, 163.240], ["M9", 379.080, 165.240], ["M9", 379.080, 167.240], ["M9", 379.080, 169.240], ["M9", 379.080, 171.240], ["M9", 379.080, 173.240], ["M9", 379.080, 175.240],
  ["M9", 33.480, 198.440], ["M9", 33.480, 200.440], ["M9", 33.480, 202.440], ["M9", 33.480, 204.440], ["M9", 33.480, 206.440], ["M9", 33.480, 208.440], ["M9", 33.480, 210.440], ["M9", 33.480, 212.440], ["M9", 33.480, 214.440], ["M9", 33.480, 216.440], ["M9", 33.480, 218.440],
  ["M9", 76.680, 198.440], ["M9", 76.680, 200.440], ["M9", 76.680, 202.440], ["M9", 76.680, 204.440], ["M9", 76.680, 206.440], ["M9", 76.680, 208.440], ["M9", 76.680, 210.440], ["M9", 76.680, 212.440], ["M9", 76.680, 214.440], ["M9", 76.680, 216.440], ["M9", 76.680, 218.440],
  ["M9", 119.880, 198.440], ["M9", 119.880, 200.440], ["M9", 119.880, 202.440], ["M9", 119.880, 204.440], ["M9", 119.880, 206.440], ["M9", 119.880, 208.440], ["M9", 119.880, 210.440], ["M9", 119.880, 212.440], ["M9", 119.880, 214.440], ["M9", 119.880, 216.440], ["M9", 119.880, 218.440],
  ["M9", 163.080, 198.440], ["M9", 163.080, 200.440], ["M9", 163.080, 202.440], ["M9", 163.080, 204.440], ["M9", 163.080, 206.440], ["M9", 163.080, 208.440], ["M9", 163.080, 210.440], ["M9", 163.080, 212.440], ["M9", 163.080, 214.440], ["M9", 163.080, 216.440], ["M9", 163.080, 218.440],
  ["M9", 206.280, 198.440], ["M9", 206.280, 200.440], ["M9", 206.280, 202.440], ["M9", 206.280, 204.440], ["M9", 206.280, 206.440], ["M9", 206.280, 208.440], ["M9", 206.280, 210.440], ["M9", 206.280, 212.440], ["M9", 206.280, 214.440], ["M9", 206.280, 216.440], ["M9", 206.280, 218.440],
  ["M9", 249.480, 198.440], ["M9", 249.480, 200.440], ["M9", 249.480, 202.440], ["M9", 249.480, 204.440], ["M9", 249.480, 206.440], ["M9", 249.480, 208.440], ["M9", 249.480, 210.440], ["M9", 249.480, 212.440], ["M9", 249.480, 214.440], ["M9", 249.480, 216.440], ["M9", 249.480, 218.440],
  ["M9", 292.680, 198.440], ["M9", 292.680, 200.440], ["M9", 292.680, 202.440], ["M9", 292.680, 204.440], ["M9", 292.680, 206.440], ["M9", 292.680, 208.440], ["M9", 292.680, 210.440], ["M9", 292.680, 212.440], ["M9", 292.680, 214.440], ["M9", 292.680, 216.440], ["M9", 292.680, 218.440],
  ["M9", 335.880, 198.440], ["M9", 335.880, 200.440], ["M9", 335.880, 202.440], ["M9", 335.880, 204.440], ["M9", 335.880, 206.440], ["M9", 335.880, 208.440], ["M9", 335.880, 210.440], ["M9", 335.880, 212.440], ["M9", 335.880, 214.440], ["M9", 335.880, 216.440], ["M9", 335.880, 218.440],
  ["M9", 379.080, 198.440], ["M9", 379.080, 200.440], ["M9", 379.080, 202.440], ["M9", 379.080, 204.440], ["M9", 379.080, 206.440], ["M9", 379.080, 208.440], ["M9", 379.080, 210.440], ["M9", 379.080, 212.440], ["M9", 379.080, 214.440], ["M9", 379.080, 216.440], ["M9", 379.080, 218.440],
  ["M9", 33.480, 241.640], ["M9", 33.480, 243.640], ["M9", 33.480, 245.640], ["M9", 33.480, 247.640], ["M9", 33.480, 249.640], ["M9", 33.480, 251.640], ["M9", 33.480, 253.640], ["M9", 33.480, 255.640], ["M9", 33.480, 257.640], ["M9", 33.480, 259.640], ["M9", 33.480, 261.640],
  ["M9", 76.680, 241.640], ["M9", 76.680, 243.640], ["M9", 76.680, 245.640], ["M9", 76.680, 247.640], ["M9", 76.680, 249.640], ["M9", 76.680, 251.640], ["M9", 76.680, 253.640], ["M9", 76.680, 255.640], ["M9", 76.680, 257.640], ["M9", 76.680, 259.640], ["M9", 76.680, 261.640],
  ["M9", 119.880, 241.640], ["M9", 119.880, 243.640], ["M9", 119.880, 245.640], ["M9", 119.880, 247.640], ["M9", 119.880, 249.640], ["M9", 119.880, 251.640], ["M9", 119.880, 253.640], ["M9", 119.880, 255.640], ["M9", 119.880, 257.640], ["M9", 119.880, 259.640], ["M9", 119.880, 261.640],
  ["M9", 163.080, 241.640], ["M9", 163.080, 243.640], ["M9", 163.080, 245.640], ["M9", 163.080, 247.640], ["M9", 163.080, 249.640], ["M9", 163.080, 251.640], ["M9", 163.080, 253.640], ["M9", 163.080, 255.640], ["M9", 163.080, 257.640], ["M9", 163.080, 259.640], ["M9", 163.080, 261.640],
  ["M9", 206.280, 241.640], ["M9", 206.280, 243.640], ["M9", 206.280, 245.640], ["M9", 206.280, 247.640], ["M9", 206.280, 249.640], ["M9", 206.280, 251.640], ["M9", 206.280, 253.640], ["M9", 206.280, 255.640], ["M9", 206.280, 257.640], ["M9", 206.280, 259.640], ["M9", 206.280, 261.640],
  ["M9", 249.480, 241.640], ["M9", 249.480, 243.640], ["M9", 249.480, 245.640], ["M9", 249.480, 247.640], ["M9", 249.480, 249.640], ["M9", 249.480, 251.640], ["M9", 249.480, 253.640], ["M9", 249.480, 255.640], ["M9", 249.480, 257.640], ["M9", 249.480, 259.640], ["M9", 249.480, 261.640],
  ["M9", 292.680, 241.640], ["M9", 292.680, 243.640], ["M9", 292.680, 245.640], ["M9", 292.680, 247.640], ["M9", 292.680, 249.640], ["M9", 292.680, 251.640], ["M9", 292.680, 253.640], ["M9", 292.680, 255.640], ["M9", 292.680, 257.640], ["M9", 292.680, 259.640], ["M9", 292.680, 261.640],
  ["M9", 335.880, 241.640], ["M9", 335.880, 243.640], ["M9", 335.880, 245.640], ["M9", 335.880, 247.640], ["M9", 335.880, 249.640], ["M9", 335.880, 251.640], ["M9", 335.880, 253.640], ["M9", 335.880, 255.640], ["M9", 335.880, 257.640], ["M9", 335.880, 259.640], ["M9", 335.880, 261.640],
  ["M9", 379.080, 241.640], ["M9", 379.080, 243.640], ["M9", 379.080, 245.640], ["M9", 379.080, 247.640], ["M9", 379.080, 249.640], ["M9", 379.080, 251.640], ["M9", 379.080, 253.640], ["M9", 379.080, 255.640], ["M9", 379.080, 257.640], ["M9", 379.080, 259.640], ["M9", 379.080, 261.640],
  ["M9", 33.480, 284.840], ["M9", 33.480, 286.840], ["M9", 33.480, 288.840], ["M9", 33.480, 290.840], ["M9", 33.480, 292.840], ["M9", 33.480, 294.840], ["M9", 33.480, 296.840], ["M9", 33.480, 298.840], ["M9", 33.480, 300.840], ["M9", 33.480, 302.840], ["M9", 33.480, 304.840],
  ["M9", 76.680, 284.840], ["M9", 76.680, 286.840], ["M9", 76.680, 288.840], ["M9", 76.680, 290.840], ["M9", 76.680, 292.840], ["M9", 76.680, 294.840], ["M9", 76.680, 296.840], ["M9", 76.680, 298.840], ["M9", 76.680, 300.840], ["M9", 76.680, 302.840], ["M9", 76.680, 304.840],
  ["M9", 119.880, 284.840], ["M9", 119.880, 286.840], ["M9", 119.880, 288.840], ["M9", 119.880, 290.840], ["M9", 119.880, 292.840], ["M9", 119.880, 294.840], ["M9", 119.880, 296.840], ["M9", 119.880, 298.840], ["M9", 119.880, 300.840], ["M9", 119.880, 302.840], ["M9", 119.880, 304.840],
  ["M9", 163.080, 284.840], ["M9", 163.080, 286.840], ["M9", 163.080, 288.840], ["M9", 163.080, 290.840], ["M9", 163.080, 292.840], ["M9", 163.080, 294.840], ["M9", 163.080, 296.840], ["M9", 163.080, 298.840], ["M9", 163.080, 300.840], ["M9", 163.080, 302.840], ["M9", 163.080, 304.840],
  ["M9", 206.280, 284.840], ["M9", 206.280, 286.840], ["M9", 206.280, 288.840], ["M9", 206.280, 290.840], ["M9", 206.280, 292.840], ["M9", 206.280, 294.840], ["M9", 206.280, 296.840], ["M9", 206.280, 298.840], ["M9", 206.280, 300.840], ["M9", 206.280, 302.840], ["M9", 206.280, 304.840],
  ["M9", 249.480, 284.840], ["M9", 249.480, 286.840], ["M9", 249.480, 288.840], ["M9", 249.480, 290.840], ["M9", 249.480, 292.840], ["M9", 249.480, 294.840], ["M9", 249.480, 296.840], ["M9", 249.480, 298.840], ["M9", 249.480, 300.840], ["M9", 249.480, 302.840], ["M9", 249.480, 304.840],
  ["M9", 292.680, 284.840], ["M9", 292.680, 286.840], ["M9", 292.680, 288.840], ["M9", 292.680, 290.840], ["M9", 292.680, 292.840], ["M9", 292.680, 294.840], ["M9", 292.680, 296.840], ["M9", 292.680, 298.840], ["M9", 292.680, 300.840], ["M9", 292.680, 302.840], ["M9", 292.680, 304.840],
  ["M9", 335.880, 284.840], ["M9", 335.880, 286.840], ["M9", 335.880, 288.840], ["M9", 335.880, 290.840], ["M9", 335.880, 292.840], ["M9", 335.880, 294.840], ["M9", 335.880, 296.840], ["M9", 335.880, 298.840], ["M9", 335.880, 300.840], ["M9", 335.880, 302.840], ["M9", 335.880, 304.840],
  ["M9", 379.080, 284.840], ["M9", 379.080, 286.840], ["M9", 379.080, 288.840], ["M9", 379.080, 290.840], ["M9", 379.080, 292.840], ["M9", 379.080, 294.840], ["M9", 379.080, 296.840], ["M9", 379.080, 298.840], ["M9", 379.080, 300.840], ["M9", 379.080, 302.840], ["M9", 379.080, 304.840],
]

# Register port bits that the registers do not use
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "registers sit at word addresses, so address bits 1 and 0 are ignored, and no register has a field in write data bits 14, 15 or 21 to 31, which are reserved and read 0"
