# Scan shift of cckrx, every clock at 100 MHz, in ps and fF

set here [file dirname [info script]]

set core_period 10000
set cfg_period 10000
set chip_period 10000
set bus_period 10000

set setup_uncertainty {core_clk 300 cfg_clk 300 chip_clk 300 bus_clk 300}
set hold_uncertainty 8

source [file join $here clocks.sdc]

# Every scan flop takes its SI input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers are held inactive and clock gates open.
set_case_analysis 1 [get_ports scan_mode]

set samples_budget 3000
set registers_budget 3000
set stream_budget 3000
set pass_budget 3000
set scan_budget 3000

source [file join $here ports.sdc]

# resets and scan controls
port_budget input $core_edge 3000 [get_ports {core_rst_n scan_en scan_mode}]
port_budget input $chip_edge 3000 [get_ports chip_rst_n]
port_budget input $cfg_edge 3000 [get_ports cfg_rst_n]

source [file join $here exceptions.sdc]
