rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/sram_2048x39.sv
rtl/top/interp_top_pkg.sv
rtl/top/revision_ties.sv
rtl/top/ring_node.sv
rtl/top/config_sync.sv
rtl/top/frame_sequencer.sv
rtl/top/tile_request_queue.sv
rtl/top/axi_read_master.sv
rtl/top/read_return.sv
rtl/top/vector_row_buffer.sv
rtl/top/vector_read_arbiter.sv
rtl/top/vector_feed.sv
rtl/top/pixel_buffer.sv
rtl/top/interp_top.sv
