# the clock net to one partition drives 80 fF more, so that partition's pin is clocked late
set pin [get_pins u_stage3/clk_core]
set_load 80 [get_nets -of_objects $pin]
