{
 "top": "pku_top",
 "files": [
  "build/eco/rtl/pku_pkg.sv",
  "build/eco/rtl/pku_bank_ram.sv",
  "build/eco/rtl/pku_bank_sched.sv",
  "build/eco/rtl/pku_cfg_front.sv",
  "build/eco/rtl/pku_clock_gate.sv",
  "build/eco/rtl/pku_cmd_unit.sv",
  "build/eco/rtl/pku_exp_reduce.sv",
  "build/eco/rtl/pku_me_port.sv",
  "build/eco/rtl/pku_mx_scale.sv",
  "build/eco/rtl/pku_noc_lane.sv",
  "build/eco/rtl/pku_noc_unit.sv",
  "build/eco/rtl/pku_operand_stream.sv",
  "build/eco/rtl/pku_pack_control.sv",
  "build/eco/rtl/pku_pack_lane.sv",
  "build/eco/rtl/pku_pack_round.sv",
  "build/eco/rtl/pku_regfile.sv",
  "build/eco/rtl/pku_reset_sync.sv",
  "build/eco/rtl/pku_rotation_control.sv",
  "build/eco/rtl/pku_rotator.sv",
  "build/eco/rtl/pku_row_exponent.sv",
  "build/eco/rtl/pku_sequencer.sv",
  "build/eco/rtl/pku_skid_fifo.sv",
  "build/eco/rtl/pku_slice.sv",
  "build/eco/rtl/pku_stage_ram.sv",
  "build/eco/rtl/pku_sync.sv",
  "build/eco/rtl/pku_top.sv",
  "build/eco/rtl/pku_transpose_lane.sv",
  "build/eco/rtl/pku_unpack_convert.sv",
  "build/eco/rtl/pku_unpack_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "ck_core",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ck_cfg",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_cfg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pku_tb",
  "files": [
   "tb/pku_ref_pkg.sv",
   "tb/pku_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=formats",
   "+test=pack_bound",
   "+test=credits",
   "+test=ordering",
   "+test=stalls",
   "+test=reset_core",
   "+test=reset_cfg",
   "+test=reset_both",
   "+test=regs",
   "+test=random +seed=2",
   "+test=random +seed=3"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "tb/pku_ref_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_64x64",
  "pku_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/pku_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_unpack_cycles_per_tile",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
