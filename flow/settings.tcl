# Layout settings for cckrx, by stage

# kit
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054
set thread_count 4

# The first flavour gives the taps and the names of the driver and hold cells.
set vt_flavours {RVT LVT SLVT}
set vt_suffix {RVT R LVT L SLVT SL}

set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef]
}

proc corner_libs {corner} {
  global lib_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    lappend files [file join $lib_dir asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
    lappend files [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
    lappend files [file join $lib_dir asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
    lappend files [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
    lappend files [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  return $files
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]
set typical_libs [corner_libs TT]

# memories: one typical view serves every corner
set macro_masters {fakeram7_64x256 fakeram_256x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs [file join $lef_dir $master.lef]
  lappend macro_libs [file join $lib_dir $master.lib]
}

# Cells that no step may use. The kit's own list bars the small xp and x1p
# drives to keep pins routable. Flip-flops without a scan twin (DFFHQx4,
# the asynchronous DFFASRHQN) and latches are barred because every register
# becomes an SDFH; scan twins and clock gates enter only by name.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFLQN*_ASAP7* DFFASRHQN*_ASAP7*
  DHLx*_ASAP7* DLLx*_ASAP7*
  SDF*_ASAP7* ICG*_ASAP7*
}
set tap_cell TAPCELL_ASAP7_75t_R
set hold_buffer_cell BUFx2_ASAP7_75t_R

# scan twins: plain flop, scan flop
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# floorplan
set utilization 0.52
set aspect_ratio 1.3
set die_margin 2.16

# The outline fixed at RTL freeze: 794 rows and 5,157 sites, a core of
# 278.48 x 214.38 um and a die of 282.80 x 218.70 um.
set fixed_core_rows 794
set fixed_core_sites 5157

# The corridor carries the 544 pass-through wires on M4 and M6, which give
# 36.5 tracks per um together; at half the tracks that needs 30 um.
set corridor_height 30.0

# Units placed north of the corridor; the rest goes south, the pass-through
# pipe into the corridor. Band heights follow the units' cell area.
set north_units {u_ingress_fifo u_sample_window u_lane_sched g_lane u_tap_trainer u_chip_buffer u_chip_rst u_core_rst_chip u_chip_rst_core}
set corridor_units {u_pt_pipe}

# Row keep-out around every macro, and the pin-edge halo that keeps room for
# hold buffers at the given fill.
set macro_keepout 1.08
set hold_buffers_per_input 5
set hold_halo_fill 0.5
set min_row_segment 14.0
set tap_distance 25

# pass-through stages: fill of the fence that holds each stage
set pt_stage_fill 0.5

# Pins by edge. The pass-through bus enters west and leaves east across the
# corridor, the samples arrive north over the ingress side, and everything
# else sits south under the back end and the register file.
set pin_edges {
  left {pt_in* bus_clk}
  right {pt_out*}
  top {smp_* chip_clk}
  bottom {s_axil_* irq m_axis_* scan_* core_clk cfg_clk core_rst_n cfg_rst_n chip_rst_n}
}
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set sample_pin_span {0.10 0.45}
set south_pin_span {0.05 0.95}

# power grid
set pg_rail_width 0.018
set pg_m5_width 0.12
set pg_m5_spacing 0.072
set pg_m5_pitch 5.4
# M8 carries only supply. At a pitch of 10.8 um the M5 straps between its
# feeds are half as long as at 21.6, which took the worst static drop on VSS
# from 3.6% to 2.1%.
set pg_m8_width 1.6
set pg_m8_pitch 10.8
# M6 and M7 straps carry M8 down to M5. A via stack straight from M5 to M8
# leaves M6 and M7 landing pads as tall as the M8 strap (1.54 um), which the
# kit's rules forbid (M6 at most 0.64 um wide, V7 enclosed by 11 nm in M7).
# Each M6 strap lies under an M8 strap; M7 straps cross both. Widths are odd
# multiples of the layers' 32 nm minimum.
set pg_m6_width 0.288
set pg_m7_width 0.544
set pg_m7_spacing 1.6
set pg_m7_pitch 10.8
set pg_m9_width 1.6
set pg_m9_pitch 21.6
set pg_m8_resistance 8.4e-3
set pg_m9_resistance 8.9e-3

# placement
set place_density 0.62

# Scan chains by clock domain, as first and last index of scan_in/scan_out.
set scan_chains {
  core_clk {0 11}
  cfg_clk {12 12}
  chip_clk {13 13}
  bus_clk {14 15}
}

# inputs that reach only synchronizers
set asynchronous_inputs {core_rst_n cfg_rst_n chip_rst_n}

# Offset groups of the skew schedule, as instance pattern and group number.
# A chain visits group 0 first, then each group in order.
set scan_offset_groups {}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Tool hooks: a folder of scripts named after the stage, sourced if present.
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} return
  set script [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $script]} {
    uplevel #0 [list source $script]
  }
}
