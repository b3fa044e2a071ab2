# puts scan_en on the north edge, which the pin check must refuse
s/^south,\([0-9.]*,scan_en,Metal2\)$/north,\1/
