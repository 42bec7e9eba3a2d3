/pin("in0_valid")/,/^    }/ s/timing_type : setup_rising;/timing_type : hold_rising;/
/pin("out0_valid")/,/^    }/ s/related_pin : "clk";/related_pin : "pclk";/
