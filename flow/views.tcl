# Hand-off views of the routed cckrx: abstract LEF, and the timing view of one corner

source flow/settings.tcl
set out $::env(FLOW_OUT)
set corner $::env(VIEW_CORNER)

# One corner a session, so that no view takes another corner's delays.
set corner_libs [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_IN)/cckrx.odb
set ::clock_tree_built 1
set views_without_driver 1
read_sdc constraints/func.sdc
read_spef $::env(FLOW_IN)/cckrx.spef

write_timing_model -library_name cckrx_$corner $out/cckrx_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $out/cckrx.lef
  write_sdc -no_timestamp $out/cckrx_func.sdc
}
