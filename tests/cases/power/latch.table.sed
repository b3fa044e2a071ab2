# the same latch in the table
s/\tsg13g2_sdfrbpq_1\t/\tsg13g2_dlhq_1\t/
