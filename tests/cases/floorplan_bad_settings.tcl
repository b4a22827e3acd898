# Layout settings that break the floorplan targets: signals on M8 and M9
source flow/settings.tcl
set signal_layers M2-M9
set top_signal_layer M9
set utilization 0.60
