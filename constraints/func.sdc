# Functional mode of cckrx, in ps and fF

set here [file dirname [info script]]

set core_period 888.889
set cfg_period 1777.778
set chip_period 3246.753
set bus_period 1000.000

# setup 3% of each period
set setup_uncertainty {core_clk 26.667 cfg_clk 53.333 chip_clk 97.403 bus_clk 30.000}
set hold_uncertainty 8

source [file join $here clocks.sdc]

# Every scan flop takes its D input in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers and clock gates work as in the chip.
set_case_analysis 0 [get_ports scan_mode]

set samples_budget 1300
set registers_budget 980
set stream_budget 400
set pass_budget 500
set scan_budget 0

source [file join $here ports.sdc]

# Resets are asynchronous at the port and reach only the first stage of a
# reset synchronizer in each clock that they serve. Each is bounded to one
# period of the fastest clock that it reaches, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports chip_rst_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] $cfg_period
set_false_path -hold -from [get_ports {core_rst_n chip_rst_n cfg_rst_n}]

# The scan ports carry data only in scan_shift. In func, scan_en holds every
# flop on its D input, so paths from scan_in and into scan_out are false;
# their delays above only give the paths a clock.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

source [file join $here exceptions.sdc]
