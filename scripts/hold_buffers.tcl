# Hold buffers of the routed cckrx by the pin they protect, and those pins' hold slack with and without them

source flow/settings.tcl
set out $::env(FLOW_OUT)

proc fail {message} {
  puts "hold_buffers: ERROR $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# HOLD_REMOVE names a group whose buffers this run takes out, or "all"
set prefix [env_or HOLD_PREFIX hold]
set removal [env_or HOLD_REMOVE ""]
set database [file join $::env(FLOW_IN) cckrx.odb]
set parasitics [file join $::env(FLOW_IN) cckrx.spef]
foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# both modes at SS and FF, as the hold stage times them
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $database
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
read_spef $parasitics

set scenes {fast slow shift_fast shift_slow}
set scene_mode {fast func slow func shift_fast scan_shift shift_slow scan_shift}
set scene_corner {fast FF slow SS shift_fast FF shift_slow SS}

# the specification's hold margin, on top of the constraints' uncertainty
set hold_margin 11.0

set groups {scan pass_through sram functional output_port}
set group_text {
  scan "scan input (SI) of a scan flop"
  pass_through "data input (D) of a pass-through flop"
  sram "input pin of an SRAM macro"
  functional "other data or enable pin of a flop or clock gate"
  output_port "output port"
  mixed "pins of more than one group"
}

# sanity: the worst hold slack of every endpoint with the buffers in place
foreach scene $scenes {
  puts [format "hold_buffers: all endpoints, %-4s %-10s worst hold %7.2f ps (buffers in place, extracted)" \
    [dict get $scene_corner $scene] [dict get $scene_mode $scene] [worst_slack -min -scene $scene]]
}

# hold buffers by name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_name "^[string map {. \\.} $prefix]\[0-9\]+\$"
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp $hold_name [$inst getName]]} {
    dict set buffers [$inst getName] $inst
  }
}
if {[dict size $buffers] == 0} {
  fail "no instance of $database is named ${prefix}<N>, so there are no hold buffers to split"
}
foreach name [dict keys $buffers] {
  set cell [get_cells $name]
  if {![get_property $cell is_buffer]} {
    fail "$name ([get_property $cell ref_name]) is named like a hold buffer but is no buffer"
  }
}

# One pin's group. Pins of combinational cells count by the timing
# endpoints that they reach, which this returns as "through".
proc pin_group {pin} {
  if {[get_property $pin is_port]} {
    return output_port
  }
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    return sram
  }
  if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
    set port [get_property $pin name]
    if {$port eq "SI"} {
      return scan
    }
    if {$port eq "D" && [string match u_pt_pipe.* [get_full_name $cell]]} {
      return pass_through
    }
    return functional
  }
  return through
}

proc find_pin {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    fail "pin $name is not found once by name ([llength $pins] matches)"
  }
  return $pins
}

