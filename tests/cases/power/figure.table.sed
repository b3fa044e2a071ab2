# a figure that is no number
s/^\(output1\tsg13g2_buf_1\t\)1.0e-7/\1n\/a/
