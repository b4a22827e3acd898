# Clock trees of cckrx, the skew schedule, and timing repair at SS and FF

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
set_mode func
read_sdc constraints/func.sdc
read_sdc -mode scan_shift constraints/scan_shift.sdc
define_scene shift_slow -mode scan_shift -liberty [concat $slow_libs $macro_libs]
define_scene shift_fast -mode scan_shift -liberty [concat $fast_libs $macro_libs]
set_mode func
set_thread_count $thread_count

# The platform prices clock wires at 51 ohm/um. The trees are routed on M4
# to M7, where M5's 19 ohm/um is nearer to what extraction finds.
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
run_hook cts_start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ ""} $name
}

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin [get_pins $pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# Clock pins of a clock's flops by name, without clock gates and memories.
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $cell] && ![string match fakeram* $cell]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc microns {x y} {
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# SRAM clock pins off the tree
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {[[$iterm getNet] getName] ne "core_clk"} {
    error "cts: [plain [$inst getName]] is not clocked by core_clk"
  }
  $iterm disconnect
  lappend macros $inst
}

# One tree for each clock. Chip-buffer, tap and pattern SRAMs hang on the
# register tree afterwards, so that they are clocked against the flops that
# read them and not against a tree of their own.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_args [list -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL]
run_hook cts_tree
clock_tree_synthesis {*}$cts_args
estimate_parasitics -placement

set core_pins [flop_clock_pins core_clk]

# cfg_clk is timed against core_clk, so its tree gets core_clk's mean
# latency from a chain of buffers at its root. The chain stops once the
# remaining lag is under half a buffer.
set cfg_pins [flop_clock_pins cfg_clk]
set lag [expr {[mean_arrival $core_pins] - [mean_arrival $cfg_pins]}]
set step 0.0
set links 0
while {$lag > $step / 2 && $links < 30} {
  incr links
  set cell [insert_buffer -net cfg_clk -buffer_cell BUFx4_ASAP7_75t_SL \
    -buffer_name cfg_balance_$links -net_name cfg_balance_$links]
  set_dont_touch $cell
  estimate_parasitics -placement
  set left [expr {[mean_arrival $core_pins] - [mean_arrival $cfg_pins]}]
  set step [expr {$lag - $left}]
  set lag $left
}
puts [format "cts: cfg_clk balanced to core_clk by %d buffers, %.1f ps left" $links $lag]

# Skew schedule: sink, planned offset at SS and at FF. A sink names an
# instance, or many with '*'. Offsets count from the mean arrival at the
# unscheduled core_clk flops.
set schedule {}
set file [open flow/skew_schedule.csv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] sink planned_ss
  dict set schedule $sink $planned_ss
}
close $file

# Every SRAM is a sink, and those that the schedule leaves out are hung at
# offset 0.
foreach inst $macros {
  set name [plain [$inst getName]]
  if {![dict exists $schedule $name]} {
    dict set schedule $name 0
  }
}

set patterns {}
dict for {sink planned} $schedule {
  dict set patterns $sink [string map [list \[ {\[} \] {\]}] $sink]
}
set members {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  dict for {sink pattern} $patterns {
    if {[string match $pattern $name]} {
      dict lappend members $sink $inst
    }
  }
}
foreach sink [dict keys $schedule] {
  if {![dict exists $members $sink]} {
    error "cts: the schedule names $sink, which matches no instance"
  }
}

set unscheduled_pins $core_pins
dict for {sink insts} $members {
  foreach inst $insts {
    set index [lsearch -exact $unscheduled_pins [plain [$inst getName]]/CLK]
    if {$index >= 0} {
      set unscheduled_pins [lreplace $unscheduled_pins $index $index]
    }
  }
}
set reference [mean_arrival $unscheduled_pins]
puts [format "cts: unscheduled core_clk flops arrive at %.1f ps on average" $reference]

# Nets of the core tree above its clock gates, each with the place and the
# arrival of its loads. An SRAM is tapped from one of these, never from
# behind a gate.
set taps {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend taps [list $net $x $y [arrival [plain [$inst getName]]/A]]
    lappend nets [[$inst findITerm Y] getNet]
  }
}

# Buffers before the given clock pins until they arrive within a tolerance
# of the target.
set skew_buffer BUFx4_ASAP7_75t_SL
set tolerance 8.0
set added_cells {}
proc pad {pins target location prefix} {
  global skew_buffer tolerance added_cells
  set count 0
  while {[mean_arrival $pins] < $target - $tolerance && $count < 12} {
    incr count
    set cell [insert_buffer -load_pins $pins -buffer_cell $skew_buffer -location $location \
      -buffer_name ${prefix}_pad$count -net_name ${prefix}_pad$count]
    lappend added_cells [get_full_name $cell]
    estimate_parasitics -placement
  }
}