# Load pins of each buffer that are not hold buffers themselves, found by
# walking down its chain.
proc chain_loads {buffer} {
  global buffers loads_of
  if {[dict exists $loads_of $buffer]} {
    return [dict get $loads_of $buffer]
  }
  set loads {}
  set net [[[dict get $buffers $buffer] getFirstOutput] getNet]
  if {$net eq "NULL"} {
    fail "hold buffer $buffer drives no net"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [[$iterm getInst] getName]
    if {[dict exists $buffers $load]} {
      lappend loads {*}[chain_loads $load]
    } else {
      lappend loads "$load/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [$bterm getName]
  }
  if {[llength $loads] == 0} {
    fail "hold buffer $buffer reaches no load"
  }
  dict set loads_of $buffer [lsort -unique $loads]
  return [dict get $loads_of $buffer]
}

# Each load pin is an endpoint of its own group, or a combinational pin
# whose endpoints decide.
set loads_of {}
set endpoints_of_load {}
set endpoint_group {}
set endpoint_pin {}
set through_loads 0
foreach buffer [dict keys $buffers] {
  foreach load [chain_loads $buffer] {
    if {[dict exists $endpoints_of_load $load]} {
      continue
    }
    if {[string first / $load] < 0} {
      set pin [get_ports $load]
      set group output_port
    } else {
      set pin [find_pin $load]
      set group [pin_group $pin]
    }
    if {$group ne "through"} {
      set name [get_full_name $pin]
      dict set endpoints_of_load $load [list $name]
      dict set endpoint_group $name $group
      dict set endpoint_pin $name $pin
      continue
    }
    incr through_loads
    set reached {}
    foreach endpoint [get_fanout -from $pin -endpoints_only] {
      if {[get_property $endpoint direction] eq "output" && ![get_property $endpoint is_port]} {
        continue
      }
      set endpoint_group_name [pin_group $endpoint]
      if {$endpoint_group_name eq "through"} {
        continue
      }
      set name [get_full_name $endpoint]
      lappend reached $name
      dict set endpoint_group $name $endpoint_group_name
      dict set endpoint_pin $name $endpoint
    }
    if {[llength $reached] == 0} {
      fail "load $load of a hold buffer reaches no timing endpoint"
    }
    dict set endpoints_of_load $load $reached
  }
}

# A buffer belongs to the group of every endpoint behind it, or to "mixed".
set buffer_group {}
set buffer_groups {}
set buffer_endpoints {}
foreach buffer [dict keys $buffers] {
  set endpoints {}
  foreach load [chain_loads $buffer] {
    lappend endpoints {*}[dict get $endpoints_of_load $load]
  }
  set endpoints [lsort -unique $endpoints]
  set found {}
  foreach endpoint $endpoints {
    dict set found [dict get $endpoint_group $endpoint] 1
  }
  dict set buffer_endpoints $buffer $endpoints
  dict set buffer_groups $buffer [lsort [dict keys $found]]
  dict set buffer_group $buffer [expr {[dict size $found] == 1 ? [lindex [dict keys $found] 0] : "mixed"}]
}

# endpoints of each group that some hold buffer protects
set group_endpoints {}
foreach buffer [dict keys $buffers] {
  foreach endpoint [dict get $buffer_endpoints $buffer] {
    dict set group_endpoints [dict get $endpoint_group $endpoint] $endpoint 1
  }
}

proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Worst hold slack of each of the pins in one scene; pins without a timed
# path are left out.
proc hold_slacks {names scene} {
  global endpoint_pin
  set pins {}
  foreach name $names {
    lappend pins [dict get $endpoint_pin $name]
  }
  set slacks {}
  set count [expr {2 * [llength $pins] + 10}]
  foreach path [find_timing_paths -path_delay min -to $pins -scenes $scene \
      -endpoint_path_count 1 -group_path_count $count -unique_paths_to_endpoint] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc slack_line {label group names scene slacks} {
  global hold_margin scene_mode scene_corner
  set worst ""
  set timed 0
  set below_margin 0
  set below_zero 0
  foreach name $names {
    if {![dict exists $slacks $name]} {
      continue
    }
    incr timed
    set slack [dict get $slacks $name]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < $hold_margin} {
      incr below_margin
    }
    if {$slack < 0} {
      incr below_zero
    }
  }
  set worst_text "     --"
  if {$worst ne ""} {
    set worst_text [format %7.2f $worst]
  }
  puts [format "hold_buffers: %-8s %-12s %-4s %-10s endpoints %6d, timed %6d, worst %s ps, below %.0f ps %6d, below 0 ps %6d" \
    $label $group [dict get $scene_corner $scene] [dict get $scene_mode $scene] [llength $names] $timed \
    $worst_text $hold_margin $below_margin $below_zero]
}

proc write_slacks {file group names all_slacks} {
  global scenes
  set channel [open $file a]
  foreach name $names {
    set row [list $name $group]
    foreach scene $scenes {
      set slacks [dict get $all_slacks $scene]
      lappend row [expr {[dict exists $slacks $name] ? [format %.2f [dict get $slacks $name]] : ""}]
    }
    puts $channel [join $row \t]
  }
  close $channel
}

set report_groups [concat $groups mixed]
if {$removal eq ""} {
  # groups: buffers, area and the pins behind them
  set total_area 0.0
  foreach group $report_groups {
    set count 0
    set area 0.0
    foreach buffer [dict keys $buffers] {
      if {[dict get $buffer_group $buffer] eq $group} {
        incr count
        set area [expr {$area + [cell_area [dict get $buffers $buffer]]}]
      }
    }
    set total_area [expr {$total_area + $area}]
    set endpoints [expr {[dict exists $group_endpoints $group] ? [dict size [dict get $group_endpoints $group]] : 0}]
    puts [format "hold_buffers: group %-12s buffers %6d, area %8.2f um2, endpoints %6d (%s)" \
      $group $count $area $endpoints [dict get $group_text $group]]
  }
  puts [format "hold_buffers: group %-12s buffers %6d, area %8.2f um2" total [dict size $buffers] $total_area]

  # pins of each group by cell pin name
  set pin_names {}
  dict for {endpoint group} $endpoint_group {
    set pin_name port
    if {$group ne "output_port"} {
      set pin_name [regsub {\[\d+\]$} [get_property [dict get $endpoint_pin $endpoint] name] ""]
    }
    dict incr pin_names "$group $pin_name"
  }
  foreach key [lsort [dict keys $pin_names]] {
    puts "hold_buffers: pins $key [dict get $pin_names $key]"
  }

  set combinations {}
  dict for {buffer group} $buffer_group {
    if {$group eq "mixed"} {
      dict incr combinations [join [dict get $buffer_groups $buffer] +]
    }
  }
  dict for {combination count} $combinations {
    puts "hold_buffers: mixed $combination $count"
  }

  # Chains by group. A head is a buffer that no hold buffer drives, and
  # its chain is all that it reaches through hold buffers.
  set heads {}
  set single {}
  set from_ports {}
  foreach buffer [dict keys $buffers] {
    set driven 0
    set port_driven 0
    foreach iterm [[dict get $buffers $buffer] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [dict exists $buffers [[$driver getInst] getName]]} {
        set driven 1
      }
      if {[llength [$net getBTerms]] > 0} {
        set port_driven 1
      }
    }
    if {$driven} {
      continue
    }
    set group [dict get $buffer_group $buffer]
    dict incr heads $group
    if {[llength [chain_loads $buffer]] == 1} {
      dict incr single $group
    }
    if {$port_driven} {
      dict incr from_ports $group
    }
  }
  foreach group $report_groups {
    if {![dict exists $heads $group]} {
      continue
    }
    set chains [dict get $heads $group]
    set ones [expr {[dict exists $single $group] ? [dict get $single $group] : 0}]
    set ported [expr {[dict exists $from_ports $group] ? [dict get $from_ports $group] : 0}]
    puts [format "hold_buffers: chains %-12s %6d, ending at one load pin %6d, at several %4d, driven from an input port %4d" \
      $group $chains $ones [expr {$chains - $ones}] $ported]
  }
  puts "hold_buffers: load pins on combinational cells $through_loads, counted by the endpoints that they reach"

  set all_slacks {}
  foreach scene $scenes {
    foreach group $groups {
      if {![dict exists $group_endpoints $group]} {
        continue
      }
      set names [dict keys [dict get $group_endpoints $group]]
      dict set all_slacks $scene $group [hold_slacks $names $scene]
      slack_line with $group $names $scene [dict get $all_slacks $scene $group]
    }
  }

  set table [file join $out endpoints_with.tsv]
  set channel [open $table w]
  puts $channel [join [concat endpoint group $scenes] \t]
  close $channel
  foreach group $groups {
    if {![dict exists $group_endpoints $group]} {
      continue
    }
    set per_scene {}
    foreach scene $scenes {
      dict set per_scene $scene [dict get $all_slacks $scene $group]
    }
    write_slacks $table $group [dict keys [dict get $group_endpoints $group]] $per_scene
  }
  set channel [open [file join $out groups.txt] w]
  foreach group $groups {
    if {[dict exists $group_endpoints $group]} {
      puts $channel $group
    }
  }
  close $channel
  exit 0
}

