# releases at channel C_out - 7 also where that comes before the word start at channel 8
s/^  assign release_channel = .*;$/  assign release_channel = (cout_last > 4'd6) ? cout_last - 4'd6 : 4'd0;/
