s/      enable <= cfg_enable;/      enable <= cfg_enable | 16'h0200;/
