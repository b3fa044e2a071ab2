# grows the compact derivative's die to 2,839.64 x 1,419.82 um, still 2:1 but over the 4,000,000 um2 limit
# input: placed
# expect: die area 4031778 um2, outside 0 to 4000000 um2
s/^DIEAREA ( 0 0 ) ( 2789640 1394820 ) ;$/DIEAREA ( 0 0 ) ( 2839640 1419820 ) ;/
