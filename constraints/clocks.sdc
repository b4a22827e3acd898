# Clocks of cckrx, with the periods and margins of the mode that sources this file

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
create_clock -name chip_clk -period $chip_period [get_ports chip_clk]
create_clock -name bus_clk -period $bus_period [get_ports bus_clk]

# cfg_clk is core_clk divided by two outside the block, with rising edges
# aligned. Both are created on their ports with periods of exactly 1:2, so
# paths between them are timed from the common edge and need no exception.

foreach clock {core_clk cfg_clk chip_clk bus_clk} {
  set_clock_uncertainty -setup [dict get $setup_uncertainty $clock] [get_clocks $clock]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their delays carry 10%.
set memory_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells
