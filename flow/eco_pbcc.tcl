# Release 1.1 ECO on the routed release 1.0 database, after its hold stage:
# a PBCC header at 5.5 or 11 Mb/s fails the header check. It runs at commit
# 6665b48 (make v1.1-eco) and is no part of the build since.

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

proc report_scenes {stage} {
  foreach scene {slow fast shift_slow shift_fast} {
    puts [format "%s: %-10s setup %8.1f ps, hold %8.1f ps" $stage $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

read_spef $::env(FLOW_IN)/cckrx.spef
report_scenes start

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The gate change. The RTL adds "and not (SERVICE bit 3 and SIGNAL selects
# 5.5 or 11 Mb/s)" to the header check's field check, which is registered in
# c_fields_ok. That register already takes signal_ok, and of the four SIGNAL
# values that pass it only 0x37 and 0x6E have bit 5 set, so the term reduces
# to SERVICE bit 3 and SIGNAL bit 5, both held in b_word. The scan flops give
# only QN, so the new D is (not b_word[11] or not b_word[5]) and the old D,
# one OA21 in front of the register.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

set prefix u_back_end.u_header_check
set fields_ok [find_inst "$prefix.c_fields_ok\$_DFF_P_"]
set service_3 [find_inst "$prefix.b_word\[11\]\$_DFF_P_"]
set signal_5 [find_inst "$prefix.b_word\[5\]\$_DFF_P_"]

set old_d [pin_net $fields_ok D]
set service_3_n [pin_net $service_3 QN]
set signal_5_n [pin_net $signal_5 QN]

# The router follows every change from here on.
global_route -start_incremental

set gate_master [[ord::get_db] findMaster OA21x2_ASAP7_75t_R]
set gate [odb::dbInst_create $block $gate_master eco_pbcc_fields_ok]
set new_d [odb::dbNet_create $block eco_pbcc_fields_ok_d]

[$fields_ok findITerm D] disconnect
[$fields_ok findITerm D] connect $new_d
[$gate findITerm A1] connect $service_3_n
[$gate findITerm A2] connect $signal_5_n
[$gate findITerm B] connect $old_d
[$gate findITerm Y] connect $new_d
global_connect

set flop_location [$fields_ok getLocation]
$gate setLocation {*}$flop_location
$gate setPlacementStatus PLACED
puts "eco: [$gate getName] ([$gate_master getName]) drives [$fields_ok getName]/D from [$old_d getName], [$service_3_n getName] and [$signal_5_n getName]"

# Fillers make way only where a new cell goes: the nearest run of fillers in
# one row that is wide enough. The rest of the layout keeps its places.
proc filler_runs {} {
  set runs {}
  set row_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend row_cells $y [list $x [[$inst getMaster] getWidth] $inst]
  }
  dict for {y cells} $row_cells {
    set cells [lsort -integer -index 0 $cells]
    set run {}
    set run_x 0
    set run_end 0
    foreach cell $cells {
      lassign $cell x width inst
      if {[llength $run] > 0 && $x == $run_end} {
        lappend run $inst
        set run_end [expr {$x + $width}]
      } else {
        if {[llength $run] > 0} {
          lappend runs [list $run_x $y [expr {$run_end - $run_x}] $run]
        }
        set run [list $inst]
        set run_x $x
        set run_end [expr {$x + $width}]
      }
    }
    if {[llength $run] > 0} {
      lappend runs [list $run_x $y [expr {$run_end - $run_x}] $run]
    }
  }
  return $runs
}

set removed_fillers {}
proc place_in_fillers {inst} {
  global removed_fillers
  lassign [$inst getLocation] want_x want_y
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance {}
  foreach run [filler_runs] {
    lassign $run x y run_width cells
    if {$run_width < $width} {
      continue
    }
    set distance [expr {abs($x - $want_x) + abs($y - $want_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $run
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "eco: no run of fillers fits [$inst getName]"
  }
  lassign $best x y run_width cells
  set orient [[lindex $cells 0] getOrient]
  set taken 0
  foreach cell $cells {
    if {$taken >= $width} {
      break
    }
    incr taken [[$cell getMaster] getWidth]
    lappend removed_fillers [$cell getName]
    odb::dbInst_destroy $cell
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  puts [format "eco: %s at (%.3f, %.3f) um, %.1f um from where it was wanted" [$inst getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$best_distance / 1000.0}]]
}

place_in_fillers $gate
report_scenes edited

# Design rules, and hold to the hold stage's margin. The repair pads ends
# that meet the margin narrowly, which on this database added 1,453
# buffers and resized 2,080 cells all over the block in a trial of this
# script, so it repairs only ends that miss the margin.
set hold_margin 17
set fields_ok_d [get_pins "[$fields_ok getName]/D"]
puts [format "eco: hold slack at the new gate's register before repair %.1f ps" [get_property $fields_ok_d slack_min]]
repair_design
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
puts [format "eco: hold slack at the new gate's register after repair %.1f ps" [get_property $fields_ok_d slack_min]]

# New cells from the repairs go into fillers too, and every cell of the
# release 1.0 layout keeps its place.
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
    place_in_fillers $inst
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set touched {}
set new_cells {}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    lappend changed_cells $name
  } else {
    lappend new_cells $name
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      dict set touched [$net getName] $net
    }
  }
}
dict set touched [$old_d getName] $old_d
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: new cells: [lsort $new_cells]"
puts "eco: changed cells: [lsort $changed_cells]"
puts "eco: fillers removed: [lsort $removed_fillers]"
puts "eco: nets to route again: [lsort [dict keys $touched]]"
puts "eco: [llength $new_cells] cells added, [llength $changed_cells] changed, [llength $removed_fillers] fillers removed, [dict size $touched] nets to route again"

global_route -end_incremental

set route_threads 8
set_thread_count $route_threads
set bottom_signal_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer -verbose 1

# the gaps that the new cells left in their filler runs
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
puts [format "eco: hold slack at the new gate's register, extracted %.1f ps, setup %.1f ps" \
  [get_property $fields_ok_d slack_min] [get_property $fields_ok_d slack_max]]
report_tns
report_design_area
