# Every flop to its scan twin, with SE on scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

# The twins differ in pins, so each flop is rebuilt under its own name.
# DFFHQN and SDFH both drive QN, the complement of what they store, so the
# functional nets keep their polarity and need no inverter.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base flavour]} continue
  if {![dict exists $scan_twins $base]} continue
  set twin [$db findMaster [dict get $scan_twins $base]$flavour]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# Flops that a scan chain cannot hold would break the chains silently.
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match DH* $master_name] || [string match DLL* $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
if {[llength $left]} {
  error "scan_swap: [llength $left] flops or latches have no scan twin: [lrange $left 0 9]"
}
puts "scan_swap: $swapped flops now scan flops"
