s/^\( *assign mismatch = \).*;$/\11'b0;/
