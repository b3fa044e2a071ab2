# a master that the Liberty does not hold
s/sg13g2_buf_1 /sg13g2_buf_32 /;s/\tsg13g2_buf_1\t/\tsg13g2_buf_32\t/
