# holds back the next read in the cycle in which a held word leaves
/^  \/\/ Two words held or on their way fill the holding registers/{N;N;d}
s/^\(  assign read_request = run & (state == READ) & \)~((hold_count\[1\] | (hold_count\[0\] & in_flight)) & ~hold_pop);$/\1~(hold_count[1] | (hold_count[0] \& in_flight));/
