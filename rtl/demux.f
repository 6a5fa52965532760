rtl/rxl_spare_group.sv
rtl/rxl_clock_gate.sv
rtl/rxl_rf128x64.sv
rtl/rxl_demux_bank.sv
rtl/rxl_demux_slots.sv
rtl/rxl_demux_parse.sv
rtl/rxl_demux_queue.sv
rtl/rxl_demux_commit.sv
rtl/rxl_demux_links.sv
rtl/rxl_demux_sched.sv
rtl/rxl_demux_read.sv
rtl/rxl_demux.sv
