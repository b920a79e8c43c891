# refuses a strip of one row and no longer a strip of none, in the strip rule of the window controller
s/^\(  assign strip_bad = (width == 7'd0) | (width > 7'd64) | (rows == 8'd\)0\() | (count == 16'd0);\)$/\11\2/