# Removal run. A group's buffers go, with every mixed buffer in front of
# one of its endpoints, so that those endpoints keep no hold buffer.
if {$removal eq "all"} {
  set targets [dict keys $buffers]
  set checked_groups $groups
} elseif {[lsearch $groups $removal] >= 0 && [dict exists $group_endpoints $removal]} {
  set targets {}
  foreach buffer [dict keys $buffers] {
    foreach endpoint [dict get $buffer_endpoints $buffer] {
      if {[dict get $endpoint_group $endpoint] eq $removal} {
        lappend targets $buffer
        break
      }
    }
  }
  set checked_groups [list $removal]
} else {
  fail "HOLD_REMOVE=$removal names no group with hold buffers"
}

# The list must never be empty, since remove_buffers without one strips
# every buffer of the design, those of the clock trees too.
if {[llength $targets] == 0} {
  fail "no buffers to remove for $removal"
}
set mixed 0
set area 0.0
foreach buffer $targets {
  if {[dict get $buffer_group $buffer] eq "mixed"} {
    incr mixed
  }
  set area [expr {$area + [cell_area [dict get $buffers $buffer]]}]
}
puts [format "hold_buffers: removing %d buffers of %s (%d mixed), %.2f um2" [llength $targets] $removal $mixed $area]

