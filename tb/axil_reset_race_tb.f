rtl/bonaire_pkg.sv
rtl/sync_reset.sv
rtl/sync_level.sv
rtl/spine_axil_slave.sv
tb/axil_reset_race_tb.sv
