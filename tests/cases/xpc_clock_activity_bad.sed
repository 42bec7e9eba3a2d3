# the hazard counter's gate left open, each macro's read enables high whenever they were low, and the root
# gate's output toggling every cycle of a 3,166-cycle run
/^(INSTANCE u_telemetry\.g_counter\[1\]\.value\[[0-9]*\]\$[A-Za-z0-9_]*$/,/^))$/s/^(CLK \(.*\) (TC [0-9]*))$/(CLK \1 (TC 12000))/
/^(INSTANCE g_macro\[[0-2]\]\.u_sram\.u_macro$/,/^))$/s/^(\(A_MEN\|A_REN\) (T0 \([0-9]*\)) (T1 \([0-9]*\))/(\1 (T0 \3) (T1 \2)/
/^(INSTANCE u_root_gate\.u_cell$/,/^))$/s/^(GCLK \(.*\) (TC [0-9]*))$/(GCLK \1 (TC 6332))/
