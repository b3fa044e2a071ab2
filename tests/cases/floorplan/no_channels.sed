# drops the soft channels beside the back-to-back macro pairs from a placed DEF
# input: placed
# expect: no soft channel
/^BLOCKAGES/,/^END BLOCKAGES/{/ + SOFT /d}
