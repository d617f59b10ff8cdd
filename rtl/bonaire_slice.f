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
