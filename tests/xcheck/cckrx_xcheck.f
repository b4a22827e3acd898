rtl/cckrx_pkg.sv
rtl/cckrx.sv
rtl/cckrx_angle16.sv
rtl/cckrx_back_end.sv
rtl/cckrx_barker.sv
rtl/cckrx_chan_context.sv
rtl/cckrx_chip_buffer.sv
rtl/cckrx_chip_stream.sv
rtl/cckrx_clock_gate.sv
rtl/cckrx_crc16.sv
rtl/cckrx_descrambler.sv
rtl/cckrx_engine.sv
rtl/cckrx_event_counters.sv
rtl/cckrx_event_queue.sv
rtl/cckrx_header_check.sv
rtl/cckrx_ingress_fifo.sv
rtl/cckrx_isi_cancel.sv
rtl/cckrx_lane_sched.sv
rtl/cckrx_mac_lane.sv
rtl/cckrx_max4.sv
rtl/cckrx_metric.sv
rtl/cckrx_pattern_builder.sv
rtl/cckrx_pt_pipe.sv
rtl/cckrx_reg_file.sv
rtl/cckrx_reset_sync.sv
rtl/cckrx_sample_window.sv
rtl/cckrx_sram_256x64.sv
rtl/cckrx_sram_64x256.sv
rtl/cckrx_stream_fifo.sv
rtl/cckrx_sync_bit.sv
rtl/cckrx_tap_port.sv
rtl/cckrx_tap_trainer.sv
rtl/cckrx_walsh.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram_256x64.sv
tests/xcheck/cckrx_xcheck_tb.sv
