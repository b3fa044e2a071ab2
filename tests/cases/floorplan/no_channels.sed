# drops the soft channels beside the back-to-back macro pairs from a placed DEF
/^BLOCKAGES/,/^END BLOCKAGES/{/ + SOFT /d}
