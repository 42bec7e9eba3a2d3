# deliberate test bug: the first NAND of the new netlist becomes a NOR, so the unpatched base must differ from it
0,/sg13g2_nand2_1 /s/sg13g2_nand2_1 /sg13g2_nor2_1 /
