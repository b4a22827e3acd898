rtl/cckrx_pkg.sv
rtl/cckrx_pattern_builder.sv
tests/unit/tb_pattern_builder.sv
