# the feature stream's valid register loses its reset
/^ *out_valid <= 1'b0;$/d
