s/error_class = error\[1\] ? 3'd7 : (error\[0\] ? ingest_class : 3'd0);/error_class = error[0] ? ingest_class : (error[1] ? 3'd7 : 3'd0);/
