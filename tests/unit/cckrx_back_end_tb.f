rtl/cckrx_pkg.sv
rtl/cckrx_descrambler.sv
rtl/cckrx_crc16.sv
rtl/cckrx_header_check.sv
rtl/cckrx_stream_fifo.sv
rtl/cckrx_event_queue.sv
rtl/cckrx_back_end.sv
tests/unit/cckrx_back_end_tb.sv
