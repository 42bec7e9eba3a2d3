# A short path into a macro: the second port's BIST address bit 2 of the first memory is taken straight
# from its collar register, past the delay that hold repair put there. The memory asks 0.31 ns of hold at
# the fast corner, so the path misses by about 0.05 ns in every mode that times it.
set register [find_object Inst {g_macro[0].u_collar.address[2]$_DFF_P_}]
eco_connect {g_macro[0].u_sram.u_macro} {B_BIST_ADDR[2]} [[[$register findITerm Q] getNet] getName]
