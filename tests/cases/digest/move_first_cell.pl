# moves the first placed cell of a DEF one site (0.48 um) to the east
if (!$moved && s/\+ PLACED \( (\d+) (\d+) \)/"+ PLACED ( " . ($1 + 480) . " $2 )"/e) { $moved = 1; }
