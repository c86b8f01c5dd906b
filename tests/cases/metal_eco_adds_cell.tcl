# Bad input for the metal-only ECO stage: the change adds a cell, which a
# metal-only change may not do, so the stage must stop before routing
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster INVx1_ASAP7_75t_R] eco_added_inverter
