read_db 3_place.odb
write_def placed.def
write_verilog -remove_cells {TAPCELL*} placed.v
