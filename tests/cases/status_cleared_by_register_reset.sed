# resets the status and acknowledge synchronizers with the register domain's reset again
/^  \/\/ These synchronizers carry levels of the core domain/{N;N;d}
s/^  input  logic             clk_reg,$/&\n  input  logic             reg_rst_n,/
s/^\(    *\)\.rst_n (1'b1),$/\1.rst_n (reg_rst_n),/
s/^    \.clk_reg        (clk_reg),$/&\n    .reg_rst_n      (reg_rst_n),/
