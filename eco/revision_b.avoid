spare_10_08_nand2_1 the router could not reach its A pin beside the tied pins of nand2 09 with every other net held (trial on the top after ECO 2)
