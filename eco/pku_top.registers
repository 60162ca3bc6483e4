# Registers of pku_top whose next state the patches change, beside the new ones
u_cmd_unit.occupancy*
