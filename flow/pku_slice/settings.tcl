# Slice settings

set design pku_slice

# Libraries
set bank_master fakeram_256x128
set stage_master fakeregfile_64x64
set block_lefs {}
set block_libs {}

# Floorplan
# The outline is frozen at the size that release 1.0's synthesis gave at the
# target utilization, because the die-area goal holds it and the top places
# it. Later RTL is sized into it, and the utilization check reports the
# difference.
set utilization 0.54
set core_size {81.216 116.640}
set aspect 1.42
set core_margin 1.08
set grid_x 0.432
set grid_y 2.16
set macro_halo 2.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins on the spine edge, west to east in data-flow order. The exponent pins sit beside the
# math engine pins, because exp_slice starts at the pack input register, which the pack pins
# pull to that end, and its one-cycle loop is the slice's tightest output path.
set pin_edge top
set pin_layers {M5 M3}
set pin_groups {
  {noc_*}
  {cmd_*}
  {ck_core rst_core_n scan_en test_mode scan_in* scan_out*}
  {rot_*}
  {exp_*}
  {me_*}
}

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Power grid
set supply_pin_layer M6
set m5_pitch 2.16
set m6_pitch 4.32

# Scan
set scan_chains {{ck_core 0 1 2 3}}
set sync_first_stage {*meta*}
set scan_inverter INVx2_ASAP7_75t_R
set scan_buffer BUFx2_ASAP7_75t_R
set enable_buffer BUFx4_ASAP7_75t_R
set enable_fanout 24

# Placement

# Place and report in the functional mode. The constraints' own flow mode times scan_en and
# test_mode as one-cycle paths to every scan enable, clock gate and reset bypass, which would
# steer the placer away from the functional paths.
set sdc_mode func
set place_density 0.62

# Spare cells, one group of each list at each point. The lane control gets five groups at the
# centres of its control registers, and six more spread over the logic column. The specification
# sizes the mix.
set spare_group {
  flop SDFHx1_ASAP7_75t_L 1
  nand NAND2xp5_ASAP7_75t_L 2
  nor NOR2xp33_ASAP7_75t_L 2
  aoi22_ AOI22xp5_ASAP7_75t_L 1
  oai22_ OAI22xp5_ASAP7_75t_L 1
  mux AO22x1_ASAP7_75t_L 1
  inv INVx2_ASAP7_75t_L 2
  buf BUFx4_ASAP7_75t_L 1
  tiehi TIEHIx1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_anchors {
  {unpack_a {{^g_unpack\[0\]\.}} 1}
  {unpack_b {{^g_unpack\[1\]\.}} 1}
  {transpose {{^u_transpose_lane\.}} 1}
  {pack {{^u_pack_lane\.}} 1}
  {noc_and_schedule {{^u_noc_lane\.} {^[^.]+$}} 1}
}
set spare_spread 6
set spare_groups 11

# Clock tree and timing repair, times in ps. The margins are in the margin table.

# Repair in the flow mode, where scan_en and test_mode are free, so that the shift paths get hold
# repair too
set repair_mode flow
set repair_corners {ss ff}
set port_buffer BUFx6f_ASAP7_75t_SL
set held_ports {scan_en test_mode}
set clock_wire_layer M5
set clock_max_skew 20
set clock_max_slew 70
set bare_clock_registers 10
set clock_leaf_buffer BUFx4_ASAP7_75t_R
set macro_clock_buffer BUFx12f_ASAP7_75t_R

# Detailed routing and fill

# Keep a fifth of the horizontal tracks for the detailed router and a tenth of the vertical ones,
# which crowd in the columns beside the staging macros. M6 keeps none, because it is the only
# horizontal layer over the staging macros and is free of pins there.
set route_adjustments {M2 0.2 M3 0.1 M4 0.2 M5 0.1 M6 0}
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
