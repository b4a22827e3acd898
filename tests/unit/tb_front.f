rtl/cckrx_pkg.sv
rtl/cckrx_clock_gate.sv
rtl/cckrx_sram_64x256.sv
rtl/cckrx_sample_window.sv
rtl/cckrx_tap_port.sv
rtl/cckrx_lane_sched.sv
rtl/cckrx_mac_lane.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_64x256.sv
tests/unit/tb_front.sv