# nets on both sides of each buffer, one of which survives the removal
set joined {}
foreach buffer $targets {
  foreach iterm [[dict get $buffers $buffer] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      dict set joined [$net getName] [string map {\\ ""} [$net getName]]
    }
  }
}

set instances [llength [$block getInsts]]
remove_buffers [get_cells $targets]
set left 0
foreach buffer $targets {
  if {[$block findInst $buffer] ne "NULL"} {
    incr left
  }
}
if {$left} {
  fail "$left of [llength $targets] buffers are still in the design after remove_buffers"
}
set gone [expr {$instances - [llength [$block getInsts]]}]
if {$gone != [llength $targets]} {
  fail "remove_buffers took out $gone instances for [llength $targets] hold buffers"
}
set survivors {}
set plain_names {}
dict for {name plain} $joined {
  dict set plain_names $plain 1
  if {[$block findNet $name] ne "NULL"} {
    dict set survivors $name 1
  }
}
puts "hold_buffers: [dict size $survivors] joined nets from [dict size $joined] nets around the removed buffers"

# The joined nets have no extracted wires that fit them, so they get
# placement estimates. Every other net is read back from the extraction,
# which leaves out the joined and the deleted nets. Names are compared
# without their escapes, which differ between the database and the file.
estimate_parasitics -placement
set kept_parasitics [file join $out kept.spef]
set source [open $parasitics r]
set target [open $kept_parasitics w]
set index_name {}
set skipping 0
set skipped {}
while {[gets $source line] >= 0} {
  if {$skipping} {
    if {[regexp {^\*END} $line]} {
      set skipping 0
    }
    continue
  }
  if {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
    dict set index_name "*$index" [string map {\\ ""} $name]
  } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> reference]} {
    set name [expr {[dict exists $index_name $reference] ? [dict get $index_name $reference] : [string map {\\ ""} $reference]}]
    if {[dict exists $plain_names $name]} {
      set skipping 1
      dict set skipped $name 1
      continue
    }
  }
  puts $target $line
}
close $source
close $target
if {[dict size $skipped] != [dict size $plain_names]} {
  set missing {}
  foreach name [dict keys $plain_names] {
    if {![dict exists $skipped $name]} {
      lappend missing $name
    }
  }
  fail "the extraction lacks [llength $missing] of the nets around the removed buffers: [lrange $missing 0 4]"
}
read_spef $kept_parasitics
file delete $kept_parasitics

set table [file join $out endpoints_without.tsv]
set channel [open $table w]
puts $channel [join [concat endpoint group $scenes] \t]
close $channel
foreach group $checked_groups {
  if {![dict exists $group_endpoints $group]} {
    continue
  }
  set names [dict keys [dict get $group_endpoints $group]]
  set per_scene {}
  foreach scene $scenes {
    dict set per_scene $scene [hold_slacks $names $scene]
    slack_line without $group $names $scene [dict get $per_scene $scene]
  }
  write_slacks $table $group $names $per_scene
}
if {$removal eq "all"} {
  foreach scene $scenes {
    puts [format "hold_buffers: all endpoints, %-4s %-10s worst hold %7.2f ps (no hold buffers, joined nets estimated)" \
      [dict get $scene_corner $scene] [dict get $scene_mode $scene] [worst_slack -min -scene $scene]]
  }
}
