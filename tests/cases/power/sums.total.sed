# a total 0.002 mW above the table
s/^design_mw .*/design_mw 0.020903300/
