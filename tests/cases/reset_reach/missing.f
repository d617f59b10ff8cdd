tests/cases/reset_reach/sync_reset.sv
tests/cases/reset_reach/no_such_file.sv
tests/cases/reset_reach/handshake.sv
