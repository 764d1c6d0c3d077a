0,/^ sg13g2_nor2_2 /s// sg13g2_unknown_1 /
