# holds the clock gate of a buffet SRAM open, which changes no port of the partition
s/^      \.enable  (ce),$/      .enable  (1'b1),/
