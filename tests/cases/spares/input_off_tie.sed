# spare_07_nand2/A moved from its tie cell onto the rst_n net
# expect: spare_07_nand2/A is on net rst_n driven by port rst_n, not by a sg13g2_tielo of spare_07
s/ ( spare_07_nand2 A )//
s/^\(    - rst_n ( PIN rst_n )\)/\1 ( spare_07_nand2 A )/
