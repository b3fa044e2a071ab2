$a [INFO RSZ-0999] Inserted 3 buffers of a new kind.
