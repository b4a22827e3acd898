# Hand-off views of the routed cckrx: timing view of one corner, abstract LEF and constraints

source flow/settings.tcl
set out $::env(FLOW_OUT)
set corner $::env(VIEW_CORNER)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# One corner a session, so that no view takes another corner's delays.
set corner_libs [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}
read_def $::env(FLOW_IN)/cckrx.def
read_spef $::env(FLOW_IN)/cckrx.spef
set ::clock_tree_built 1

# timing view, without the port driver
set views_without_driver 1
read_sdc constraints/func.sdc
write_timing_model -library_name cckrx_$corner $out/cckrx_$corner.lib

# abstract and constraints, from the slow session alone
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/cckrx.lef

  # The constraints of both modes are written with the port driver, as
  # sign-off reads them. The budgets' reference pins are the ones found at
  # SS, where the port budgets bind.
  unset views_without_driver
  read_sdc -mode func constraints/func.sdc
  read_sdc -mode scan_shift constraints/scan_shift.sdc
  write_sdc -mode func -no_timestamp $out/cckrx_func.sdc
  write_sdc -mode scan_shift -no_timestamp $out/cckrx_scan_shift.sdc
}
