# Abstract LEF of cckrx read with the kit's technology LEF, as the chip's router reads it

source flow/settings.tcl
set lef $::env(VIEWS_LEF)
set out [open $::env(VIEWS_REPORT) w]

read_lef $tech_lef
read_lef $lef

set db [ord::get_db]
set master [$db findMaster cckrx]
if {$master eq "NULL" || $master eq ""} {
  puts $out "lef: no macro cckrx"
  close $out
  exit 1
}

# size and pins in um
set dbu [[$db getTech] getDbUnitsPerMicron]
puts $out [format "size %.3f %.3f" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
puts $out "class [$master getType]"
foreach mterm [$master getMTerms] {
  set shapes 0
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] ni $layers} {
        lappend layers [$layer getName]
      }
    }
  }
  puts $out "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $shapes [join $layers ,]"
}
puts $out "obstructions [llength [$master getObstructions]]"
puts $out "end"
close $out
