# Bad change: add a buffer

odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_added_buffer
