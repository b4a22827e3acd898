# Floorplan of cckrx: outline, macros, keep-outs, taps, power grid and pins

source flow/settings.tcl
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design cckrx
read_sdc constraints/func.sdc
set_thread_count $thread_count
run_hook floorplan_start

# The outline counts the scan netlist, so the flops are swapped first.
source flow/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

# Instance names as written, without the escapes of the database.
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# cell area by band
set macros {}
set band_area {north 0.0 corridor 0.0 south 0.0}
set macro_area {north 0.0 south 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set unit [lindex [split [plain_name $inst] .] 0]
  regsub {\[[0-9]+\]$} $unit {} unit
  if {[$master isBlock]} {
    lappend macros $inst
    set band [expr {$unit in $north_units ? "north" : "south"}]
    dict set macro_area $band [expr {[dict get $macro_area $band] + [master_area $master]}]
    continue
  }
  if {$unit in $north_units} {
    set band north
  } elseif {$unit in $corridor_units} {
    set band corridor
  } else {
    set band south
  }
  dict set band_area $band [expr {[dict get $band_area $band] + [master_area $master]}]
}
set cell_area [tcl::mathop::+ {*}[dict values $band_area]]
set all_macro_area [tcl::mathop::+ {*}[dict values $macro_area]]

# outline: 52% of the core, 1.3:1 with the long side east-west, computed
# from the scan netlist until the outline is fixed
if {[info exists fixed_core_rows]} {
  set rows $fixed_core_rows
  set sites $fixed_core_sites
} else {
  set core_area [expr {($cell_area + $all_macro_area) / $utilization}]
  set core_height [expr {sqrt($core_area / $aspect_ratio)}]
  set rows [expr {2 * int(ceil($core_height / $row_height / 2))}]
  set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows), utilization %.2f%%" \
  $cell_area $all_macro_area $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $all_macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# Bands. The corridor has a fixed height for the pass-through wires; the
# bands north and south of it share the rest in proportion to the logic and
# memories that they hold, so that both fill alike.
set north_need [expr {[dict get $band_area north] + [dict get $macro_area north]}]
set south_need [expr {[dict get $band_area south] + [dict get $macro_area south]}]
set band_height [expr {$core_height - $corridor_height}]
set south_height [expr {$band_height * $south_need / ($north_need + $south_need)}]
set corridor_low [expr {$die_margin + $south_height}]
set corridor_high [expr {$corridor_low + $corridor_height}]
puts [format "floorplan: north %.0f um2 in %.1f um, corridor %.0f um2 from %.1f to %.1f um, south %.0f um2 in %.1f um" \
  $north_need [expr {$band_height - $south_height}] [dict get $band_area corridor] \
  $corridor_low $corridor_high $south_need $south_height]

# macros by role
set pattern_rams {}
set chip_rams {}
set tap_ram ""
foreach inst $macros {
  set name [plain_name $inst]
  if {[string match u_tap_ram.* $name]} {
    set tap_ram $inst
  } elseif {[regexp {^g_pat_ram\[([0-9]+)\]} $name -> bank]} {
    dict set pattern_rams $bank $inst
  } elseif {[regexp {^g_chip_ram\[([0-9]+)\]} $name -> bank]} {
    dict set chip_rams $bank $inst
  } else {
    error "floorplan: macro $name has no place in the plan"
  }
}
if {$tap_ram eq "" || [dict size $pattern_rams] != 5 || [dict size $chip_rams] != 4} {
  error "floorplan: expected one tap store, five pattern banks and four chip buffers"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [um [$master getWidth]] [um [$master getHeight]]
}

# The least gap between two macros that still holds rows with taps.
set least_gap [expr {$min_row_segment + 2 * $macro_keepout}]

# Pattern row: along the corridor's south side from the west edge. Banks 0
# and 1, and 2 and 3, face each other across a channel and stand back to
# back with their neighbours; bank 4 faces the open row end in the east.
# The pins sit on the west edge at R0 and on the east edge at MY.
set pattern_orients {MY R0 MY R0 MY}
lassign [macro_size [dict get $pattern_rams 0]] pattern_width pattern_height
if {$south_height < $pattern_height} {
  error "floorplan: the south band is lower than a pattern bank"
}
set pattern_y [expr {$corridor_low - $pattern_height}]
set x $die_margin
for {set bank 0} {$bank < 5} {incr bank} {
  set orient [lindex $pattern_orients $bank]
  place_macro -macro_name [[dict get $pattern_rams $bank] getName] \
    -location [list $x $pattern_y] -orientation $orient
  set x [expr {$x + $pattern_width}]
  if {$orient eq "MY" && [lindex $pattern_orients [expr {$bank + 1}]] eq "R0"} {
    set x [expr {$x + $least_gap}]
  }
}
set row_end [expr {$die_margin + $core_width - $x}]
if {$row_end < $least_gap} {
  error [format "floorplan: %.1f um east of the pattern row, under %.1f um" $row_end $least_gap]
}

