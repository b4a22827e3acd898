# Timing views of cckrx read one by one, each in a session of its own library

set out [open $::env(VIEWS_REPORT) w]
set lib $::env(VIEWS_LIB)

if {[catch {read_liberty $lib} message]} {
  puts $out "error [string map {\n " "} $message]"
  close $out
  exit 1
}

set cells [get_lib_cells */cckrx]
if {[llength $cells] != 1} {
  puts $out "error [llength $cells] cells named cckrx"
  close $out
  exit 1
}
set library [get_name [get_libs *]]
puts $out "library $library"
foreach pin [get_lib_pins -of_objects $cells] {
  puts $out "pin [get_name $pin]"
}
puts $out "end"
close $out
