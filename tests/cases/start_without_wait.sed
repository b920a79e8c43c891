# a strip starts once the guard has run out, whether or not the stages are done
s/end else if (strip_finished) begin/end else if (1'b1) begin/
