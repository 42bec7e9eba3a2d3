# deliberate test bug: the first NAND of the mapped patch becomes a NOR, so the patched base must differ
0,/sg13g2_nand2_1/s/sg13g2_nand2_1/sg13g2_nor2_1/
