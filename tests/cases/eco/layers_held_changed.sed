# GatPoly given another digest, as if a gate had moved
# exit: 1
# expect: held layers differ from
/^GatPoly\.drawing /s/ [0-9a-f]\{64\}$/ 0000000000000000000000000000000000000000000000000000000000000000/
