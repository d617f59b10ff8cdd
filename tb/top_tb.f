+define+SRAM_ENABLE_CHECK
rtl/bonaire_pkg.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/slice_way_unit.sv
rtl/slice_page_table.sv
rtl/slice_way_select.sv
rtl/slice_commit_walker.sv
rtl/slice_request_queue.sv
rtl/slice_request_pipe.sv
rtl/slice_media_queue.sv
rtl/slice_pass_through.sv
rtl/bonaire_slice.sv
rtl/sync_reset.sv
rtl/sync_level.sv
rtl/spine_skid_buffer.sv
rtl/spine_distributor.sv
rtl/spine_commit_sequencer.sv
rtl/spine_csr_file.sv
rtl/spine_axil_slave.sv
rtl/spine_north.sv
rtl/spine_row_station.sv
rtl/spine_pt_station.sv
rtl/bonaire_top.sv
tb/sram_enable_check.sv
tb/models/fakeram_256x128.v
tb/top_tb.sv
