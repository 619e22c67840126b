rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/sram_2048x39.sv
rtl/top/interp_top.sv
