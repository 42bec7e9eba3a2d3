s/\.enable      (bist_mode | bist_start | !reset_n),/.enable      (1'b1),/
