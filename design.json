{
  "top": "cckrx",
  "files": [
    "rtl/cckrx_pkg.sv",
    "rtl/cckrx.sv",
    "rtl/cckrx_angle16.sv",
    "rtl/cckrx_back_end.sv",
    "rtl/cckrx_barker.sv",
    "rtl/cckrx_chan_context.sv",
    "rtl/cckrx_chip_buffer.sv",
    "rtl/cckrx_chip_stream.sv",
    "rtl/cckrx_clock_gate.sv",
    "rtl/cckrx_crc16.sv",
    "rtl/cckrx_descrambler.sv",
    "rtl/cckrx_engine.sv",
    "rtl/cckrx_event_counters.sv",
    "rtl/cckrx_event_queue.sv",
    "rtl/cckrx_header_check.sv",
    "rtl/cckrx_ingress_fifo.sv",
    "rtl/cckrx_isi_cancel.sv",
    "rtl/cckrx_lane_sched.sv",
    "rtl/cckrx_mac_lane.sv",
    "rtl/cckrx_max4.sv",
    "rtl/cckrx_metric.sv",
    "rtl/cckrx_pattern_builder.sv",
    "rtl/cckrx_pt_pipe.sv",
    "rtl/cckrx_reg_file.sv",
    "rtl/cckrx_reset_sync.sv",
    "rtl/cckrx_sample_window.sv",
    "rtl/cckrx_sram_256x64.sv",
    "rtl/cckrx_sram_64x256.sv",
    "rtl/cckrx_stream_fifo.sv",
    "rtl/cckrx_sync_bit.sv",
    "rtl/cckrx_tap_port.sv",
    "rtl/cckrx_tap_trainer.sv",
    "rtl/cckrx_walsh.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    },
    {
      "port": "chip_clk",
      "period_ns": 3.246753,
      "target_ns": 3.246753
    },
    {
      "port": "bus_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "chip_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cckrx_tb",
    "files": [
      "tb/cckrx_tb_pkg.sv",
      "tb/cckrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=multipath +seed=1",
      "+test=noise55 +seed=1",
      "+test=resets +seed=1",
      "+test=backpressure +seed=1",
      "+test=hdrfail +seed=1",
      "+test=fwtaps +seed=1",
      "+test=registers +seed=1",
      "+test=isi +seed=1",
      "+test=isi_late +seed=1",
      "+test=lowlevel +seed=1",
      "+test=latejoin +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cckrx_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cmac_gps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE Std 802.11b-1999, clause 18",
      "Architecting of TOPSTREAM WLAN Heterogeneous Multi-Core for Wireless LAN, section 3.4"
    ]
  }
}
