rtl/cckrx_pkg.sv
rtl/cckrx_event_counters.sv
rtl/cckrx_reg_file.sv
tests/unit/cckrx_reg_file_tb.sv
