# Port environment and the functional interfaces' budgets

# The block's timing views are written without the driver, which would
# otherwise count into every arc of the clock ports.
if {![info exists views_without_driver]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

proc port_budget {direction edge budget ports} {
  set_${direction}_delay {*}$edge -max $budget $ports
  set_${direction}_delay {*}$edge -min 0 $ports
}

set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]
set chip_edge [at_mean_arrival chip_clk]
set bus_edge [at_mean_arrival bus_clk]

# samples
port_budget input $chip_edge $samples_budget [get_ports {smp_valid smp_chan[*] smp_data[*]}]
port_budget output $chip_edge $samples_budget [get_ports smp_ready]

# registers
port_budget input $cfg_edge $registers_budget [get_ports s_axil_* -filter "direction == input"]
port_budget output $cfg_edge $registers_budget [get_ports {s_axil_* irq} -filter "direction == output"]

# MAC stream
port_budget input $core_edge $stream_budget [get_ports m_axis_tready]
port_budget output $core_edge $stream_budget [get_ports m_axis_* -filter "direction == output"]

# pass-through
port_budget input $bus_edge $pass_budget [get_ports {pt_in[*]}]
port_budget output $bus_edge $pass_budget [get_ports {pt_out[*]}]

# Scan ports, each on the clock of its chain: 0 to 11 core_clk, 12 cfg_clk,
# 13 chip_clk, 14 and 15 bus_clk.
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 12} {
    set edge $core_edge
  } elseif {$chain == 12} {
    set edge $cfg_edge
  } elseif {$chain == 13} {
    set edge $chip_edge
  } else {
    set edge $bus_edge
  }
  port_budget input $edge $scan_budget [get_ports "scan_in\[$chain\]"]
  port_budget output $edge $scan_budget [get_ports "scan_out\[$chain\]"]
}
