tests/cases/reset_reach/sync_reset.sv
tests/cases/reset_reach/sync_level.sv
tests/cases/reset_reach/handshake.sv
