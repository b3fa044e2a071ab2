# spare_07_gate/SCE moved from the scan_en tree onto the test_mode net
# expect: spare_07_gate/SCE is driven by port test_mode, not by port scan_en
s/ ( spare_07_gate SCE )//
s/^\(    - test_mode ( PIN test_mode )\)/\1 ( spare_07_gate SCE )/
