# Placement of cckrx: a first spread, scan stitching, timing-driven placement, repair

source flow/settings.tcl
set out $::env(FLOW_OUT)

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_IN)/cckrx.odb
read_sdc constraints/func.sdc
set_thread_count $thread_count
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
run_hook place_start

# The chains are stitched by location, so the flops get places first.
global_placement -density $place_density
source flow/scan_stitch.tcl

global_placement -timing_driven -routability_driven -density $place_density -incremental

# Every switching port gets its own buffer, so that its slew and load are
# the buffer's and not those of a wire across the die.
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
run_hook place_end
check_placement

# Repair buffers join the supply nets, and no supply pin may stay open.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "place: $open_supplies supply pins unconnected"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 1 -format end

write_db $out/cckrx.odb
write_def $out/cckrx.def
write_verilog $out/cckrx.v
