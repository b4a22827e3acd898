# Hold ECO of the routed cckrx: repair on extracted wires with the block's hold margin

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
run_hook eco_start

proc report_scenes {stage} {
  foreach scene {slow fast shift_slow shift_fast} {
    puts [format "%s: %-10s setup %8.1f ps, hold %8.1f ps" $stage $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

# The routed stage's parasitics. One read serves every scene: read with
# -corner, they reach only the scenes of the func mode.
read_spef $::env(FLOW_IN)/cckrx.spef
report_scenes routed

# Cells and their places before the repair, so that new, resized and moved
# cells can be told apart afterwards.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Sign-off must find 11 ps of hold at SS and FF (specification, section
# Hold margin). The routed stage's own extraction read the fast corner's
# hold about 3 ps above sign-off's, so the repair aims 6 ps further.
set hold_margin 17

# Fillers make way for the new buffers, and cells already placed stay where
# they are, so that only the nets of new and resized cells are routed again.
remove_fillers
global_route -start_incremental

# Both modes hold scan_en and scan_mode by case analysis, so their trees
# carry no slew in either mode and no repair sees them. Sign-off checks
# their slew all the same, and in run r10 an inverter of the scan_en tree
# drove 26 fF at 405 ps. Their design rules are repaired with the case
# analysis lifted.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

repair_timing -hold -hold_margin $hold_margin -skip_cell_moves

foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set touched {}
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $new_cells cells added, [dict size $touched] nets to route again"

global_route -end_incremental
check_placement
global_connect

set route_threads 8
set_thread_count $route_threads
set bottom_signal_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer -verbose 1
run_hook eco_end

filler_placement {FILLER*_ASAP7_75t_*}
global_connect
check_placement

write_db $out/cckrx.odb
write_def $out/cckrx.def
write_verilog $out/cckrx.v

# timing on the new extraction
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $out/cckrx.spef
read_spef $out/cckrx.spef
report_scenes extracted
report_tns
report_design_area
