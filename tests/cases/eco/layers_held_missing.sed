# TopMetal1 left out of the digest, so the layout seems to add it
# exit: 1
# expect: held layers differ from
/^TopMetal1\.drawing /d
