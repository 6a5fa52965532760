rtl/rxl_spare_group.sv
rtl/rxl_clock_gate.sv
rtl/rxl_rf64x64.sv
rtl/rxl_sublink_aligner.sv
rtl/rxl_sublink_deskew.sv
rtl/rxl_sublink_fifo.sv
rtl/rxl_sublink_crc.sv
rtl/rxl_sublink.sv
