# Routing of cckrx: global route, repair on its wires, detailed route, fill

source flow/settings.tcl
set out $::env(FLOW_OUT)

# SS for setup and hold, FF for hold, in both modes
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_IN)/cckrx.odb
set ::clock_tree_built 1
set_mode func
read_sdc constraints/func.sdc
read_sdc -mode scan_shift constraints/scan_shift.sdc
define_scene shift_slow -mode scan_shift -liberty [concat $slow_libs $macro_libs]
define_scene shift_fast -mode scan_shift -liberty [concat $fast_libs $macro_libs]
set_mode func
set_thread_count $thread_count

source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
run_hook route_start

proc report_scenes {stage} {
  foreach scene {slow fast shift_slow shift_fast} {
    puts [format "%s: %-10s setup %8.1f ps, hold %8.1f ps" $stage $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  report_tns
}

# Global route with a tenth of every layer held back for the detailed
# router. With a quarter or more held back on M2, about 2,000 gcells beside
# the pass-through fences read as full, though tracks were free there and
# the detailed router closed them in a few passes.
set_global_routing_layer_adjustment $signal_layers 0.1
global_route -congestion_iterations 100 -congestion_report_file $out/congestion.rpt

# Repair on the global routes, which now give the wire lengths. Hold is
# repaired past the block's 11 ps margin here, while every net is still to be
# routed: hold buffers that the ECO adds after detailed routing make the
# router reroute clock leaves beside them, and in run r09 that moved
# pass-through flops' clocks by up to 10 ps.
estimate_parasitics -global_routing
report_scenes global_route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 22
detailed_placement
global_route -end_incremental
check_placement
global_connect

estimate_parasitics -global_routing
report_scenes repaired
write_db $out/global.odb
write_def $out/global.def

# Detailed routing goes ahead only near timing closure, since it costs most
# of the run and mends little of what the global routes show.
set setup_floor -20.0
set worst [worst_slack -max -scene slow]
if {$worst < $setup_floor} {
  error [format "route: setup at SS is %.1f ps on the global routes, below %.1f ps, so detailed routing does not start" \
    $worst $setup_floor]
}

set route_threads 8
set_thread_count $route_threads
set bottom_signal_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer -verbose 1

# ASAP7's technology LEF states no antenna rules, so this normally finds
# nothing. Where it does, bridges mend the nets and the router runs again.
if {[check_antennas -report_file $out/antenna.rpt] > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer -verbose 1
}
run_hook route_end

# Every row is filled with filler cells of its own flavour.
filler_placement {FILLER*_ASAP7_75t_*}
global_connect
check_placement

write_db $out/cckrx.odb
write_def $out/cckrx.def
write_verilog $out/cckrx.v

# Timing on extracted wires, written after the database because extraction
# drops the router's patches.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $out/cckrx.spef
read_spef $out/cckrx.spef
report_scenes extracted
report_checks -path_delay max -group_path_count 1 -format end
report_design_area
