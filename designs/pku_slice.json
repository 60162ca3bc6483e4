{
 "top": "pku_slice",
 "files": [
  "rtl/pku_pkg.sv",
  "rtl/pku_bank_ram.sv",
  "rtl/pku_bank_sched.sv",
  "rtl/pku_cfg_front.sv",
  "rtl/pku_clock_gate.sv",
  "rtl/pku_cmd_unit.sv",
  "rtl/pku_exp_reduce.sv",
  "rtl/pku_me_port.sv",
  "rtl/pku_mx_scale.sv",
  "rtl/pku_noc_lane.sv",
  "rtl/pku_noc_unit.sv",
  "rtl/pku_operand_stream.sv",
  "rtl/pku_pack_control.sv",
  "rtl/pku_pack_lane.sv",
  "rtl/pku_pack_round.sv",
  "rtl/pku_regfile.sv",
  "rtl/pku_reset_sync.sv",
  "rtl/pku_rotation_control.sv",
  "rtl/pku_rotator.sv",
  "rtl/pku_row_exponent.sv",
  "rtl/pku_sequencer.sv",
  "rtl/pku_skid_fifo.sv",
  "rtl/pku_slice.sv",
  "rtl/pku_stage_ram.sv",
  "rtl/pku_sync.sv",
  "rtl/pku_transpose_lane.sv",
  "rtl/pku_unpack_convert.sv",
  "rtl/pku_unpack_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "ck_core",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "pku_tb",
  "files": [
   "rtl/pku_pkg.sv",
   "rtl/pku_bank_ram.sv",
   "rtl/pku_bank_sched.sv",
   "rtl/pku_cfg_front.sv",
   "rtl/pku_clock_gate.sv",
   "rtl/pku_cmd_unit.sv",
   "rtl/pku_exp_reduce.sv",
   "rtl/pku_me_port.sv",
   "rtl/pku_mx_scale.sv",
   "rtl/pku_noc_lane.sv",
   "rtl/pku_noc_unit.sv",
   "rtl/pku_operand_stream.sv",
   "rtl/pku_pack_control.sv",
   "rtl/pku_pack_lane.sv",
   "rtl/pku_pack_round.sv",
   "rtl/pku_regfile.sv",
   "rtl/pku_reset_sync.sv",
   "rtl/pku_rotation_control.sv",
   "rtl/pku_rotator.sv",
   "rtl/pku_row_exponent.sv",
   "rtl/pku_sequencer.sv",
   "rtl/pku_skid_fifo.sv",
   "rtl/pku_slice.sv",
   "rtl/pku_stage_ram.sv",
   "rtl/pku_sync.sv",
   "rtl/pku_top.sv",
   "rtl/pku_transpose_lane.sv",
   "rtl/pku_unpack_convert.sv",
   "rtl/pku_unpack_lane.sv",
   "tb/pku_ref_pkg.sv",
   "tb/pku_tb.sv"
  ],
  "inc": [],
  "instance": "dut.g_slice[0].u_slice",
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=formats",
   "+test=pack_bound",
   "+test=ordering",
   "+test=stalls",
   "+test=reset_core"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "tb/pku_ref_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/pku_slice.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
