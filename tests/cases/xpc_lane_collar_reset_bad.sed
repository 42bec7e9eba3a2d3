/a_read <= 1'b0;/d
