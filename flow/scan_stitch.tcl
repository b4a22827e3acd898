# Scan chains by location, each within one clock domain

set block [ord::get_db_block]

proc plain {name} {
  string map {\\ ""} $name
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {master_name} {
  regexp {^(BUF|INV|CKINV|HB)} $master_name
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# The cell output that drives a net, or "" for a port or an undriven net.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port that a net comes from through buffers, inverters and clock
# gates, or "" where a flop or other logic drives it.
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return ""
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_repeater $master_name]} {
      set net [[first_input $inst] getNet]
    } elseif {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The flop that drives a net through buffers and inverters, or "".
proc source_flop {net} {
  while {$net ne "NULL"} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      return ""
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      return $inst
    }
    if {![is_repeater [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[first_input $inst] getNet]
  }
  return ""
}

# The only flop whose D a net reaches through buffers and inverters, or ""
# where it reaches anything else too.
proc only_reader {net} {
  set readers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} {
      return ""
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend readers $inst
      } elseif {[is_repeater [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      } else {
        return ""
      }
    }
  }
  expr {[llength $readers] == 1 ? [lindex $readers 0] : ""}
}

# flops by clock domain
set clock_ports [dict keys $scan_chains]
set domain {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set port [source_port [[$inst findITerm CLK] getNet]]
  if {$port ni $clock_ports} {
    error "scan_stitch: [plain [$inst getName]] has no clock from a port ($port)"
  }
  dict set domain $inst $port
}

# A synchronizer's first stage takes its D from an asynchronous port or
# from another domain. Its stages are stitched as one piece in their own
# order, so that no stage feeds anything but the next one.
set follower {}
set led {}
dict for {inst port} $domain {
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL"} continue
  set from [source_flop $d_net]
  set first [expr {$from eq "" ? [source_port $d_net] in $asynchronous_inputs : [dict get $domain $from] ne $port}]
  if {!$first} continue
  set stage $inst
  while {1} {
    set next [only_reader [[$stage findITerm QN] getNet]]
    if {$next eq "" || [dict get $domain $next] ne $port || [dict exists $led $next]} break
    dict set follower $stage $next
    dict set led $next 1
    set stage $next
  }
}

proc offset_group {inst} {
  foreach {pattern group} $::scan_offset_groups {
    if {[string match $pattern [plain [$inst getName]]]} {
      return $group
    }
  }
  return 0
}

# Pieces of each domain, with their offset group and place.
set pieces {}
dict for {inst port} $domain {
  if {[dict exists $led $inst]} continue
  set piece [list $inst]
  while {[dict exists $follower [lindex $piece end]]} {
    lappend piece [dict get $follower [lindex $piece end]]
  }
  lassign [[lindex $piece end] getLocation] x y
  dict lappend pieces $port [list [offset_group $inst] $x $y $piece]
}

# Splits pieces into k sets of near equal size by cuts across the longer
# side of their bounding box, so that each chain covers a compact area.
proc partition {pieces k} {
  if {$k == 1} {
    return [list $pieces]
  }
  set xs [lmap piece $pieces {lindex $piece 1}]
  set ys [lmap piece $pieces {lindex $piece 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $pieces]
  set left [expr {$k / 2}]
  set cut [expr {[llength $sorted] * $left / $k}]
  concat [partition [lrange $sorted 0 [expr {$cut - 1}]] $left] \
    [partition [lrange $sorted $cut end] [expr {$k - $left}]]
}

# Within a chain, pieces go by offset group, then in serpentine order over
# bands of rows.
proc chain_order {pieces band} {
  set keyed {}
  foreach piece $pieces {
    lassign $piece group x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $group $row [expr {$row % 2 ? -$x : $x}] [lindex $piece 3]]
  }
  set flops {}
  foreach piece [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend flops {*}[lindex $piece 3]
  }
  return $flops
}

# stitch
set band [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set report [open $::env(FLOW_OUT)/scan_chains.txt w]
dict for {port range} $scan_chains {
  lassign $range first_chain last_chain
  set count [expr {$last_chain - $first_chain + 1}]
  set sets [partition [dict get $pieces $port] $count]
  set stitched 0

  for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
    set members [chain_order [lindex $sets [expr {$chain - $first_chain}]] $band]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $in_net
    }
    set previous $in_net
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # scan_out is tied low until now; its tie cell goes with the old net.
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set tie [driver $old]
      set loads [expr {[llength [$old getITerms]] - ($tie ne "" ? 1 : 0)}]
      if {$loads == 0} {
        if {$tie ne ""} {
          odb::dbInst_destroy [$tie getInst]
        }
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $previous
    incr stitched [llength $members]
    puts $report "chain $chain $port [llength $members]"
    foreach flop $members {
      puts $report "  [plain [$flop getName]]"
    }
  }
  puts "scan_stitch: $port $stitched flops in $count chains"
}
close $report
