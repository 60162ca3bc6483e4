# Top settings

set design pku_top

# Libraries, with the slice views of each corner
set slice_master pku_slice
set slice_views $::env(SLICE_VIEWS)
set block_lefs [list $slice_views/$slice_master.lef]
set block_libs [list $slice_views/${slice_master}_CORNER.lib]

# Floorplan around two rows of four slices
set slice_columns 4
set channel 10.8
set spine 90.72
set west_strip 32.0
set east_strip 20.0
set core_margin 1.08
set grid_x 0.432
set grid_y 2.16
set slice_halo 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Monitor keep-out at the southwest corner: no cells and no routing below M5
set keepout {0 0 30 30}
set keepout_layers {M1 M2 M3 M4}

# Pins by edge, each list in the order of the edge's coordinate
set east_groups {
  {me_srcb_*}
  {me_pack_*}
  {me_srca_*}
}
set east_layers {M4 M6}
set west_groups {
  {noc_in_*}
  {noc_out_*}
  {ptr_in_*}
  {ptr_out_*}
}
set west_layers {M4 M6}
set north_west_groups {
  {cfg_* ck_cfg rst_cfg_n scan_in\[36\] scan_out\[36\]}
}
set north_middle_groups {
  {ck_core rst_core_n scan_en test_mode}
  {scan_in* scan_out*}
}
set north_layers {M5 M7}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set supply_pin_layer M9

# Scan: the slices keep chains 0 to 31, the top stitches its own
set scan_chains {{ck_core 32 33 34 35} {ck_cfg 36}}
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
set place_density 0.5

# Spare cells, one group of each list at each point. The command unit, the credit and pointer
# logic, the sequencer and the rotation control get sixteen groups at the centres of their control
# registers, and twelve more spread over the spine and the strips. The specification sizes the mix.
set spare_group {
  flop SDFHx1_ASAP7_75t_L 2
  nand NAND2xp5_ASAP7_75t_L 4
  nor NOR2xp33_ASAP7_75t_L 4
  aoi22_ AOI22xp5_ASAP7_75t_L 2
  aoi21_ AOI21xp5_ASAP7_75t_L 2
  oai22_ OAI22xp5_ASAP7_75t_L 2
  oai21_ OAI21xp5_ASAP7_75t_L 2
  mux AO22x1_ASAP7_75t_L 2
  inv INVx2_ASAP7_75t_L 4
  invx4_ INVx4_ASAP7_75t_L 1
  buf BUFx4_ASAP7_75t_L 2
  bufx8_ BUFx8_ASAP7_75t_L 1
  tiehi TIEHIx1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_anchors {
  {command {{^u_cmd_unit\.[^.]+$} {^u_cmd_unit\.u_events\.}} 4}
  {credits_and_pointers {{^u_cmd_unit\.u_updates\.} {^u_cmd_unit\.g_queue}} 4}
  {sequencer {{^u_sequencer\.[^.]+$} {^u_sequencer\.u_pack\.} {^u_sequencer\.g_operand}} 4}
  {rotation {{^u_sequencer\.u_rotation\.}} 4}
}
set spare_spread 12
set spare_groups 28

# Clock tree and timing repair, times in ps. The margins are in the margin table.

# Repair setup in the functional mode, where the test controls are held, and hold in the flow mode,
# where scan_en and test_mode are free, so that the shift paths get hold repair too. The flow mode
# also times test_mode through the reset bypass to the handshake outputs in one cycle, a path that
# no signed-off mode has.
set setup_mode func
set hold_mode flow
set repair_corners {ss ff}
set port_buffer BUFx6f_ASAP7_75t_SL
set held_ports {scan_en test_mode}
set clock_wire_layer M5
set clock_max_skew 20
set clock_max_slew 70
set bare_clock_registers 10
set clock_leaf_buffer BUFx4_ASAP7_75t_R
set slice_clock_buffer BUFx6f_ASAP7_75t_L

# Detailed routing and fill

# Keep a twentieth of the vertical tracks for the detailed router, and none of the horizontal ones
# or of M7. The spine's east-west wiring takes all horizontal tracks next to the middle channel, and
# the slices' M3 and M5 pins crowd the vertical ones at the spine edges. Any larger share kept there
# overflows, while the detailed router routes it clean. M7 is the only layer that crosses the slices.
set route_adjustments {M2 0 M3 0.05 M4 0 M5 0.05 M6 0 M7 0}

# Route in detail only while setup at global route misses by less than this. Setup on the extracted
# routes of a trial read 42 ps better than at global route of the same layout.
set route_setup_limit 75
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
