s/bist_fail <= bist_start ? 6'b000000 : collar_fail;/bist_fail <= bist_start ? 6'b010000 : collar_fail;/
