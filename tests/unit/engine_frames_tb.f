rtl/cckrx_pkg.sv
rtl/cckrx_metric.sv
rtl/cckrx_max4.sv
rtl/cckrx_angle16.sv
rtl/cckrx_isi_cancel.sv
rtl/cckrx_walsh.sv
rtl/cckrx_barker.sv
rtl/cckrx_chip_stream.sv
rtl/cckrx_chan_context.sv
rtl/cckrx_engine.sv
tests/unit/engine_frames_tb.sv
