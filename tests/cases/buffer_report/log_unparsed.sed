s/Found 2 slew/Found two slew/
