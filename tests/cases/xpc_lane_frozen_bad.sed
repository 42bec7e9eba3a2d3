# a repair that changed the base layers: one spare at a larger size, another moved, a third removed and
# a new buffer beside it
/^ *- spare0_inv_2_0 /s/ sg13g2_inv_2 / sg13g2_inv_4 /
/^ *- spare0_nand2_1_0 /s/PLACED ( \([0-9]*\) /PLACED ( 1\1 /
/^ *- spare0_xor2_1_0 /d
/^ *- spare0_a21o_1_0 /a\    - hold_buffer sg13g2_buf_1 + PLACED ( 0 0 ) N ;
