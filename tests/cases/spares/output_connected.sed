# spare_07_nand2/Y added to the reg_rst_n net
# expect: spare_07_nand2/Y is not open, net reg_rst_n also connects port reg_rst_n
s/^\(    - reg_rst_n ( PIN reg_rst_n )\)/\1 ( spare_07_nand2 Y )/
