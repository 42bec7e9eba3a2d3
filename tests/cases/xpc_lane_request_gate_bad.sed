s/({cfg_enable, cfg_clear, bist_req} != {enable, clear, bist_request})/({cfg_enable ^ 16'h0200, cfg_clear, bist_req} != {enable, clear, bist_request})/
