# Port timing of cckrx at one corner, from the routed netlist or from that corner's timing view

source flow/settings.tcl
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set source $::env(VIEWS_SOURCE)
set corner $::env(VIEWS_CORNER)
set corner_libs [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner]

# The netlist is timed with its SPEF and the func constraints, the view in a
# wrapper with the same ports and the same port environment.
if {$source eq "netlist"} {
  foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
  }
  read_verilog $views/cckrx.v
  link_design cckrx
  read_spef $views/cckrx.spef
  report_parasitic_annotation > $work/netlist_${corner}_annotation.txt
  read_sdc $views/cckrx_func.sdc
} else {
  # The kit's buffer library comes first, for its units and the port driver.
  read_liberty [lsearch -inline $corner_libs *INVBUF_RVT*]
  read_liberty $views/cckrx_$corner.lib
  read_verilog $work/wrapper.v
  link_design cckrx_wrapper
  source $work/port_environment.sdc
}

# Each compared port gets a delay of 0 against its clock at the clock port,
# so that its paths show the time that the view's arcs stand for.
set ports {}
set channel [open $work/ports.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name direction clock
  lappend ports [list $name $direction $clock]
  set port [get_ports $name]
  if {$direction eq "input"} {
    unset_input_delay $port
    set_input_delay 0 -clock [get_clocks $clock] $port
  } else {
    unset_output_delay $port
    set_output_delay 0 -clock [get_clocks $clock] $port
  }
}
close $channel

# The worst setup and hold slack through each port, in ps, or INF where the
# port has no constrained path.
set out [open $work/${source}_${corner}_ports.tsv w]
puts $out "port\tslack_max\tslack_min"
foreach entry $ports {
  set port [get_ports [lindex $entry 0]]
  puts $out "[lindex $entry 0]\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
close $out
