# releases the result set one channel early for 8 and 16 channels
s/^  assign release_channel = .*;$/  assign release_channel = {cout_last[3], 3'b000};/
