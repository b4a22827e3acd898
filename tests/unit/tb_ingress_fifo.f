rtl/cckrx_pkg.sv
rtl/cckrx_reset_sync.sv
rtl/cckrx_sync_bit.sv
rtl/cckrx_clock_gate.sv
rtl/cckrx_ingress_fifo.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tests/unit/tb_ingress_fifo.sv
