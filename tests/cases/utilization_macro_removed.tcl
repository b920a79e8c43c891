# the weight SRAM is removed, about 1,400 um2 of the core
odb::dbInst_destroy [[ord::get_db_block] findInst u_weight_store.u_sram.u_macro]
