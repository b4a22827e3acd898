# gatesyn script for cckrx: gatesyn tools/synth.tcl FILE_LIST OUT_DIR
lassign $argv file_list out_dir
source flow/settings.tcl

# libraries: slow corner, cells first for their units, memories last
foreach lib $slow_libs {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
set_dont_use $dont_use_cells
set_thread_count $thread_count

# Registers stay as the RTL names them, with their own polarity, so that
# the sign-off RTL check and the scan swap find every one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The sample window and the contexts are arrays of flops, far above the
# default limit for memories built from registers.
set_memory_limit 65536

# Logic is optimised across the units' borders and then grouped back into
# them, so that cell names carry their unit for the floorplan and reports.
set_keep_hierarchy -all -across

set channel [open $file_list]
set rtl_files [split [string trim [read $channel]] "\n"]
close $channel
read_rtl -top cckrx {*}$rtl_files

read_sdc -read_dir /opt/signoff constraints/func.sdc

# The RTL instantiates its clock gates. Those that are always open stay too.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_netlist -flat -paths $out_dir/cckrx.v

# area and registers by unit, from the first level of each cell name
set area_by_unit {}
set cells_by_unit {}
set flops_by_unit {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [lindex [split $name ./] 0]
  if {$unit eq $name} {
    set unit (top)
  }
  if {![dict exists $area_by_unit $unit]} {
    dict set area_by_unit $unit 0.0
    dict set flops_by_unit $unit 0
  }
  dict set area_by_unit $unit [expr {[dict get $area_by_unit $unit] + [get_property $cell area]}]
  dict incr cells_by_unit $unit
  if {[string match DFF* [get_property $cell ref_name]]} {
    dict incr flops_by_unit $unit
  }
}
set channel [open $out_dir/units.txt w]
puts $channel [format "%-24s %8s %8s %12s" unit cells flops area_um2]
foreach unit [lsort [dict keys $area_by_unit]] {
  puts $channel [format "%-24s %8d %8d %12.2f" $unit [dict get $cells_by_unit $unit] [dict get $flops_by_unit $unit] [dict get $area_by_unit $unit]]
}
close $channel
