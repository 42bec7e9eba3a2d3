# the hazard and saturation counters wrap at 2**32 again, like the accepted counter
s/HOLDS = 3'b110;/HOLDS = 3'b000;/
