s/^  sg13g2_nor2_1 _048860_ (/  sg13g2_nand2_1 _048860_ (/
