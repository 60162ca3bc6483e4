# Top power grid

source flow/pku_top/settings.tcl
source flow/common/setup.tcl

open_stage floorplan

# Connect every supply pin, the slices' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5/M6 straps for the top's own cells, M7 over the channels, an M8/M9 mesh to the bumps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 8.64 -offset 4.32

# Space the M8 straps at 5.4 um, so that a slice's current runs at most 2.7 um along M7, which is
# already at its widest. M9 straps every 10.8 um let every bump pad cover one strap of its own rail.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 10.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen does, to meet the via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Meet the slices' M6 straps from a pair of M7 straps on each slice's centre line, where the drop
# analysis feeds the slice's current in. A strap 2.4 um away cost about 5 mV in the M6 strap alone.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
  -halo [lrepeat 4 $slice_halo]
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.128 -pitch 8.64 -offset 6.792
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# Stop if a supply net is left open
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
