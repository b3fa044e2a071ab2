# Metal2 and Via2 given other digests, as a metal-only change does; no held layer is touched
# exit: 0
# expect: changed masks 2: Metal2 Via2
/^\(Metal2\|Via2\)\.drawing /s/ [0-9a-f]\{64\}$/ 0000000000000000000000000000000000000000000000000000000000000000/
