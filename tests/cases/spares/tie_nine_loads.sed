# spare_07_inv0/A moved from the net of tielo2 to that of tielo1, which then drives 9 inputs
# expect: tie net spare_07_low1 of spare_07_tielo1 drives 9 inputs, more than 8
s/ ( spare_07_inv0 A )//
s/^\(    - spare_07_low1 ( spare_07_tielo1 L_LO )\)/\1 ( spare_07_inv0 A )/
