spare_g01_flop
spare_g02_flop
spare_g03_flop
spare_g04_flop
spare_g05_flop
spare_g06_flop
spare_g07_flop
spare_g08_flop
spare_g09_flop
spare_g10_flop
spare_g22_flop
