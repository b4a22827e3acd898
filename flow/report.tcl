# Report of a saved stage: timing at SS, utilization and a picture

source flow/settings.tcl
set stage_dir $::env(FLOW_IN)
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_def $stage_dir/cckrx.def
read_sdc constraints/func.sdc
source [file join $platform_dir setRC.tcl]
set_thread_count $thread_count
estimate_parasitics -placement

# Setup at SS with 5% OCV, the clocks' uncertainty and placement parasitics.
report_worst_slack -max -digits 1 > $out/timing.txt
report_tns -digits 1 >> $out/timing.txt
report_worst_slack -min -digits 1 >> $out/timing.txt

# worst and total negative slack by capturing clock
set channel [open $out/clocks.txt w]
puts $channel [format "%-10s %10s %12s %10s" clock wns_ps tns_ps failing]
foreach clock {core_clk cfg_clk chip_clk bus_clk} {
  set worst 0.0
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -slack_max 0 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path slack]]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr failing
  }
  puts $channel [format "%-10s %10.1f %12.1f %10d" $clock $worst $total $failing]
}
close $channel

report_checks -path_delay max -group_path_count 1 -format end > $out/groups.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/paths.txt
report_design_area > $out/area.txt

# Placement view: cells, macros and blockages without the supply wires.
proc layout_picture {file} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 400}] $file
}
gui::show "layout_picture $out/cckrx.png" false
