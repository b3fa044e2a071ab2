# a NOR of the synthesized netlist becomes a NAND, which changes the next state of u_reg_file.block_count[7]
# expect: unexpected changed registers: u_reg_file.block_count[7]
s/^  sg13g2_nor2_1 _048860_ (/  sg13g2_nand2_1 _048860_ (/
