# every cell of spare_05, at the west edge, moved 1000 um east
# expect: registers have their nearest spare flop beyond 200 um
s/^\(    - spare_05_[a-z0-9]* sg13g2_[a-z0-9_]* + [A-Z]* ( \)\([0-9]\{6\} \)/\11\2/
