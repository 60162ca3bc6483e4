# Spare inverter pair on net _09763_

set load {g_unpack[1].u_unpack_lane.g_buffer[2].word_value[0]$_DFF_P_/D}

# Free the two inverters of spare group 00 from their tie net
unset_dont_touch {spare_g00_inv0 spare_g00_inv1 spare_g00_low}
disconnect_pin spare_g00_low spare_g00_inv0/A
disconnect_pin spare_g00_low spare_g00_inv1/A
set_dont_touch spare_g00_low

# Chain them between the net's driver and its flop
make_net eco_pair_mid
make_net eco_pair_out
connect_pin _09763_ spare_g00_inv0/A
connect_pin eco_pair_mid spare_g00_inv0/Y
connect_pin eco_pair_mid spare_g00_inv1/A
connect_pin eco_pair_out spare_g00_inv1/Y
disconnect_pin _09763_ $load
connect_pin eco_pair_out $load
