# the SRAM views of the buffet leave the instance file, as if the run had cut it short
/^u_line_buffet\.g_bank\[[0-9]\]\.u_sram\.u_macro\t/d
