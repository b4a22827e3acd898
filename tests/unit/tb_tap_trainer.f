rtl/cckrx_pkg.sv
rtl/cckrx_angle16.sv
rtl/cckrx_clock_gate.sv
rtl/cckrx_tap_trainer.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tests/unit/tb_tap_trainer.sv
