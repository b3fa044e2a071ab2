s/^pin second SCD INPUT$/pin second SCD/
