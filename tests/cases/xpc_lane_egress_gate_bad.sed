s/\.enable      (stage_valid\[3\] | !rst_n),/.enable      (stage_valid[3] | rst_n),/
