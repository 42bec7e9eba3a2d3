/pin("in0_valid")/,/^    }/ s/timing_type : setup_rising;/timing_type : hold_rising;/
/pin("out0_valid")/,/^    }/ s/related_pin : "clk";/related_pin : "pclk";/
/pin("clk")/,/^    }/ { /max_clock_tree_path/,/cell_fall/ { /^ values("/ s/[0-9][0-9.]*/4/g; }; }
