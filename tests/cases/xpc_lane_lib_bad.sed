/pin("in_valid")/,/^    }/ s/timing_type : setup_rising;/timing_type : hold_rising;/
/pin("out_valid")/,/^    }/ s/timing_type : rising_edge;/timing_type : falling_edge;/
/pin("clk")/,/^    }/ { /max_clock_tree_path/,/cell_fall/ { /^ values("/ s/[0-9][0-9.]*/4/g; }; }
