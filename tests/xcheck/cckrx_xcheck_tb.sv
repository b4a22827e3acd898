// Four-state reset check of the top: control outputs known after reset
`timescale 1ns/1fs

module cckrx_xcheck_tb;
  import cckrx_pkg::*;

  localparam realtime CORE_HALF = 0.4444445;
  localparam realtime CHIP_HALF = 1.6233765;
  localparam realtime BUS_HALF = 0.5;
  localparam realtime RESET_HOLD = 25.0;
  localparam realtime CHECK_TIME = 3000.0;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int SAMPLE_BEATS = 8;
  localparam int AXIL_TIMEOUT = 200;
  localparam int REPORT_LIMIT = 10;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic chip_clk = 1'b0;
  logic bus_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic chip_rst_n = 1'b0;

  logic              smp_valid = 1'b0;
  logic              smp_ready;
  logic [3:0]        smp_chan = '0;
  logic [63:0]       smp_data = '0;

  logic              s_axil_awvalid = 1'b0;
  logic              s_axil_awready;
  logic [15:0]       s_axil_awaddr = '0;
  logic              s_axil_wvalid = 1'b0;
  logic              s_axil_wready;
  logic [31:0]       s_axil_wdata = '0;
  logic [3:0]        s_axil_wstrb = '0;
  logic              s_axil_bvalid;
  logic              s_axil_bready = 1'b0;
  logic [1:0]        s_axil_bresp;
  logic              s_axil_arvalid = 1'b0;
  logic              s_axil_arready;
  logic [15:0]       s_axil_araddr = '0;
  logic              s_axil_rvalid;
  logic              s_axil_rready = 1'b0;
  logic [31:0]       s_axil_rdata;
  logic [1:0]        s_axil_rresp;
  logic              irq;

  logic              m_axis_tvalid;
  logic              m_axis_tready = 1'b0;
  logic [31:0]       m_axis_tdata;
  logic [3:0]        m_axis_tkeep;
  logic              m_axis_tlast;
  logic [3:0]        m_axis_tid;
  logic              m_axis_tuser;

  logic [PT_W-1:0]        pt_in = '0;
  logic [PT_W-1:0]        pt_out;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  cckrx dut (.*);

  // clocks
  // cfg_clk toggles in the same step as the rising core_clk, as in the chip.
  initial begin : core_and_cfg_clocks
    forever begin
      #(CORE_HALF);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(CORE_HALF);
      core_clk = 1'b0;
    end
  end

  initial begin : chip_clock
    #(0.37);
    forever begin
      chip_clk = 1'b1;
      #(CHIP_HALF);
      chip_clk = 1'b0;
      #(CHIP_HALF);
    end
  end

  initial begin : bus_clock
    #(0.25);
    forever begin
      bus_clk = 1'b1;
      #(BUS_HALF);
      bus_clk = 1'b0;
      #(BUS_HALF);
    end
  end

  // failures
  int failures = 0;
  int unknown_control = 0;
  int unknown_sideband = 0;
  int control_samples = 0;
  int sideband_samples = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= REPORT_LIMIT) $error("%0.3f ns: %s", $realtime, text);
  endtask

  // control outputs on every core, cfg and chip edge
  logic checking = 1'b0;

  task automatic check_control(input string clock);
    logic [7:0] control;
    control = {smp_ready, s_axil_awready, s_axil_wready, s_axil_bvalid,
               s_axil_arready, s_axil_rvalid, m_axis_tvalid, irq};
    control_samples++;
    if ($isunknown(control)) begin
      unknown_control++;
      fail($sformatf("at %s edge control outputs %b (smp_ready awready wready bvalid arready rvalid tvalid irq)",
                     clock, control));
    end

    if (s_axil_bvalid === 1'b1) begin
      sideband_samples++;
      if ($isunknown(s_axil_bresp)) begin
        unknown_sideband++;
        fail($sformatf("at %s edge bresp %b with bvalid", clock, s_axil_bresp));
      end
    end
    if (s_axil_rvalid === 1'b1) begin
      sideband_samples++;
      if ($isunknown(s_axil_rresp)) begin
        unknown_sideband++;
        fail($sformatf("at %s edge rresp %b with rvalid", clock, s_axil_rresp));
      end
    end
    if (m_axis_tvalid === 1'b1) begin
      sideband_samples++;
      if ($isunknown({m_axis_tlast, m_axis_tid, m_axis_tuser})) begin
        unknown_sideband++;
        fail($sformatf("at %s edge tlast %b tid %b tuser %b with tvalid",
                       clock, m_axis_tlast, m_axis_tid, m_axis_tuser));
      end
    end
  endtask

  always @(core_clk) if (checking) check_control("core_clk");
  always @(cfg_clk) if (checking) check_control("cfg_clk");
  always @(chip_clk) if (checking) check_control("chip_clk");

  // sample beats of noise
  int beats_sent = 0;
  logic sending = 1'b0;

  always @(posedge chip_clk) begin
    if (smp_valid && smp_ready) beats_sent++;
    if (sending && (!smp_valid || smp_ready)) begin
      #(DRIVE_DELAY);
      if (beats_sent < SAMPLE_BEATS) begin
        smp_valid = 1'b1;
        smp_chan = 4'($urandom_range(0, N_CHAN - 1));
        smp_data = {$urandom, $urandom};
      end else begin
        smp_valid = 1'b0;
        smp_data = '0;
        sending = 1'b0;
      end
    end
  end

  // register read
  task automatic axil_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                           output bit done);
    done = 1'b0;
    data = 'x;
    resp = 'x;
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = addr;
    s_axil_rready = 1'b1;
    for (int n = 0; n < AXIL_TIMEOUT; n++) begin
      @(posedge cfg_clk);
      if (s_axil_arready === 1'b1) break;
      if (n == AXIL_TIMEOUT - 1) return;
    end
    #(DRIVE_DELAY);
    s_axil_arvalid = 1'b0;
    for (int n = 0; n < AXIL_TIMEOUT; n++) begin
      @(posedge cfg_clk);
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        resp = s_axil_rresp;
        done = 1'b1;
        break;
      end
    end
    #(DRIVE_DELAY);
    s_axil_rready = 1'b0;
  endtask

  // sequence
  initial begin : run
    logic [31:0] id;
    logic [1:0] resp;
    bit done;
    realtime release_time;
    logic [7:0] start_control;

    // start state as the simulator leaves it
    #(DRIVE_DELAY);
    start_control = {smp_ready, s_axil_awready, s_axil_wready, s_axil_bvalid,
                     s_axil_arready, s_axil_rvalid, m_axis_tvalid, irq};
    $display("start: control outputs %b before the first clock edge", start_control);
    if (!$isunknown(start_control)) fail("no control output starts unknown, so the check proves nothing");

    #(RESET_HOLD - DRIVE_DELAY);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    chip_rst_n = 1'b1;
    release_time = $realtime;
    checking = 1'b1;
    m_axis_tready = 1'b1;
    $display("reset: released at %0.3f ns after %0.1f ns with all inputs low", release_time, RESET_HOLD);

    fork
      begin
        wait (smp_ready === 1'b1);
        $display("ingress: smp_ready rose at %0.3f ns", $realtime);
        @(posedge chip_clk);
        sending = 1'b1;
      end
      begin
        axil_read(16'h0000, id, resp, done);
        if (!done) fail("no read response from the ID register");
        else if ($isunknown(id) || $isunknown(resp)) fail($sformatf("ID read gave rdata %h rresp %b", id, resp));
        else if (id !== 32'h0CC0_0B01 || resp !== 2'b00) fail($sformatf("ID read gave rdata %h rresp %b", id, resp));
        $display("register read: ID %h, rresp %b", id, resp);
      end
    join_none

    #(CHECK_TIME);
    checking = 1'b0;
    disable fork;

    $display("ingress: %0d of %0d noise beats accepted", beats_sent, SAMPLE_BEATS);
    if (beats_sent < SAMPLE_BEATS) fail("ingress took too few noise beats");
    $display("control outputs: %0d samples, %0d with an unknown bit", control_samples, unknown_control);
    $display("valid-qualified outputs: %0d samples, %0d with an unknown bit", sideband_samples, unknown_sideband);

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("%0d failures", failures);
    end
    $finish;
  end

endmodule
