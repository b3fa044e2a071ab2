# a digest line cut short
# exit: 2
# expect: unparsed line
/^Cont\.drawing /s/ [0-9a-f]\{64\}$//