# An SRAM is tapped from the latest net of the tree that still leaves room
# for the buffers on the way to its pin, so that it shares as much of the
# tree with its flops as it can. They stand every 50 um at most, since an
# unbuffered clock wire slows with the square of its length (0.0017 ps/um2
# on M5). Each adds about 35 ps, and the last one, which drives the SRAM's
# 25 fF clock pin, about 70 ps. Padding at the pin then brings the arrival
# within the tolerance. Where no tap leaves room, the earliest one is taken
# and the miss is reported.
set hop_length 50.0
set hop_delay 35.0
set last_hop_delay 70.0
set sink_count 0
dict for {sink insts} $members {
  set target [expr {$reference + [dict get $schedule $sink]}]
  set leaves {}
  foreach inst $insts {
    set name [plain [$inst getName]]
    if {![[$inst getMaster] isBlock]} {
      dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $name/CLK]]] $name/CLK
      continue
    }
    incr sink_count
    set iterm [$inst findITerm clk]
    set box [$iterm getBBox]
    set sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set sink_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_arrival -1e9
    set earliest ""
    set earliest_expected 1e9
    foreach tap $taps {
      lassign $tap net x y tap_arrival
      set distance [expr {double(abs($x - $sink_x) + abs($y - $sink_y)) / $dbu}]
      set hops [expr {max(1, int(ceil($distance / $hop_length)))}]
      set hop [expr {$distance / $hops}]
      set expected [expr {$tap_arrival + ($hops - 1) * $hop_delay + $last_hop_delay + $hops * 0.0017 * $hop * $hop}]
      set candidate [list $net $x $y $tap_arrival $hops $distance]
      if {$expected <= $target + $tolerance && $tap_arrival > $best_arrival} {
        set best $candidate
        set best_arrival $tap_arrival
      }
      if {$expected < $earliest_expected} {
        set earliest $candidate
        set earliest_expected $expected
      }
    }
    if {$best eq ""} {
      puts [format "cts: no tap leaves room for %s, so the earliest one is taken, due at %.1f ps against %.1f ps" \
        $name $earliest_expected $target]
      set best $earliest
    }
    lassign $best net x y tap_arrival hops distance
    puts [format "cts: %s tapped from %s at %.1f ps, %.0f um away, %d buffers on the way" \
      $name [$net getName] $tap_arrival $distance $hops]
    $iterm connect $net
    for {set hop 0} {$hop < $hops} {incr hop} {
      set location [microns [expr {$x + ($sink_x - $x) * $hop / $hops}] [expr {$y + ($sink_y - $y) * $hop / $hops}]]
      set cell [insert_buffer -load_pins $name/clk -buffer_cell BUFx8_ASAP7_75t_SL -location $location \
        -buffer_name skew_${sink_count}_hop$hop -net_name skew_${sink_count}_hop$hop]
      lappend added_cells [get_full_name $cell]
    }
    estimate_parasitics -placement
    pad [list $name/clk] $target [microns $sink_x $sink_y] skew_$sink_count
  }

  # Late flops move with the others of their leaf net, one leaf net at a
  # time.
  dict for {leaf pins} $leaves {
    incr sink_count
    lassign [[[$block findInst [lindex [split [lindex $pins 0] /] 0]] getLocation] x y
    pad $pins $target [microns $x $y] skew_$sink_count
  }
}
if {[llength $added_cells]} {
  set_dont_touch [get_cells $added_cells]
}

# the schedule as built, at SS
set reference [mean_arrival $unscheduled_pins]
puts [format "cts: unscheduled core_clk flops arrive at %.1f ps on average" $reference]
dict for {sink insts} $members {
  foreach inst $insts {
    set name [plain [$inst getName]]
    set pin [expr {[[$inst getMaster] isBlock] ? "$name/clk" : "$name/CLK"}]
    puts [format "cts: %-34s planned %6.1f ps, built %6.1f ps at SS" $name \
      [dict get $schedule $sink] [expr {[arrival $pin] - $reference}]]
  }
}

# Constraints again, now against the propagated tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_mode scan_shift
read_sdc constraints/scan_shift.sdc
set_mode func
estimate_parasitics -placement

# setup at SS, then hold at SS and FF in both modes
set setup_margin 10
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
foreach scene {slow fast shift_slow shift_fast} {
  puts [format "cts: %-10s setup %8.1f ps, hold %8.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_tns
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 1 -format end
report_design_area
run_hook cts_end

write_db $out/cckrx.odb
write_def $out/cckrx.def
write_verilog $out/cckrx.v
