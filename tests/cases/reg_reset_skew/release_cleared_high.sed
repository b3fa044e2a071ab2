s/^  logic release_seen;$/  logic release_seen;\n  logic acknowledge_seen;\n  assign release_seen = !acknowledge_seen;/
s/\.d(released),/.d(!released),/
s/\.q(release_seen)/.q(acknowledge_seen)/
