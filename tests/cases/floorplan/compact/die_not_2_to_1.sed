# narrows the compact derivative's die by 100 um, so that it is no longer twice as wide as tall
# input: placed
# expect: die 2689.64 x 1394.82 um is not twice as wide as tall
s/^DIEAREA ( 0 0 ) ( 2789640 1394820 ) ;$/DIEAREA ( 0 0 ) ( 2689640 1394820 ) ;/