# Chip buffers: along the corridor's north side at the east edge, as two
# facing pairs back to back, so that every pin edge opens on a channel.
set chip_orients {MY R0 MY R0}
lassign [macro_size [dict get $chip_rams 0]] chip_width chip_height
set chip_x [expr {$die_margin + $core_width - 4 * $chip_width - 2 * $least_gap}]
set x $chip_x
for {set bank 0} {$bank < 4} {incr bank} {
  place_macro -macro_name [[dict get $chip_rams $bank] getName] \
    -location [list $x $corridor_high] -orientation [lindex $chip_orients $bank]
  set x [expr {$x + $chip_width + ($bank % 2 == 0 ? $least_gap : 0)}]
}

# Tap store: mid-height in the north band, its back against chip buffer 0
# and its pins facing west, where the lanes sit around it.
lassign [macro_size $tap_ram] tap_width tap_height
set north_height [expr {$band_height - $south_height}]
if {$north_height < $tap_height} {
  error "floorplan: the north band is lower than the tap store"
}
set tap_x [expr {$chip_x - $tap_width}]
set tap_y [expr {$corridor_high + ($north_height - $tap_height) / 2}]
place_macro -macro_name [$tap_ram getName] -location [list $tap_x $tap_y] -orientation R0

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Pin-edge halos: room for the hold buffers of every input pin at the given
# fill, beyond the row keep-out and the end caps. They are soft, so the
# placer keeps logic out while repair may put buffers in.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set west [expr {[$inst getOrient] eq "R0"}]
  list $west [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
set buffer_area [master_area [$db findMaster $hold_buffer_cell]]
set halo_start [expr {$macro_keepout + 2 * [um [[$db findMaster $tap_cell] getWidth]]}]
foreach inst $macros {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  lassign [pin_edge $inst] west x0 y0 x1 y1
  set depth [expr {$hold_buffers_per_input * $inputs * $buffer_area / (($y1 - $y0) * $hold_halo_fill)}]
  if {$west} {
    set region [list [expr {$x0 - $halo_start - $depth}] $y0 [expr {$x0 - $halo_start}] $y1]
  } else {
    set region [list [expr {$x1 + $halo_start}] $y0 [expr {$x1 + $halo_start + $depth}] $y1]
  }
  create_blockage -soft -region $region
}

# Channels between macros take only buffers from repair, so the placer keeps
# logic out of them and global routes don't crowd their mouths.
proc channel {left right} {
  set a [$left getBBox]
  set b [$right getBBox]
  set y0 [expr {max([$a yMin], [$b yMin])}]
  set y1 [expr {min([$a yMax], [$b yMax])}]
  if {[$b xMin] - [$a xMax] <= 0 || $y1 <= $y0} return
  create_blockage -soft -region [list [um [$a xMax]] [um $y0] [um [$b xMin]] [um $y1]]
}
for {set bank 0} {$bank < 4} {incr bank} {
  channel [dict get $pattern_rams $bank] [dict get $pattern_rams [expr {$bank + 1}]]
}
channel [dict get $chip_rams 0] [dict get $chip_rams 1]
channel [dict get $chip_rams 2] [dict get $chip_rams 3]

# Pass-through stages: the first beside the west pins, the second beside the
# east pins, each in a fence across the corridor sized for its flops.
foreach stage {stage1 stage2} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match u_pt_pipe.${stage}_q* [plain_name $inst]]} {
      lappend members $inst
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  set width [expr {$area / ($corridor_height * $pt_stage_fill)}]
  set x0 [expr {$stage eq "stage1" ? $die_margin : $die_margin + $core_width - $width}]
  set region [odb::dbRegion_create $block pt_$stage]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($corridor_low * $dbu)}] \
    [expr {round(($x0 + $width) * $dbu)}] [expr {round($corridor_high * $dbu)}]
  set group [odb::dbGroup_create $region pt_$stage]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: %d %s flops in %.1f um at x %.1f" [llength $members] $stage $width $x0]
}

# taps, with rows cut around every macro
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

source flow/pdn.tcl

# Pins by edge: the pass-through ports across the corridor, the samples
# over the west part of the north edge, the rest along the south edge.
set corridor_span "[format %.2f $corridor_low]-[format %.2f $corridor_high]"
lassign $sample_pin_span low high
set north_span "[format %.2f [expr {$die_width * $low}]]-[format %.2f [expr {$die_width * $high}]]"
lassign $south_pin_span low high
set south_span "[format %.2f [expr {$die_width * $low}]]-[format %.2f [expr {$die_width * $high}]]"
set spans [dict create left $corridor_span right $corridor_span top $north_span bottom $south_span]
dict for {edge patterns} $pin_edges {
  set_io_pin_constraint -pin_names [get_ports $patterns] -region $edge:[dict get $spans $edge]
}
set_io_pin_constraint -group -order -pin_names [get_ports {pt_in[*]}]
set_io_pin_constraint -group -order -pin_names [get_ports {pt_out[*]}]

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 1 -min_distance_in_tracks
run_hook floorplan_end

write_db $out/cckrx.odb
write_def $out/cckrx.def
