# Power grid: M1 and M2 rails, M5 straps over cells and macros, M6 and M7
# straps, M8 and M9 mesh

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# Supply pins are the M9 straps.
define_pdn_grid -name core_grid -voltage_domains Core -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width $pg_rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $pg_rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $pg_m5_width -spacing $pg_m5_spacing \
  -pitch $pg_m5_pitch -offset [expr {$pg_m5_pitch / 2}]
add_pdn_stripe -grid core_grid -layer M6 -width $pg_m6_width \
  -spacing [expr {2 * $pg_m8_width - $pg_m6_width}] -pitch $pg_m8_pitch \
  -offset [expr {$pg_m8_pitch / 4 + ($pg_m8_width - $pg_m6_width) / 2}]
add_pdn_stripe -grid core_grid -layer M7 -width $pg_m7_width -spacing $pg_m7_spacing \
  -pitch $pg_m7_pitch -offset [expr {$pg_m7_pitch / 4}]
add_pdn_stripe -grid core_grid -layer M8 -width $pg_m8_width -spacing $pg_m8_width \
  -pitch $pg_m8_pitch -offset [expr {$pg_m8_pitch / 4}]
add_pdn_stripe -grid core_grid -layer M9 -width $pg_m9_width -spacing $pg_m9_width \
  -pitch $pg_m9_pitch -offset [expr {$pg_m9_pitch / 4}]

# The kit's rules want wider cut spacing above M5 than the default arrays
# give, so the upper connections name their cut pitch (V6 and V7: 32 nm cuts
# 45 nm apart).
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# The M5 straps cross every macro and land on its M4 supply pins.
define_pdn_grid -name macro_grid -voltage_domains Core -macro -cells $macro_masters \
  -halo [list $macro_keepout $macro_keepout $macro_keepout $macro_keepout]
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen

# The kit gives M8 and M9 no resistance, which drop analysis refuses.
set_layer_rc -layer M8 -resistance $pg_m8_resistance -capacitance 0.1
set_layer_rc -layer M9 -resistance $pg_m9_resistance -capacitance 0.1
