# Clock arrival at every register and memory clock pin of the routed cckrx, at one corner

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set corner_libs [expr {$::env(CLOCK_CORNER) eq "fast" ? $fast_libs : $slow_libs}]
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(CLOCK_SPEF)

set out [open $::env(CLOCK_OUT) w]
puts $out "pin\tclock\tcell\tarrival_ps"
foreach clock {core_clk cfg_clk chip_clk bus_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts $out [join [list [get_full_name $pin] $clock $cell [format %.2f [get_property $pin arrival_max_rise]]] \t]
  }
}
close $out
