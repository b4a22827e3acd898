rtl/cckrx_pkg.sv
rtl/cckrx_clock_gate.sv
rtl/cckrx_sram_256x64.sv
rtl/cckrx_chip_buffer.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
tests/unit/tb_chip_buffer.sv
