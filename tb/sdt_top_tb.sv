// ============================================================================
// sdt_top_tb.sv  Self-checking testbench of sdt_top
// ============================================================================

`timescale 1ns/1ps

module sdt_top_tb;

  import sdt_pkg::*;
  import sdt_ref_pkg::*;
  import sdt_top_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [1:0] OKAY        = 2'b00;
  localparam logic [1:0] SLVERR      = 2'b10;
  localparam int         HIT_COUNT   = 16 * N_TERMS;
  localparam int         LATENCY_MAX = 18;
  localparam int         READ_LATENCY = 3;
  localparam int         PARTITION_READ_LATENCY [4] = '{5, 5, 6, 6};

  localparam logic [15:0] A_ID           = 16'h0000;
  localparam logic [15:0] A_CTRL         = 16'h0004;
  localparam logic [15:0] A_STATUS       = 16'h0008;
  localparam logic [15:0] A_LANE_LOCK    = 16'h000C;
  localparam logic [15:0] A_TRIG_COUNT   = 16'h0010;
  localparam logic [15:0] A_SEQ_CFG      = 16'h0014;
  localparam logic [15:0] A_TIME_LO      = 16'h0018;
  localparam logic [15:0] A_TIME_HI      = 16'h001C;
  localparam logic [15:0] A_EVT_STATUS   = 16'h0020;
  localparam logic [15:0] A_GROUP_STATUS = 16'h0260;

  localparam logic [31:0] CTRL_ARM         = 32'h1;
  localparam logic [31:0] CTRL_DISARM      = 32'h2;
  localparam logic [31:0] CTRL_HIST_RELEASE = 32'h4;
  localparam logic [31:0] CTRL_EVT_CLEAR   = 32'h8;

  localparam int ST_HIT_MASK0 = 'h00;
  localparam int ST_HIT_MASK1 = 'h04;
  localparam int ST_HIT_MASK2 = 'h08;
  localparam int ST_ERR_MASK  = 'h0C;
  localparam int ST_COUNT     = 'h10;
  localparam int ST_TIMEOUT   = 'h14;
  localparam int ST_MODE      = 'h18;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         clk;
  logic         aclk;
  logic         rst_n;
  logic         aresetn;
  logic [639:0] smp_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
  logic         trig_out;
  logic [47:0]  ts_out;
  logic         evt_valid;
  logic [2:0]   evt_stage;

  sdt_top dut (
    .clk           (clk),
    .smp_data      (smp_data),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .rst_n         (rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .trig_out      (trig_out),
    .ts_out        (ts_out),
    .evt_valid     (evt_valid),
    .evt_stage     (evt_stage)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================
  string      test;
  int         seed;
  real        period_ns;
  real        clk_high_ns;
  real        clk_low_ns;
  int         errors;
  sdt_random  rng;
  longint     cycle;
  realtime    last_clk_edge;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %s at %0t ns (cycle %0d): %s", test, $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %s at %0t ns: %s", test, $realtime, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int rand_range(int low, int high);
    return rng.range(low, high);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // aclk toggles on every rising clk edge, so its rising edges coincide with
  // every second clk rising edge in the same time step.
  initial begin
    clk           = 1'b0;
    aclk          = 1'b0;
    cycle         = 0;
    last_clk_edge = 0;
    period_ns     = 7.2727;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk           = 1'b1;
      aclk          = ~aclk;
      cycle         = cycle + 1;
      last_clk_edge = $realtime;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target) @(posedge clk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  realtime core_fall;
  realtime core_rise;
  realtime axi_fall;
  realtime axi_rise;
  longint  time_zero_cycle;
  bit      time_zero_pending;

  localparam realtime NEVER = 1.0e15;

  initial begin
    core_fall         = NEVER;
    core_rise         = NEVER;
    axi_fall          = NEVER;
    axi_rise          = NEVER;
    time_zero_cycle   = 0;
    time_zero_pending = 1'b0;
  end

  // Reset inputs change between clock edges, at 10% to 40% of a clk period
  task automatic reset_phase();
    @(posedge clk);
    #(period_ns * (0.1 + 0.3 * rng.uniform()));
  endtask

  task automatic core_reset_assert();
    rst_n     = 1'b0;
    core_fall = $realtime;
    core_rise = NEVER;
  endtask

  task automatic core_reset_release();
    rst_n             = 1'b1;
    core_rise         = $realtime;
    time_zero_pending = 1'b1;
  endtask

  // The master takes its valids low with its reset, as AXI requires
  task automatic axi_reset_assert();
    aresetn       = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    axi_fall      = $realtime;
    axi_rise      = NEVER;
  endtask

  task automatic axi_reset_release();
    aresetn  = 1'b1;
    axi_rise = $realtime;
  endtask

  // The core enters reset at the fourth clk edge after rst_n falls and leaves
  // it at the fifth after rst_n rises
  function automatic bit core_in_reset_at(realtime edge_time);
    return edge_time > core_fall + 4.0 * period_ns && edge_time <= core_rise + 5.0 * period_ns;
  endfunction

  // Both out of reset and their logic running
  task automatic wait_out_of_reset();
    while ($realtime <= core_rise + 7.0 * period_ns || $realtime <= axi_rise + 6.0 * period_ns ||
           rst_n == 1'b0 || aresetn == 1'b0)
      @(posedge clk);
    clocks(2);
  endtask

  // Both resets at their minimum lengths, then wait until both have ended
  task automatic reset_both();
    reset_phase();
    core_reset_assert();
    axi_reset_assert();
    #(8.0 * period_ns);
    core_reset_release();
    axi_reset_release();
    wait_out_of_reset();
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================
  // Outputs are sampled at the falling clk edge, so the value seen belongs to
  // the cycle that the last rising edge started.
  longint    trig_cycles [$];
  longint    trig_times  [$];
  longint    evt_cycles  [$];
  int        evt_stages  [$];
  bit [2:0]  last_stage_cfg;
  longint    ts_hold;
  bit        ts_known;
  longint    ts_offset;
  bit        ts_offset_known;

  initial begin
    ts_known        = 1'b0;
    ts_offset_known = 1'b0;
    last_stage_cfg  = 3'd0;
    ts_hold         = 0;
    ts_offset       = 0;
  end

  // The time is zero in the cycle of the edge at which the core leaves reset,
  // and the outputs are zero from the edge at which it enters reset
  always @(negedge clk) begin
    if (time_zero_pending && last_clk_edge > core_rise + 4.0 * period_ns) begin
      time_zero_cycle   = cycle;
      time_zero_pending = 1'b0;
    end

    if (last_clk_edge > core_fall + 3.0 * period_ns && last_clk_edge <= core_rise + 5.0 * period_ns) begin
      if (trig_out !== 1'b0 || evt_valid !== 1'b0 || evt_stage !== 3'd0 || ts_out !== 48'd0)
        fail($sformatf("core in reset: trig_out %b evt_valid %b evt_stage %0d ts_out %0h, expected all zero",
             trig_out, evt_valid, evt_stage, ts_out));
      ts_known = 1'b1;
      ts_hold  = 0;
    end else if (last_clk_edge > core_fall + 5.0 * period_ns && last_clk_edge > core_rise) begin
      if (evt_valid === 1'b1) begin
        evt_cycles.push_back(cycle);
        evt_stages.push_back(int'(evt_stage));
      end
      if (trig_out === 1'b1) begin
        trig_cycles.push_back(cycle);
        trig_times.push_back(longint'(ts_out));
        if (evt_valid !== 1'b1 || evt_stage !== last_stage_cfg)
          fail($sformatf("trig_out with evt_valid %b evt_stage %0d, expected evt_valid 1 stage %0d",
               evt_valid, evt_stage, last_stage_cfg));
        if (ts_offset_known && longint'(ts_out) - (cycle - time_zero_cycle) != ts_offset)
          fail($sformatf("ts_out %0d in cycle %0d after reset end: offset %0d, earlier offset %0d",
               ts_out, cycle - time_zero_cycle, longint'(ts_out) - (cycle - time_zero_cycle), ts_offset));
        if (!ts_offset_known) begin
          ts_offset       = longint'(ts_out) - (cycle - time_zero_cycle);
          ts_offset_known = 1'b1;
          if (ts_offset != 0)
            fail($sformatf("ts_out %0d in cycle %0d after the core left reset, expected the cycle count",
                 ts_out, cycle - time_zero_cycle));
        end
        ts_hold  = longint'(ts_out);
        ts_known = 1'b1;
      end else if (ts_known && longint'(ts_out) != ts_hold) begin
        fail($sformatf("ts_out changed to %0h without a trigger, held %0h", ts_out, ts_hold));
        ts_hold = longint'(ts_out);
      end
    end
  end

  task automatic clear_events();
    trig_cycles.delete();
    trig_times.delete();
    evt_cycles.delete();
    evt_stages.delete();
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // Signals change a quarter clk period after a rising aclk edge and are
  // looked at three quarters of a clk period before the next one, which is
  // the edge where a handshake takes place.
  bit      bfm_fast;
  bit      write_busy;
  bit      read_busy;
  longint  write_accept_cycle;
  longint  write_response_cycle;
  longint  read_accept_cycle;
  longint  read_response_cycle;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awprot  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arprot  = '0;
    s_axi_rready  = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    smp_data      = '0;
    rst_n         = 1'b0;
    aresetn       = 1'b0;
    bfm_fast      = 1'b0;
    write_busy    = 1'b0;
    read_busy     = 1'b0;
  end

  task automatic drive_point();
    @(posedge aclk);
    #(period_ns * 0.25);
  endtask

  task automatic sample_point();
    #(period_ns * 1.5);
  endtask

  function automatic int bfm_delay();
    if (bfm_fast) return 0;
    return (rng.range(0, 3) == 0) ? rng.range(1, 4) : 0;
  endfunction

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit done);
    int aw_wait;
    int w_wait;
    int b_wait;
    int step;
    bit aw_hs;
    bit w_hs;
    bit b_hs;

    aw_wait = bfm_delay();
    w_wait  = bfm_delay();
    b_wait  = bfm_delay();
    aw_hs   = 1'b0;
    w_hs    = 1'b0;
    b_hs    = 1'b0;
    step    = 0;
    done    = 1'b0;
    resp    = 2'b11;
    write_busy = 1'b1;
    forever begin
      drive_point();
      if (aresetn !== 1'b1) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
        write_busy    = 1'b0;
        return;
      end
      if (aw_hs) s_axi_awvalid = 1'b0;
      if (w_hs) s_axi_wvalid = 1'b0;
      if (b_hs) begin
        s_axi_bready = 1'b0;
        done         = 1'b1;
        write_busy   = 1'b0;
        return;
      end
      if (!aw_hs && step >= aw_wait) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = addr;
        s_axi_awprot  = 3'(rng.next());
      end
      if (!w_hs && step >= w_wait) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata  = data;
        s_axi_wstrb  = strb;
      end
      if (step >= b_wait) s_axi_bready = 1'b1;
      sample_point();
      if (s_axi_awvalid && s_axi_awready) begin
        aw_hs              = 1'b1;
        write_accept_cycle = cycle + 1;
      end
      if (s_axi_wvalid && s_axi_wready) w_hs = 1'b1;
      if (s_axi_bvalid && s_axi_bready) begin
        b_hs                 = 1'b1;
        resp                 = s_axi_bresp;
        write_response_cycle = cycle + 1;
      end
      step++;
      if (step > 1000) begin
        fail($sformatf("write %04h: no handshake or response in 1000 aclk cycles", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
        write_busy    = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit done);
    int ar_wait;
    int r_wait;
    int step;
    bit ar_hs;
    bit r_hs;

    ar_wait   = bfm_delay();
    r_wait    = bfm_delay();
    ar_hs     = 1'b0;
    r_hs      = 1'b0;
    step      = 0;
    done      = 1'b0;
    resp      = 2'b11;
    data      = '0;
    read_busy = 1'b1;
    forever begin
      drive_point();
      if (aresetn !== 1'b1) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        read_busy     = 1'b0;
        return;
      end
      if (ar_hs) s_axi_arvalid = 1'b0;
      if (r_hs) begin
        s_axi_rready = 1'b0;
        done         = 1'b1;
        read_busy    = 1'b0;
        return;
      end
      if (!ar_hs && step >= ar_wait) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = addr;
        s_axi_arprot  = 3'(rng.next());
      end
      if (step >= r_wait) s_axi_rready = 1'b1;
      sample_point();
      if (s_axi_arvalid && s_axi_arready) begin
        ar_hs             = 1'b1;
        read_accept_cycle = cycle + 1;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        r_hs                = 1'b1;
        resp                = s_axi_rresp;
        data                = s_axi_rdata;
        read_response_cycle = cycle + 1;
      end
      step++;
      if (step > 1000) begin
        fail($sformatf("read %04h: no handshake or response in 1000 aclk cycles", addr));
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        read_busy     = 1'b0;
        return;
      end
    end
  endtask

  // ==========================================================================
  // AXI4-Lite protocol and reset monitor
  // ==========================================================================
  int  outstanding;
  bit  b_pending;
  bit  r_pending;
  bit  [1:0]  b_pending_resp;
  bit  [1:0]  r_pending_resp;
  bit  [31:0] r_pending_data;

  initial begin
    outstanding = 0;
    b_pending   = 1'b0;
    r_pending   = 1'b0;
    forever begin
      drive_point();
      sample_point();
      check_axi_edge($realtime + period_ns * 0.25);
    end
  end

  // Write handshakes as the aclk edge takes them
  int write_handshakes;

  initial write_handshakes = 0;

  always @(posedge aclk) begin
    if (aresetn === 1'b0 && (s_axi_awvalid !== 1'b0 || s_axi_wvalid !== 1'b0 || s_axi_arvalid !== 1'b0))
      fail($sformatf("master in reset: awvalid %b wvalid %b arvalid %b at an aclk edge, expected low",
           s_axi_awvalid, s_axi_wvalid, s_axi_arvalid));
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
      write_handshakes++;
  end

  // Values now are those that the aclk edge at next_edge samples
  function automatic void check_axi_edge(realtime next_edge);
    realtime previous_edge;
    bit      aw_hs;
    bit      w_hs;
    bit      ar_hs;
    previous_edge = next_edge - 2.0 * period_ns;

    if (previous_edge > axi_fall + 3.0 * 2.0 * period_ns && previous_edge <= axi_rise + 2.0 * 2.0 * period_ns) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
          s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0 || s_axi_bresp !== 2'b00 ||
          s_axi_rresp !== 2'b00 || s_axi_rdata !== 32'd0)
        fail($sformatf("AXI4-Lite slave in reset: awready %b wready %b bvalid %b arready %b rvalid %b bresp %b rresp %b rdata %h, expected all low",
             s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, s_axi_bresp,
             s_axi_rresp, s_axi_rdata));
    end
    if (aresetn !== 1'b1 || next_edge <= axi_rise + 2.0 * 2.0 * period_ns) begin
      outstanding = 0;
      b_pending   = 1'b0;
      r_pending   = 1'b0;
      return;
    end

    if (core_in_reset_at(next_edge) && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      fail($sformatf("core in reset: awready %b wready %b arready %b, expected closed",
           s_axi_awready, s_axi_wready, s_axi_arready));

    aw_hs = s_axi_awvalid && s_axi_awready;
    w_hs  = s_axi_wvalid && s_axi_wready;
    ar_hs = s_axi_arvalid && s_axi_arready;
    if (aw_hs != w_hs)
      fail($sformatf("write address handshake %b and write data handshake %b in one edge, expected together", aw_hs, w_hs));
    if ((aw_hs || ar_hs) && outstanding != 0)
      fail("a transfer accepted while another is outstanding");
    if (aw_hs && ar_hs)
      fail("a read and a write accepted in the same edge");

    if (b_pending && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_pending_resp))
      fail($sformatf("bvalid %b bresp %b changed before bready, held %b", s_axi_bvalid, s_axi_bresp, b_pending_resp));
    if (r_pending && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_pending_resp || s_axi_rdata !== r_pending_data))
      fail("rvalid, rresp or rdata changed before rready");
    if (s_axi_bvalid === 1'b1 && s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR)
      fail($sformatf("bresp %b, expected OKAY or SLVERR", s_axi_bresp));
    if (s_axi_rvalid === 1'b1 && s_axi_rresp !== OKAY && s_axi_rresp !== SLVERR)
      fail($sformatf("rresp %b, expected OKAY or SLVERR", s_axi_rresp));
    if ((s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) && outstanding == 0)
      fail("a response with no transfer outstanding");

    b_pending      = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
    b_pending_resp = s_axi_bresp;
    r_pending      = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
    r_pending_resp = s_axi_rresp;
    r_pending_data = s_axi_rdata;

    if (aw_hs) outstanding++;
    if (ar_hs) outstanding++;
    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) outstanding--;
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) outstanding--;
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================
  function automatic string resp_name(logic [1:0] resp);
    case (resp)
      OKAY:    return "OKAY";
      SLVERR:  return "SLVERR";
      2'b11:   return "none";
      default: return $sformatf("%b", resp);
    endcase
  endfunction

  task automatic wr(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] want = OKAY);
    logic [1:0] resp;
    bit         done;
    axi_write(addr, data, 4'hF, resp, done);
    if (!done || resp != want)
      fail($sformatf("write %04h data %08h: response %s, expected %s", addr, data, resp_name(resp), resp_name(want)));
  endtask

  task automatic rd(input logic [15:0] addr, output logic [31:0] data, input logic [1:0] want = OKAY);
    logic [1:0] resp;
    bit         done;
    axi_read(addr, data, resp, done);
    if (!done || resp != want)
      fail($sformatf("read %04h: response %s, expected %s", addr, resp_name(resp), resp_name(want)));
    if (done && resp == SLVERR && data != 32'd0)
      fail($sformatf("read %04h: SLVERR with data %08h, expected zero", addr, data));
  endtask

  task automatic expect_rd(input logic [15:0] addr, input logic [31:0] want, input logic [31:0] mask = '1,
                           input string what = "");
    logic [31:0] data;
    rd(addr, data);
    if ((data & mask) != (want & mask))
      fail($sformatf("read %04h %s: %08h, expected %08h (mask %08h)", addr, what, data & mask, want & mask, mask));
  endtask

  // A transfer presented until the slave raises its readies, then dropped by
  // aresetn, with the valids taken low, before the edge that would take it.
  // No transfer takes place, so nothing may reach the core.
  task automatic drop_at_ready(bit is_write, logic [15:0] addr, logic [31:0] data, string what);
    bit ready;
    ready = 1'b0;
    drive_point();
    if (is_write) begin
      s_axi_awaddr  = addr;
      s_axi_wdata   = data;
      s_axi_wstrb   = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
    end else begin
      s_axi_araddr  = addr;
      s_axi_arvalid = 1'b1;
    end
    for (int step = 0; step < 20 && !ready; step++) begin
      sample_point();
      ready = is_write ? (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) : (s_axi_arready === 1'b1);
      if (!ready) drive_point();
    end
    if (!ready) fail($sformatf("%s: no ready in 20 aclk cycles", what));

    // Address and data stay on the bus, as a master in reset may leave them
    #(period_ns * 0.1);
    axi_reset_assert();
    #(16.0 * period_ns);
    axi_reset_release();
    wait_out_of_reset();
  endtask

  // Cycles of aclk from the edge that accepts the last read's address to the
  // edge after which rvalid is high
  function automatic int read_aclk_cycles();
    return int'(read_response_cycle - read_accept_cycle - 2) / 2;
  endfunction

  // Read latency at the ports by address. A history word takes a cycle more
  // than a register of its partition, and one more still when the read
  // meets the write of that word, as an event log read does.
  function automatic int read_latency_of(logic [15:0] addr);
    int g;
    if (addr < 16'h1000) return READ_LATENCY;
    g = int'(addr[15:12]) - 1;
    return PARTITION_READ_LATENCY[g] + ((addr[11:0] >= 12'h800) ? 1 : 0);
  endfunction

  function automatic bit may_meet_write(logic [15:0] addr);
    return (addr >= 16'h0800 && addr < 16'h1000) || (addr >= 16'h1000 && addr[11:0] >= 12'h800);
  endfunction

  function automatic void judge_read_latency(logic [15:0] addr, string what);
    int cycles;
    cycles = read_aclk_cycles();
    if (cycles != read_latency_of(addr) && !(may_meet_write(addr) && cycles == read_latency_of(addr) + 1))
      fail($sformatf("%s: rvalid of %04h %0d aclk cycles after its address, expected %0d", what, addr, cycles,
           read_latency_of(addr)));
  endfunction

  // ==========================================================================
  // Address map
  // ==========================================================================
  function automatic logic [15:0] a_stage(int s, int offset);
    return 16'(16'h0100 + 16'h20 * s + offset);
  endfunction

  function automatic logic [15:0] a_lane_group(int lane);
    return 16'(16'h0200 + 4 * lane);
  endfunction

  function automatic logic [15:0] a_group_ctrl(int g);
    return 16'(16'h0240 + 4 * g);
  endfunction

  function automatic logic [15:0] a_lane_depth(int lane);
    return 16'(16'h0280 + 4 * lane);
  endfunction

  function automatic logic [15:0] a_event(int entry, int half);
    return 16'(16'h0800 + 8 * entry + 4 * half);
  endfunction

  function automatic logic [15:0] a_window(int lane);
    return 16'(16'h1000 * (lane / 4 + 1) + 16'h100 * (lane % 4));
  endfunction

  function automatic logic [15:0] a_lane_ctrl(int lane);
    return a_window(lane);
  endfunction

  function automatic logic [15:0] a_lane_status(int lane);
    return 16'(a_window(lane) + 4);
  endfunction

  function automatic logic [15:0] a_term(int lane, int t, int word);
    return 16'(a_window(lane) + 16'h10 + 16'h10 * t + 4 * word);
  endfunction

  function automatic logic [15:0] a_hist_status(int g);
    return 16'(16'h1000 * (g + 1) + 16'h400);
  endfunction

  function automatic logic [15:0] a_hist(int g, int pair, int entry);
    return 16'(16'h1000 * (g + 1) + 16'h800 + 16'h400 * pair + 4 * entry);
  endfunction

  // ==========================================================================
  // Lanes
  // ==========================================================================
  sdt_sample_gen  gen        [16];
  sdt_tb_stream   lane_stream [16];
  bit             gen_on     [16];
  bit             gen_start  [16];
  real            lane_rate  [16];

  initial begin
    foreach (gen_on[l]) begin
      gen_on[l]    = 1'b0;
      gen_start[l] = 1'b0;
      lane_rate[l] = 1.25;
    end
  end

  always @(negedge clk) begin
    for (int l = 0; l < 16; l++) begin
      if (gen_start[l]) begin
        gen[l].start(int'(cycle));
        gen_on[l]    = 1'b1;
        gen_start[l] = 1'b0;
      end
      smp_data[40*l +: 40] = gen_on[l] ? gen[l].next_word() : 40'd0;
    end
  end

  function automatic sdt_tb_stream new_stream(string name, int comma_period);
    sdt_tb_source source;
    sdt_tb_stream stream;
    source = new(name, rng.next(), comma_period);
    stream = new(source);
    return stream;
  endfunction

  // Phase is the lane's delay in samples. Lanes given one jitter seed see
  // the same edges.
  task automatic lane_start(int lane, sdt_tb_stream stream, real rate, real ppm, real jitter_ui, real phase,
                            int unsigned jitter_seed = 0);
    sdt_tb_tap tap;
    tap               = new($sformatf("lane%0d", lane), stream);
    gen[lane]         = new($sformatf("lane%0d", lane), tap, rate, ppm, jitter_ui, phase,
                            (jitter_seed != 0) ? jitter_seed : rng.next());
    lane_stream[lane] = stream;
    lane_rate[lane]   = rate;
    gen_start[lane]   = 1'b1;
  endtask

  function automatic logic [31:0] lane_ctrl_value(int lane, bit enable);
    return {3'd0, period_code(lane_rate[lane]), 15'd0, enable};
  endfunction

  task automatic lane_enable(int lane, bit enable);
    wr(a_lane_ctrl(lane), lane_ctrl_value(lane, enable));
  endtask

  task automatic wait_lock(logic [15:0] lanes, int limit = 4000);
    logic [31:0] value;
    longint      start;
    start = cycle;
    forever begin
      rd(A_LANE_LOCK, value);
      if ((value[15:0] & lanes) == lanes) return;
      if (cycle - start > limit) begin
        fail($sformatf("LANE_LOCK %04h after %0d cycles, expected lanes %04h locked", value[15:0], limit, lanes));
        return;
      end
      clocks(20);
    end
  endtask

  // ==========================================================================
  // Trigger patterns
  // ==========================================================================
  // A pattern is K28.0 K28.2 D(id) K28.4. Its term compares all four symbols
  // and their K flags, and the data sources never send these K symbols.
  function automatic logic [31:0] pattern_value(logic [7:0] id);
    return {8'h1C, 8'h5C, id, 8'h9C};
  endfunction

  localparam logic [31:0] PATTERN_K = 32'h0000_0F0D;

  task automatic set_term(int lane, int t, logic [31:0] value, logic [31:0] mask, logic [31:0] k);
    wr(a_term(lane, t, 0), value);
    wr(a_term(lane, t, 1), mask);
    wr(a_term(lane, t, 2), k);
  endtask

  task automatic set_pattern_term(int lane, int t, logic [7:0] id);
    set_term(lane, t, pattern_value(id), 32'hFFFF_FFFF, PATTERN_K);
  endtask

  typedef struct {
    bit [15:0] lanes;
    int        index;
  } expect_t;

  expect_t expected [$];

  // Index of the pattern's last symbol in the stream
  function automatic int send_pattern(sdt_tb_stream stream, logic [7:0] id);
    stream.source.insert(8'h1C, 1'b1);
    stream.source.insert(8'h5C, 1'b1);
    stream.source.insert(id, 1'b0);
    stream.source.insert(8'h9C, 1'b1);
    return stream.next_index() - 1;
  endfunction

  function automatic void expect_pattern(bit [15:0] lanes, int index);
    expected.push_back('{lanes: lanes, index: index});
  endfunction

  // Words that may hold the symbol's last bit, taken over the member lanes
  // as the last-arriving one; 0 until every lane has sent it.
  function automatic bit symbol_words(bit [15:0] lanes, int index, output longint low, output longint high);
    longint a;
    longint b;
    low  = -1;
    high = -1;
    for (int l = 0; l < 16; l++) begin
      if (!lanes[l]) continue;
      if (gen[l].tx.size() <= index) return 1'b0;
      a = gen[l].tx[index].last_word;
      b = gen[l].tx[index].other_word;
      if ((a < b ? a : b) > low) low = (a < b ? a : b);
      if ((a > b ? a : b) > high) high = (a > b ? a : b);
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Trigger latency
  // ==========================================================================
  // The latency of a trigger is counted from the sample word that holds the
  // last bit of the completing symbol, on the last-arriving lane of a group.
  // Symbols whose last bit centre lies within 1.5 samples of a word boundary
  // may be picked in either word; they are checked against both and left out
  // of the latency figures.
  int design_latency;
  int latency_low;
  int latency_high;
  int latency_count;
  int latency_excluded;

  initial begin
    design_latency   = -1;
    latency_low      = 1000;
    latency_high     = -1000;
    latency_count    = 0;
    latency_excluded = 0;
  end

  function automatic void judge_latency(string what, longint event_cycle, bit [15:0] lanes, int index);
    longint low;
    longint high;
    int     latency;
    if (!symbol_words(lanes, index, low, high)) begin
      fail($sformatf("%s in cycle %0d: completing symbol %0d not yet sent", what, event_cycle, index));
      return;
    end
    if (low == high) begin
      latency = int'(event_cycle - low);
      latency_count++;
      if (latency < latency_low) latency_low = latency;
      if (latency > latency_high) latency_high = latency;
      if (latency > LATENCY_MAX || latency < 1)
        fail($sformatf("%s: latency %0d cycles from word %0d, limit %0d", what, latency, low, LATENCY_MAX));
      if (design_latency < 0) design_latency = latency;
      else if (latency != design_latency)
        fail($sformatf("%s: latency %0d cycles from word %0d, earlier %0d", what, latency, low, design_latency));
    end else begin
      latency_excluded++;
      if (design_latency >= 0 && (event_cycle < low + design_latency || event_cycle > high + design_latency))
        fail($sformatf("%s in cycle %0d: expected in %0d to %0d (latency %0d from words %0d to %0d)",
             what, event_cycle, low + design_latency, high + design_latency, design_latency, low, high));
    end
  endfunction

  // Every expected pattern gives exactly one trigger, in order
  task automatic check_triggers(string what);
    int n;
    n = (trig_cycles.size() < expected.size()) ? trig_cycles.size() : expected.size();
    if (trig_cycles.size() != expected.size())
      fail($sformatf("%s: %0d triggers, expected %0d", what, trig_cycles.size(), expected.size()));
    for (int i = 0; i < n; i++)
      judge_latency($sformatf("%s trigger %0d", what, i), trig_cycles[i], expected[i].lanes, expected[i].index);
  endtask

  // ==========================================================================
  // Sequence engine set-up
  // ==========================================================================
  typedef bit [95:0] hits_t;

  function automatic hits_t hit_bit(int lane, int t);
    hits_t value;
    value = '0;
    value[lane * N_TERMS + t] = 1'b1;
    return value;
  endfunction

  task automatic set_stage(int s, hits_t hits, logic [31:0] err_mask, int count, int timeout, bit all);
    wr(a_stage(s, ST_HIT_MASK0), hits[31:0]);
    if (HIT_COUNT > 32) wr(a_stage(s, ST_HIT_MASK1), hits[63:32]);
    if (HIT_COUNT > 64) wr(a_stage(s, ST_HIT_MASK2), hits[95:64]);
    wr(a_stage(s, ST_ERR_MASK), err_mask);
    wr(a_stage(s, ST_COUNT), 32'(count));
    wr(a_stage(s, ST_TIMEOUT), 32'(timeout));
    wr(a_stage(s, ST_MODE), {31'd0, all});
  endtask

  task automatic set_seq_cfg(int last, bit rearm, bit freeze);
    wr(A_SEQ_CFG, {26'd0, freeze, rearm, 1'b0, 3'(last)});
    last_stage_cfg = 3'(last);
  endtask

  task automatic arm();
    wr(A_CTRL, CTRL_ARM);
  endtask

  task automatic disarm();
    wr(A_CTRL, CTRL_DISARM);
  endtask

  // Run until the expected patterns have had time to trigger
  task automatic settle(int count = 80);
    clocks(count);
  endtask

  // ==========================================================================
  // History readout
  // ==========================================================================
  typedef struct {
    int       position;
    bit [7:0] data;
    bit       k;
    bit       cerr;
    bit       derr;
  } delivered_t;

  int throughput_good;
  int throughput_sent;
  int history_offset;
  bit history_offset_known;

  initial begin
    throughput_good      = 0;
    throughput_sent      = 0;
    history_offset_known = 1'b0;
  end

  function automatic bit same_symbol(sdt_sample_gen g, int j, delivered_t d);
    if (j < 0 || j >= g.tx.size()) return 1'b0;
    if (g.tx[j].injected_cerr || g.tx[j].injected_derr) return 1'b0;
    return g.tx[j].data == d.data && g.tx[j].k == d.k && !d.cerr && !d.derr;
  endfunction

  // Words of a frozen history, oldest first, for the partitions in the mask
  logic [31:0] hist_words [4][2][256];

  task automatic read_history(bit [3:0] partitions);
    logic [31:0] status;
    int          pointer;
    bit          was_fast;
    was_fast = bfm_fast;
    bfm_fast = 1'b1;
    for (int g = 0; g < 4; g++) begin
      if (!partitions[g]) continue;
      rd(a_hist_status(g), status);
      if (!status[8]) fail($sformatf("HIST_STATUS of partition %0d reads %08h, expected FROZEN", g, status));
      pointer = int'(status[7:0]);
      for (int pair = 0; pair < 2; pair++)
        for (int i = 0; i < 256; i++)
          rd(a_hist(g, pair, (pointer + i) % 256), hist_words[g][pair][i]);
      expect_rd(a_hist_status(g), status, 32'hFFFF_FFFF, "after the history readout");
    end
    bfm_fast = was_fast;
  endtask

  // Match one lane's delivered symbols against the sent stream. The
  // position in the history less the word of the symbol's last bit is the
  // same for every symbol of every lane of one freeze.
  function automatic void history_lane(int lane, bit count_throughput);
    delivered_t delivered [$];
    logic [15:0] half;
    sdt_sample_gen g;
    int first;
    int places;
    int j;
    int good;
    int found;
    int offset;
    bit ok;

    g = gen[lane];
    for (int i = 0; i < 256; i++) begin
      half = (lane % 2 == 1) ? hist_words[lane / 4][(lane % 4) / 2][i][31:16] : hist_words[lane / 4][(lane % 4) / 2][i][15:0];
      if (half[15:13] != 3'd0)
        fail($sformatf("history lane %0d entry %0d: %04h has bits 15:13 set", lane, i, half));
      if (half[11] && !half[12])
        fail($sformatf("history lane %0d entry %0d: valid without lock", lane, i));
      if (!half[11] && half[10:0] != 11'd0)
        fail($sformatf("history lane %0d entry %0d: %04h carries data without valid", lane, i, half));
      if (half[11])
        delivered.push_back('{position: i, data: half[7:0], k: half[8], cerr: half[9], derr: half[10]});
    end
    if (delivered.size() < 16) begin
      fail($sformatf("history lane %0d: %0d symbols in 256 cycles, expected a locked lane", lane, delivered.size()));
      return;
    end

    first   = -1;
    places = 0;
    for (int start = g.tx.size() - 8; start >= 0; start--) begin
      ok = 1'b1;
      for (int n = 0; n < 8 && ok; n++) ok = same_symbol(g, start + n, delivered[n]);
      if (ok) begin
        places++;
        first = start;
      end
    end
    if (places != 1) begin
      fail($sformatf("history lane %0d: first symbols %s %s %s %s (entries %0d to %0d) match %0d places of the sent stream, expected one",
           lane, symbol_name(delivered[0].data, delivered[0].k), symbol_name(delivered[1].data, delivered[1].k),
           symbol_name(delivered[2].data, delivered[2].k), symbol_name(delivered[3].data, delivered[3].k),
           delivered[0].position, delivered[3].position, places));
      return;
    end

    j    = first;
    good = 0;
    foreach (delivered[i]) begin
      if (same_symbol(g, j, delivered[i])) begin
        good++;
        offset = delivered[i].position - int'(g.tx[j].last_word);
        if (g.tx[j].last_word == g.tx[j].other_word) begin
          if (!history_offset_known) begin
            history_offset       = offset;
            history_offset_known = 1'b1;
          end else if (offset != history_offset) begin
            fail($sformatf("history lane %0d symbol %0d: entry %0d, %0d after its word, other symbols %0d",
                 lane, j, delivered[i].position, offset, history_offset));
          end
        end
        j++;
      end else begin
        fail($sformatf("history lane %0d entry %0d: data %02h k %0d cerr %0d derr %0d, expected symbol %0d %s",
             lane, delivered[i].position, delivered[i].data, delivered[i].k, delivered[i].cerr, delivered[i].derr,
             j, (j < g.tx.size()) ? symbol_name(g.tx[j].data, g.tx[j].k) : "not sent"));
        found = -1;
        for (int skip = 1; skip <= 32 && found < 0; skip++) begin
          ok = 1'b1;
          for (int n = 0; n < 4 && ok; n++)
            ok = (i + n < delivered.size()) && same_symbol(g, j + skip + n, delivered[i + n]);
          if (ok) found = skip;
        end
        if (found > 0) begin
          j = j + found;
          if (same_symbol(g, j, delivered[i])) begin
            good++;
            j++;
          end
        end else begin
          j++;
        end
      end
    end
    if (count_throughput) begin
      throughput_good += good;
      throughput_sent += j - first;
    end
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================
  // --------------------------------------------------------------------------
  // Register map and access rules
  // --------------------------------------------------------------------------
  typedef struct {
    logic [15:0] addr;
    logic [31:0] mask;
    logic [31:0] reset;
  } reg_t;

  reg_t rw_regs [$];

  function automatic logic [31:0] hit_word_mask(int word);
    logic [31:0] mask;
    mask = '0;
    for (int b = 0; b < 32; b++) if (32 * word + b < HIT_COUNT) mask[b] = 1'b1;
    return mask;
  endfunction

  function automatic void build_rw_regs();
    rw_regs.delete();
    rw_regs.push_back('{addr: A_SEQ_CFG, mask: 32'h0000_0037, reset: 32'd0});
    for (int s = 0; s < 8; s++) begin
      rw_regs.push_back('{addr: a_stage(s, ST_HIT_MASK0), mask: hit_word_mask(0), reset: 32'd0});
      if (HIT_COUNT > 32) rw_regs.push_back('{addr: a_stage(s, ST_HIT_MASK1), mask: hit_word_mask(1), reset: 32'd0});
      if (HIT_COUNT > 64) rw_regs.push_back('{addr: a_stage(s, ST_HIT_MASK2), mask: hit_word_mask(2), reset: 32'd0});
      rw_regs.push_back('{addr: a_stage(s, ST_ERR_MASK), mask: 32'hFFFF_FFFF, reset: 32'd0});
      rw_regs.push_back('{addr: a_stage(s, ST_COUNT), mask: 32'h0000_FFFF, reset: 32'd0});
      rw_regs.push_back('{addr: a_stage(s, ST_TIMEOUT), mask: 32'h00FF_FFFF, reset: 32'd0});
      rw_regs.push_back('{addr: a_stage(s, ST_MODE), mask: 32'h0000_0001, reset: 32'd0});
    end
    for (int l = 0; l < 16; l++) rw_regs.push_back('{addr: a_lane_group(l), mask: 32'h0000_0013, reset: 32'd0});
    for (int g = 0; g < 4; g++) rw_regs.push_back('{addr: a_group_ctrl(g), mask: 32'h0000_01FF, reset: 32'd0});
    for (int l = 0; l < 16; l++) begin
      for (int t = 0; t < N_TERMS; t++) begin
        rw_regs.push_back('{addr: a_term(l, t, 0), mask: 32'hFFFF_FFFF, reset: 32'd0});
        rw_regs.push_back('{addr: a_term(l, t, 1), mask: 32'hFFFF_FFFF, reset: 32'd0});
        rw_regs.push_back('{addr: a_term(l, t, 2), mask: 32'h0000_0F0F, reset: 32'd0});
      end
    end
  endfunction

  function automatic bit is_term_or_stage(logic [15:0] addr);
    return addr >= 16'h1000 || (addr >= 16'h0100 && addr < 16'h0200);
  endfunction

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] written [$];
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    logic [15:0] unmapped [$];
    logic [15:0] read_only [$];
    logic [31:0] keep;
    longint      time_value;
    longint      low;
    longint      high;
    bit          write_first;
    logic [31:0] read_value;
    longint      write_edge;
    longint      read_edge;
    logic [3:0]  strobes [8];
    logic [12:0] bad_periods [4];

    strobes     = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'h7, 4'hE};
    bad_periods = '{13'h0FFF, 13'h1681, 13'h0000, 13'h1FFF};
    build_rw_regs();

    // Reset values
    expect_rd(A_ID, {16'h5D70, 8'(N_TERMS), 8'h01}, '1, "ID");
    expect_rd(A_CTRL, 32'd0, '1, "CTRL");
    expect_rd(A_STATUS, 32'd0, '1, "STATUS");
    expect_rd(A_LANE_LOCK, 32'd0, '1, "LANE_LOCK");
    expect_rd(A_TRIG_COUNT, 32'd0, '1, "TRIG_COUNT");
    expect_rd(A_TIME_HI, 32'd0, '1, "TIME_HI");
    expect_rd(A_EVT_STATUS, 32'd0, '1, "EVT_STATUS");
    expect_rd(A_GROUP_STATUS, 32'd0, '1, "GROUP_STATUS");
    foreach (rw_regs[i]) expect_rd(rw_regs[i].addr, rw_regs[i].reset, '1, "reset value");
    for (int l = 0; l < 16; l++) begin
      expect_rd(a_lane_ctrl(l), 32'h1400_0000, '1, "LANE_CTRL reset");
      expect_rd(a_lane_status(l), 32'd0, '1, "LANE_STATUS reset");
      expect_rd(a_lane_depth(l), 32'd0, '1, "LANE_DEPTH reset");
    end
    for (int g = 0; g < 4; g++) expect_rd(a_hist_status(g), 32'd0, 32'hFFFF_FF00, "HIST_STATUS reset");

    // Write every RW register, then read them all back
    foreach (rw_regs[i]) begin
      value = rng.next();
      written.push_back(value);
      wr(rw_regs[i].addr, value);
    end
    foreach (rw_regs[i]) expect_rd(rw_regs[i].addr, written[i] & rw_regs[i].mask, '1, "read back");
    for (int l = 0; l < 16; l++) begin
      value = {3'd0, 13'(rand_range(32'h1000, 32'h1680)), 15'(rng.next()), 1'b0};
      wr(a_lane_ctrl(l), value);
      expect_rd(a_lane_ctrl(l), value & 32'h1FFF_0001, '1, "LANE_CTRL read back");
    end

    // Address bits 1 and 0 are ignored
    for (int b = 1; b < 4; b++) begin
      value = rng.next();
      wr(16'(a_stage(2, ST_ERR_MASK) + b), value);
      expect_rd(a_stage(2, ST_ERR_MASK), value, '1, "write with address bits 1:0 set");
      expect_rd(16'(a_stage(2, ST_ERR_MASK) + 4 - b), value, '1, "read with address bits 1:0 set");
    end

    // Write strobes other than 0xF
    keep = rng.next();
    wr(a_stage(4, ST_HIT_MASK0), keep);
    foreach (strobes[i]) begin
      axi_write(a_stage(4, ST_HIT_MASK0), ~keep, strobes[i], resp, done);
      if (!done || resp != SLVERR)
        fail($sformatf("write with wstrb %h: response %s, expected SLVERR", strobes[i], resp_name(resp)));
      axi_write(a_term(9, 1, 0), ~keep, strobes[i], resp, done);
      if (!done || resp != SLVERR)
        fail($sformatf("partition write with wstrb %h: response %s, expected SLVERR", strobes[i], resp_name(resp)));
    end
    expect_rd(a_stage(4, ST_HIT_MASK0), keep & hit_word_mask(0), '1, "after refused partial strobes");

    // PERIOD range of LANE_CTRL
    wr(a_lane_ctrl(6), 32'h1234_0001);
    foreach (bad_periods[i]) begin
      wr(a_lane_ctrl(6), {3'd0, bad_periods[i], 16'd0}, SLVERR);
    end
    expect_rd(a_lane_ctrl(6), 32'h1234_0001, '1, "after refused PERIOD");
    wr(a_lane_ctrl(6), 32'h1000_0000);
    expect_rd(a_lane_ctrl(6), 32'h1000_0000, '1, "PERIOD 0x1000");
    wr(a_lane_ctrl(6), 32'h1680_0000);
    expect_rd(a_lane_ctrl(6), 32'h1680_0000, '1, "PERIOD 0x1680");

    // Read-only registers
    read_only = '{A_ID, A_STATUS, A_LANE_LOCK, A_TRIG_COUNT, A_TIME_LO, A_TIME_HI, A_EVT_STATUS};
    read_only.push_back(a_lane_depth(0));
    read_only.push_back(a_lane_depth(15));
    read_only.push_back(a_hist_status(0));
    read_only.push_back(a_hist_status(3));
    read_only.push_back(a_hist(1, 0, 5));
    read_only.push_back(a_hist(2, 1, 200));
    read_only.push_back(a_event(0, 0));
    read_only.push_back(a_event(0, 1));
    read_only.push_back(a_event(255, 1));
    foreach (read_only[i]) wr(read_only[i], rng.next(), SLVERR);
    expect_rd(A_ID, {16'h5D70, 8'(N_TERMS), 8'h01}, '1, "ID after a write");
    expect_rd(A_STATUS, 32'd0, '1, "STATUS after a write");
    expect_rd(A_TRIG_COUNT, 32'd0, '1, "TRIG_COUNT after a write");
    expect_rd(A_EVT_STATUS, 32'd0, '1, "EVT_STATUS after a write");

    // CTRL is write-only and reads zero
    wr(A_CTRL, 32'hFFFF_FFF0);
    expect_rd(A_CTRL, 32'd0, '1, "CTRL");

    // Unmapped addresses
    unmapped = '{16'h0024, 16'h00FC, 16'h011C, 16'h01FC, 16'h0250, 16'h0264, 16'h02C0, 16'h02FC,
                 16'h0300, 16'h0500, 16'h07FC, 16'h5000, 16'h8000, 16'hFFFC, 16'h1008, 16'h200C,
                 16'h301C, 16'h1404, 16'h27FC, 16'h4308, 16'h4500};
    unmapped.push_back(16'(a_term(0, N_TERMS, 0)));
    unmapped.push_back(16'(a_term(13, N_TERMS, 2)));
    if (HIT_COUNT <= 64) unmapped.push_back(a_stage(1, ST_HIT_MASK2));
    if (HIT_COUNT <= 32) unmapped.push_back(a_stage(1, ST_HIT_MASK1));
    foreach (rw_regs[i]) rd(rw_regs[i].addr, written[i]);
    foreach (unmapped[i]) begin
      rd(unmapped[i], data, SLVERR);
      wr(unmapped[i], rng.next(), SLVERR);
    end
    foreach (rw_regs[i]) expect_rd(rw_regs[i].addr, written[i], '1, "after unmapped writes");

    // A read and a write presented together: the write goes first
    for (int n = 0; n < 6; n++) begin
      value    = rng.next();
      bfm_fast = 1'b1;
      fork
        wr(a_stage(3, ST_ERR_MASK), value);
        rd(a_stage(3, ST_ERR_MASK), read_value);
      join
      bfm_fast   = 1'b0;
      write_edge = write_accept_cycle;
      read_edge  = read_accept_cycle;
      if (read_value != value)
        fail($sformatf("read presented with a write to the same register: %08h, expected the written %08h", read_value, value));
      if (read_edge <= write_edge)
        fail($sformatf("read accepted in cycle %0d, write in %0d, expected the write first", read_edge, write_edge));
      clocks(n);
    end

    // TIME_LO counts clk cycles from the end of the core reset
    for (int n = 0; n < 4; n++) begin
      rd(A_TIME_LO, data);
      time_value = longint'(data);
      low        = read_accept_cycle - time_zero_cycle - 2;
      high       = read_response_cycle - time_zero_cycle + 2;
      if (time_value < low || time_value > high)
        fail($sformatf("TIME_LO %0d, expected %0d to %0d from the cycles since the core left reset", time_value, low, high));
      expect_rd(A_TIME_HI, 32'd0, '1, "TIME_HI below 2^32 cycles");
      clocks(rand_range(10, 300));
    end

    // ARM, HOLDOFF and DISARM
    arm();
    rd(A_STATUS, data);
    if (read_response_cycle <= write_accept_cycle + 32) begin
      if ((data & 32'h373) != 32'h3) fail($sformatf("STATUS %08h just after ARM, expected ARMED and HOLDOFF", data));
    end else if (read_accept_cycle > write_response_cycle + 32) begin
      if ((data & 32'h373) != 32'h1) fail($sformatf("STATUS %08h after ARM, expected ARMED", data));
    end
    clocks(40);
    expect_rd(A_STATUS, 32'h0000_0001, 32'h0000_0373, "after the holdoff");
    disarm();
    expect_rd(A_STATUS, 32'h0000_0000, 32'h0000_0373, "after DISARM");
    wr(A_CTRL, CTRL_ARM | CTRL_DISARM);
    expect_rd(A_STATUS, 32'h0000_0000, 32'h0000_0373, "after ARM and DISARM together");

    test_read_stages();
  endtask

  // --------------------------------------------------------------------------
  // Traffic helpers
  // --------------------------------------------------------------------------
  sdt_tb_source lane_source [16];
  sdt_tb_stream sched_streams [$];
  bit [15:0]    sched_lanes [$];
  logic [7:0]   sched_ids [$];
  bit           scheduler_on;

  initial scheduler_on = 1'b0;

  function automatic sdt_tb_stream data_stream(int lane, int comma_period);
    sdt_tb_source source;
    sdt_tb_stream stream;
    source            = new($sformatf("stream%0d", lane), rng.next(), comma_period);
    stream            = new(source);
    lane_source[lane] = source;
    return stream;
  endfunction

  function automatic real random_phase();
    return 40.0 * rng.uniform();
  endfunction

  task automatic start_data_lane(int lane, real rate, real ppm, real jitter_ui);
    lane_start(lane, data_stream(lane, 16), rate, ppm, jitter_ui, random_phase());
  endtask

  task automatic schedule(sdt_tb_stream stream, bit [15:0] lanes, logic [7:0] id);
    sched_streams.push_back(stream);
    sched_lanes.push_back(lanes);
    sched_ids.push_back(id);
  endtask

  task automatic clear_schedule();
    sched_streams.delete();
    sched_lanes.delete();
    sched_ids.delete();
  endtask

  // One pattern every spacing to spacing + 7 cycles, streams in turn
  task automatic run_scheduler(int spacing, int patterns);
    int k;
    k = 0;
    scheduler_on = 1'b1;
    for (int n = 0; n < patterns && scheduler_on; n++) begin
      clocks(spacing + rand_range(0, 7));
      expect_pattern(sched_lanes[k], send_pattern(sched_streams[k], sched_ids[k]));
      k = (k + 1) % sched_streams.size();
    end
    scheduler_on = 1'b0;
  endtask

  // A burst of K28.0 symbols, every one a hit of a K28.0 term
  function automatic int send_burst(sdt_tb_stream stream, int length);
    for (int n = 0; n < length; n++) stream.source.insert(8'h1C, 1'b1);
    return stream.next_index() - 1;
  endfunction

  localparam logic [31:0] K280_VALUE = 32'h0000_001C;
  localparam logic [31:0] K280_MASK  = 32'h0000_00FF;
  localparam logic [31:0] K280_K     = 32'h0000_0101;

  task automatic wait_trigger_count(int count, int limit);
    longint start;
    start = cycle;
    while (trig_cycles.size() < count && cycle - start < limit) @(posedge clk);
  endtask

  task automatic wait_status(logic [15:0] addr, logic [31:0] mask, logic [31:0] want, int limit, string what);
    logic [31:0] value;
    longint      start;
    start = cycle;
    forever begin
      rd(addr, value);
      if ((value & mask) == (want & mask)) return;
      if (cycle - start > limit) begin
        fail($sformatf("%s: %04h reads %08h after %0d cycles, expected %08h under mask %08h",
             what, addr, value, limit, want, mask));
        return;
      end
      clocks(10);
    end
  endtask

  function automatic int count_k285(int lane, longint from_word, longint to_word);
    int n;
    n = 0;
    foreach (gen[lane].tx[j])
      if (gen[lane].tx[j].k && gen[lane].tx[j].data == 8'hBC &&
          gen[lane].tx[j].last_word >= from_word && gen[lane].tx[j].last_word <= to_word) n++;
    return n;
  endfunction

  // --------------------------------------------------------------------------
  // Workload
  // --------------------------------------------------------------------------
  // Throughput is taken from frozen symbol histories: every delivered
  // symbol of a window must be the next sent one, and the figure is the
  // symbols delivered in order over the symbols sent from the window's first
  // to its last delivered one, over all 16 lanes. Latency is taken from
  // trig_out against the word that holds the completing symbol's last bit.
  // Deskew is by markers, with no programmed offset, so nothing is
  // subtracted from the latency.
  task automatic test_workload();
    real          rates [16];
    real          ppms  [16];
    real          phases [16];
    sdt_tb_stream streams [16];
    int           group_of [16];
    int           windows;
    logic [31:0]  value;
    hits_t        hits;
    int           total;

    rates  = '{1.0, 1.0625, 1.2288, 1.25, 1.25, 1.25, 1.3, 1.0, 1.2288, 1.2288, 1.2288, 1.2288, 1.0625, 1.3, 1.25, 1.0};
    ppms   = '{250.0, -200.0, 150.0, -300.0, 100.0, 100.0, 300.0, -300.0, -120.0, -120.0, -120.0, -120.0, 50.0, -250.0, 0.0, 280.0};
    phases = '{3.0, 11.0, 27.5, 33.1, 3.0, 25.3, 7.7, 19.2, 1.0, 18.6, 30.2, 9.9, 14.4, 36.6, 22.2, 5.5};
    foreach (group_of[l]) group_of[l] = -1;
    group_of[4] = 0;
    group_of[5] = 0;
    for (int l = 8; l < 12; l++) group_of[l] = 1;

    for (int l = 0; l < 16; l++) begin
      if (l == 5) streams[l] = streams[4];
      else if (l > 8 && l < 12) streams[l] = streams[8];
      else streams[l] = data_stream(l, 16);
      lane_start(l, streams[l], rates[l], ppms[l], 0.2, phases[l]);
    end

    hits = '0;
    for (int l = 0; l < 16; l++) begin
      lane_enable(l, 1'b1);
      set_pattern_term(l, 0, 8'(8'h20 + (group_of[l] >= 0 ? 16 + group_of[l] : l)));
      hits |= hit_bit(l, 0);
      if (group_of[l] >= 0) wr(a_lane_group(l), 32'h10 | group_of[l]);
    end
    wr(a_group_ctrl(0), 32'h17C);
    wr(a_group_ctrl(1), 32'h17C);
    set_stage(0, hits, 32'd0, 1, 0, 1'b0);
    set_seq_cfg(0, 1'b1, 1'b1);

    wait_lock(16'hFFFF);
    streams[4].source.set_marker(8'h7C, 1'b1, 96);
    streams[8].source.set_marker(8'h7C, 1'b1, 96);
    wait_status(A_GROUP_STATUS, 32'h0000_0F03, 32'h0000_0003, 1500, "groups 0 and 1 aligned");

    arm();
    clocks(40);
    clear_events();
    expected.delete();

    clear_schedule();
    for (int l = 0; l < 16; l++) begin
      if (l == 5 || l > 8 && l < 12) continue;
      schedule(streams[l], (l == 4) ? 16'h0030 : (l == 8) ? 16'h0F00 : 16'(1 << l),
               8'(8'h20 + (group_of[l] >= 0 ? 16 + group_of[l] : l)));
    end

    windows = 0;
    fork
      run_scheduler(40, 160);
      begin
        for (int w = 0; w < 1; w++) begin
          wait_status(A_STATUS, 32'h100, 32'h100, 3000, "history frozen by a trigger");
          history_offset_known = 1'b0;
          read_history(4'hF);
          for (int l = 0; l < 16; l++) history_lane(l, 1'b1);
          windows++;
          wr(A_CTRL, CTRL_HIST_RELEASE);
          clocks(300);
        end
        scheduler_on = 1'b0;
      end
    join
    settle(100);

    check_triggers("workload");
    total = trig_cycles.size();
    expect_rd(A_TRIG_COUNT, 32'(total), '1, "TRIG_COUNT");
    expect_rd(A_EVT_STATUS, {23'd0, total >= 256, 8'(total)}, 32'h1FF, "EVT_STATUS");
    for (int i = 0; i < total && i < 24; i++) begin
      expect_rd(a_event(i, 0), 32'(trig_times[i]), '1, $sformatf("event %0d time", i));
      expect_rd(a_event(i, 1), {expected[i].lanes, 16'(trig_times[i] >> 32)}, '1, $sformatf("event %0d lanes", i));
    end

    note($sformatf("%0d triggers, %0d history windows, %0d latencies judged, %0d excluded near word boundaries",
         total, windows, latency_count, latency_excluded));
    $display("FIGURE symbol_throughput_pct %0.2f",
             throughput_sent > 0 ? 100.0 * real'(throughput_good) / real'(throughput_sent) : 0.0);
    $display("FIGURE trigger_latency_cycles %0d", latency_high);
    $display("FIGURE trigger_latency_spread_cycles %0d", latency_high - latency_low);
    if (throughput_sent < 2000)
      fail($sformatf("only %0d symbols in the history windows", throughput_sent));
    if (latency_count < 50)
      fail($sformatf("only %0d trigger latencies judged", latency_count));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  localparam int RESET_CORE = 0;
  localparam int RESET_AXI  = 1;
  localparam int RESET_BOTH = 2;

  int first_access_done;
  int first_access_skipped;

  function automatic string reset_name(int kind);
    case (kind)
      RESET_CORE: return "rst_n";
      RESET_AXI:  return "aresetn";
      default:    return "both resets";
    endcase
  endfunction

  // Minimum length: 8 clk cycles for rst_n, 4 aclk cycles for aresetn
  task automatic reset_pulse(int kind);
    if (kind != RESET_AXI) core_reset_assert();
    if (kind != RESET_CORE) axi_reset_assert();
    #(8.0 * period_ns);
    if (kind != RESET_AXI) core_reset_release();
    if (kind != RESET_CORE) axi_reset_release();
  endtask

  // A write presented in the first aclk cycle after a reset ends
  task automatic first_access(logic [15:0] addr, string what);
    logic [31:0] value;
    logic [1:0]  resp;
    bit          done;
    bit          was_fast;
    value    = (addr >= 16'h1000) ? {3'd0, 13'(rand_range(32'h1000, 32'h1680)), 16'd0} : rng.next();
    was_fast = bfm_fast;
    bfm_fast = 1'b1;
    axi_write(addr, value, 4'hF, resp, done);
    bfm_fast = was_fast;
    if (!done || resp != OKAY)
      fail($sformatf("%s: write presented in the first aclk cycle after reset: response %s, expected OKAY",
           what, resp_name(resp)));
    expect_rd(addr, value, '1, {what, ": first write after reset"});
    first_access_done++;
  endtask

  function automatic realtime edge_time_of(longint edge_cycle);
    return last_clk_edge + real'(edge_cycle - cycle) * period_ns;
  endfunction

  task automatic transfer_duration(bit is_write, logic [15:0] addr, output int cycles);
    logic [31:0] data;
    longint      start;
    bfm_fast = 1'b1;
    start    = cycle;
    if (is_write) wr(addr, 32'h5A5A_A5A5);
    else rd(addr, data);
    cycles   = int'(cycle - start);
    bfm_fast = 1'b0;
  endtask

  // One point of the sweep: a transfer, cut by a reset delay clk cycles
  // after its valid rose
  task automatic sweep_point(int kind, bit is_write, logic [15:0] addr, logic [15:0] spare, int delay);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] now_value;
    logic [1:0]  resp;
    bit          done;
    bit          taken;
    int          handshakes;
    realtime     accepted;
    longint      accept_cycle;
    string       what;

    old_value = rng.next() | 32'h1;
    new_value = ~old_value;
    what      = $sformatf("%s %s %04h cut %0d cycles after valid", reset_name(kind), is_write ? "write" : "read",
                          addr, delay);
    wr(addr, old_value);
    handshakes = write_handshakes;
    bfm_fast   = 1'b1;
    fork
      begin
        accept_cycle = cycle + 100000;
        if (is_write) begin
          axi_write(addr, new_value, 4'hF, resp, done);
          if (done) accept_cycle = write_accept_cycle;
        end else begin
          axi_read(addr, data, resp, done);
          if (done) accept_cycle = read_accept_cycle;
        end
      end
      begin
        drive_point();
        #(real'(delay) * period_ns + period_ns * (0.05 + 0.1 * rng.uniform()));
        taken = write_handshakes != handshakes;
        reset_pulse(kind);
        if (!write_busy) first_access(spare, what);
        else first_access_skipped++;
      end
    join
    bfm_fast = 1'b0;
    wait_out_of_reset();

    accepted = edge_time_of(accept_cycle);
    rd(addr, now_value);
    case (kind)
      RESET_CORE, RESET_BOTH: begin
        if (kind == RESET_CORE && !done)
          fail($sformatf("%s: no response, expected OKAY or SLVERR", what));
        if (done && accepted > core_rise + 5.0 * period_ns) begin
          if (resp != OKAY) fail($sformatf("%s: accepted after the reset, response %s", what, resp_name(resp)));
          if (is_write && now_value != new_value)
            fail($sformatf("%s: accepted after the reset, register %08h, expected %08h", what, now_value, new_value));
          if (!is_write && data != 32'd0)
            fail($sformatf("%s: accepted after the reset, read %08h, expected the reset value 0", what, data));
        end else begin
          if (now_value != 32'd0)
            fail($sformatf("%s: register %08h after the core reset, expected 0", what, now_value));
          if (!is_write && done && resp == OKAY && data != old_value)
            fail($sformatf("%s: OKAY with %08h, expected %08h", what, data, old_value));
        end
      end
      default: begin
        if (done && resp != OKAY)
          fail($sformatf("%s: response %s, expected OKAY or none", what, resp_name(resp)));
        if (is_write && done && now_value != new_value)
          fail($sformatf("%s: write answered OKAY, register %08h, expected %08h", what, now_value, new_value));
        if (is_write && !done && taken && now_value != new_value && now_value != old_value)
          fail($sformatf("%s: register %08h, expected the old %08h or the new %08h in full", what, now_value,
               old_value, new_value));
        if (is_write && !taken && now_value != old_value)
          fail($sformatf("%s: no write handshake, register %08h, expected the old %08h", what, now_value, old_value));
        if (!is_write && now_value != old_value)
          fail($sformatf("%s: register %08h after a read, expected %08h", what, now_value, old_value));
        if (!is_write && done && data != old_value)
          fail($sformatf("%s: read %08h, expected %08h", what, data, old_value));
      end
    endcase
  endtask

  task automatic check_reset_values(string what);
    expect_rd(A_STATUS, 32'd0, '1, {what, ": STATUS"});
    expect_rd(A_TRIG_COUNT, 32'd0, '1, {what, ": TRIG_COUNT"});
    expect_rd(A_EVT_STATUS, 32'd0, '1, {what, ": EVT_STATUS"});
    expect_rd(A_SEQ_CFG, 32'd0, '1, {what, ": SEQ_CFG"});
    expect_rd(a_stage(0, ST_HIT_MASK0), 32'd0, '1, {what, ": HIT_MASK0"});
    expect_rd(a_lane_ctrl(2), 32'h1400_0000, '1, {what, ": LANE_CTRL"});
    expect_rd(a_term(1, 0, 0), 32'd0, '1, {what, ": TERM_VALUE"});
    expect_rd(a_lane_group(0), 32'd0, '1, {what, ": LANE_GROUP"});
    expect_rd(A_LANE_LOCK, 32'd0, '1, {what, ": LANE_LOCK"});
    expect_rd(A_GROUP_STATUS, 32'd0, '1, {what, ": GROUP_STATUS"});
  endtask

  task automatic traffic_for_resets();
    hits_t hits;
    hits = '0;
    for (int l = 0; l < 4; l++) begin
      lane_enable(l, 1'b1);
      set_pattern_term(l, 0, 8'(8'h20 + l));
      hits |= hit_bit(l, 0);
    end
    set_stage(0, hits, 32'd0, 1, 0, 1'b0);
    set_seq_cfg(0, 1'b1, 1'b0);
    wait_lock(16'h000F);
    arm();
    clocks(40);
  endtask

  task automatic test_resets();
    int          duration [2][2];
    logic [15:0] targets [2];
    logic [15:0] spares [2];
    logic [31:0] before_count;
    logic [31:0] before_time;
    logic [31:0] value;
    logic [31:0] term_value;
    int          triggers_before;
    int          low_count;
    int          high_count;

    first_access_done    = 0;
    first_access_skipped = 0;

    // Both from the start state, then an access in the first cycle after
    reset_phase();
    reset_pulse(RESET_BOTH);
    first_access(a_stage(5, ST_HIT_MASK0), "both resets from the start state");
    check_reset_values("after both resets");

    // Mid-traffic with repeated triggers
    for (int l = 0; l < 4; l++) start_data_lane(l, (l % 2 == 0) ? 1.25 : 1.0625, 100.0 * l - 150.0, 0.2);
    clear_schedule();
    for (int l = 0; l < 4; l++) schedule(lane_stream[l], 16'(1 << l), 8'(8'h20 + l));
    traffic_for_resets();
    term_value = pattern_value(8'h21);

    fork
      run_scheduler(25, 100000);
      begin
        wait_trigger_count(3, 2000);
        if (trig_cycles.size() < 3) fail("no triggers before the resets in traffic");

        // aresetn alone keeps the core running
        rd(A_TRIG_COUNT, before_count);
        rd(A_TIME_LO, before_time);
        triggers_before = trig_cycles.size();
        reset_phase();
        reset_pulse(RESET_AXI);
        first_access(a_lane_ctrl(7), "aresetn in traffic");
        wait_out_of_reset();
        clocks(200);
        expect_rd(A_STATUS, 32'h1, 32'h3, "engine still armed after aresetn");
        expect_rd(a_term(1, 0, 0), term_value, '1, "term kept over aresetn");
        expect_rd(A_SEQ_CFG, 32'h10, '1, "SEQ_CFG kept over aresetn");
        expect_rd(A_LANE_LOCK, 32'h000F, 32'h000F, "lanes still locked after aresetn");
        rd(A_TRIG_COUNT, value);
        if (value <= before_count || trig_cycles.size() <= triggers_before)
          fail($sformatf("TRIG_COUNT %0d after aresetn, %0d before: triggers stopped", value, before_count));
        low_count  = 0;
        high_count = 0;
        foreach (trig_cycles[i]) begin
          if (trig_cycles[i] < read_accept_cycle - 4) low_count++;
          if (trig_cycles[i] <= read_response_cycle + 4) high_count++;
        end
        if (value < low_count || value > high_count)
          fail($sformatf("TRIG_COUNT %0d, expected %0d to %0d from the triggers seen around the read", value,
               low_count, high_count));
        rd(A_TIME_LO, value);
        if (value <= before_time) fail($sformatf("TIME_LO %0d after aresetn, %0d before", value, before_time));

        // rst_n alone clears the core
        reset_phase();
        reset_pulse(RESET_CORE);
        first_access(a_stage(6, ST_HIT_MASK0), "rst_n in traffic");
        wait_out_of_reset();
        scheduler_on = 1'b0;
      end
    join
    clocks(100);
    expect_rd(A_STATUS, 32'd0, '1, "after rst_n in traffic: STATUS");
    expect_rd(A_TRIG_COUNT, 32'd0, '1, "after rst_n in traffic: TRIG_COUNT");
    expect_rd(A_EVT_STATUS, 32'd0, '1, "after rst_n in traffic: EVT_STATUS");
    expect_rd(a_term(1, 0, 0), 32'd0, '1, "after rst_n in traffic: TERM_VALUE");
    expect_rd(A_LANE_LOCK, 32'd0, '1, "after rst_n in traffic: LANE_LOCK");
    rd(A_TIME_LO, value);
    if (value > 32'(read_response_cycle - time_zero_cycle + 2))
      fail($sformatf("TIME_LO %0d after rst_n, expected a restart from zero", value));

    // Both in traffic
    clear_events();
    traffic_for_resets();
    fork
      run_scheduler(25, 100000);
      begin
        wait_trigger_count(2, 2000);
        reset_phase();
        reset_pulse(RESET_BOTH);
        first_access(a_stage(7, ST_HIT_MASK0), "both resets in traffic");
        wait_out_of_reset();
        scheduler_on = 1'b0;
      end
    join
    check_reset_values("after both resets in traffic");
    for (int l = 0; l < 4; l++) gen_on[l] = 1'b0;

    // Sweep the assertion over every cycle of a write and a read
    targets[0] = a_stage(1, ST_HIT_MASK0);
    targets[1] = a_term(5, 1, 0);
    spares[0]  = a_stage(6, ST_ERR_MASK);
    spares[1]  = a_lane_ctrl(9);
    for (int t = 0; t < 2; t++) begin
      transfer_duration(1'b1, targets[t], duration[t][1]);
      transfer_duration(1'b0, targets[t], duration[t][0]);
    end
    note($sformatf("transfer lengths in clk cycles: top write %0d read %0d, partition write %0d read %0d",
         duration[0][1], duration[0][0], duration[1][1], duration[1][0]));
    for (int kind = 0; kind < 3; kind++)
      for (int t = 0; t < 2; t++)
        for (int is_write = 0; is_write < 2; is_write++)
          for (int delay = 0; delay <= duration[t][is_write] + 2; delay++)
            sweep_point(kind, is_write[0], targets[t], spares[t], delay);
    note($sformatf("%0d accesses in the first cycle after a reset, %0d left out with the bus busy",
         first_access_done, first_access_skipped));

    // Responses given before a core reset are held until taken
    for (int n = 0; n < 2; n++) begin
      held_response_over_core_reset(1'b0, a_stage(2, ST_COUNT));
      held_response_over_core_reset(1'b1, a_stage(3, ST_TIMEOUT));
    end

    // Each reset alone and both together from random start states
    build_rw_regs();
    for (int kind = 0; kind < 3; kind++)
      for (int n = 0; n < 2; n++)
        reset_from_random_state(kind);

    reset_at_trigger();

    // Writes whose readies meet valids already taken low by aresetn
    dropped_write(a_stage(4, ST_TIMEOUT), 32'h00FF_FFFF);
    dropped_write(a_term(13, 1, 0), '1);
  endtask

  task automatic dropped_write(logic [15:0] addr, logic [31:0] mask);
    logic [31:0] old_value;
    string       what;
    old_value = rng.next() & mask;
    what      = $sformatf("write %04h dropped by aresetn at its ready", addr);
    wr(addr, old_value);
    drop_at_ready(1'b1, addr, ~old_value & mask, what);
    expect_rd(addr, old_value, '1, {what, ": register"});
  endtask

  // A term at its reset value hits on every symbol of a locked lane, so with
  // REARM the engine triggers about every other cycle. The core reset is
  // placed to begin two or three cycles after a seen trigger, so that the
  // outputs must clear in the cycle of a trigger.
  task automatic reset_at_trigger();
    start_data_lane(0, 1.25, 0.0, 0.0);
    for (int n = 0; n < 8; n++) begin
      lane_enable(0, 1'b1);
      wait_lock(16'h0001);
      set_stage(0, hit_bit(0, 0), 32'd0, 1, 0, 1'b0);
      set_seq_cfg(0, 1'b1, 1'b0);
      arm();
      clocks(40);
      @(negedge clk);
      while (trig_out !== 1'b1) @(negedge clk);
      clocks(2 + n % 2);
      #(period_ns * 0.2);
      core_reset_assert();
      #(8.0 * period_ns);
      core_reset_release();
      first_access(a_lane_ctrl(5), "rst_n at a trigger");
      wait_out_of_reset();
    end
    gen_on[0] = 1'b0;
  endtask

  // Random register contents, two lanes running and the engine armed or not,
  // then a reset at its minimum length and a write in the first cycle after
  // it. A core reset returns every register to its reset value, and an
  // AXI4-Lite reset alone keeps them.
  task automatic reset_from_random_state(int kind);
    int          picks [$];
    int          found [$];
    logic [31:0] values [$];
    int          index;
    int          lanes [2];
    int          last;
    bit          rearm;
    bit          freeze;
    bit          armed_before;
    string       what;

    what = $sformatf("%s from a random start state", reset_name(kind));
    disarm();
    for (int n = 0; n < 12; n++) begin
      index = rand_range(1, rw_regs.size() - 1);
      found = picks.find(x) with (x == index);
      if (found.size() != 0) continue;
      picks.push_back(index);
      values.push_back(rng.next() & rw_regs[index].mask);
      wr(rw_regs[index].addr, values[values.size() - 1]);
    end
    last   = rand_range(0, 7);
    rearm  = rand_range(0, 1) == 1;
    freeze = rand_range(0, 1) == 1;
    set_seq_cfg(last, rearm, freeze);
    lanes[0] = rand_range(0, 7);
    lanes[1] = rand_range(8, 15);
    foreach (lanes[i]) begin
      start_data_lane(lanes[i], (rand_range(0, 1) == 1) ? 1.25 : 1.0625, 0.0, 0.2);
      lane_enable(lanes[i], 1'b1);
    end
    armed_before = rand_range(0, 1) == 1;
    if (armed_before) arm();
    clocks(rand_range(0, 400));

    reset_phase();
    reset_pulse(kind);
    first_access(a_lane_ctrl(lanes[1] ^ 1), what);
    wait_out_of_reset();

    if (kind == RESET_AXI) begin
      foreach (picks[i]) expect_rd(rw_regs[picks[i]].addr, values[i], '1, {what, ": register kept"});
      expect_rd(A_SEQ_CFG, {26'd0, freeze, rearm, 1'b0, 3'(last)}, '1, {what, ": SEQ_CFG kept"});
      expect_rd(a_lane_ctrl(lanes[0]), lane_ctrl_value(lanes[0], 1'b1), '1, {what, ": LANE_CTRL kept"});
      if (!armed_before) expect_rd(A_STATUS, 32'd0, 32'h1, {what, ": engine still disarmed"});
    end else begin
      foreach (picks[i]) expect_rd(rw_regs[picks[i]].addr, rw_regs[picks[i]].reset, '1, {what, ": reset value"});
      check_reset_values(what);
      expect_rd(a_lane_ctrl(lanes[0]), 32'h1400_0000, '1, {what, ": LANE_CTRL"});
      expect_rd(a_lane_depth(lanes[0]), 32'd0, '1, {what, ": LANE_DEPTH"});
    end

    disarm();
    foreach (lanes[i]) begin
      lane_enable(lanes[i], 1'b0);
      gen_on[lanes[i]] = 1'b0;
    end
  endtask

  // A transfer answered before rst_n falls keeps its response, read data
  // included, while the master holds its ready low through the core reset.
  task automatic held_response_over_core_reset(bit is_write, logic [15:0] addr);
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  resp;
    string       what;
    bit          taken;

    taken = 1'b0;
    value = {16'd0, 16'(rng.next())} | 32'h1;
    what  = $sformatf("%s %04h answered before rst_n and held", is_write ? "write" : "read", addr);
    wr(addr, is_write ? ~value : value);

    drive_point();
    if (is_write) begin
      s_axi_awaddr  = addr;
      s_axi_awvalid = 1'b1;
      s_axi_wdata   = value;
      s_axi_wstrb   = 4'hF;
      s_axi_wvalid  = 1'b1;
      s_axi_bready  = 1'b0;
    end else begin
      s_axi_araddr  = addr;
      s_axi_arvalid = 1'b1;
      s_axi_rready  = 1'b0;
    end
    for (int step = 0; step < 100; step++) begin
      sample_point();
      if (is_write ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1) break;
      taken = taken | (is_write ? s_axi_awready === 1'b1 : s_axi_arready === 1'b1);
      drive_point();
      if (taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_arvalid = 1'b0;
      end
    end
    data = s_axi_rdata;
    resp = is_write ? s_axi_bresp : s_axi_rresp;
    if ((is_write ? s_axi_bvalid : s_axi_rvalid) !== 1'b1 || resp != OKAY || (!is_write && data != value))
      fail($sformatf("%s: response %s data %08h before the reset, expected OKAY with %08h", what, resp_name(resp),
           data, value));

    // The slave stays out of reset, so the response must still stand after
    // the core has entered and left reset.
    reset_phase();
    core_reset_assert();
    #(8.0 * period_ns);
    core_reset_release();
    while ($realtime <= core_rise + 7.0 * period_ns) @(posedge clk);
    drive_point();
    if (is_write) begin
      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY)
        fail($sformatf("%s: bvalid %b bresp %b after the core reset, expected the held OKAY", what, s_axi_bvalid,
             s_axi_bresp));
      s_axi_bready = 1'b1;
      drive_point();
      s_axi_bready = 1'b0;
    end else begin
      if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== OKAY || s_axi_rdata !== value)
        fail($sformatf("%s: rvalid %b rresp %b rdata %08h after the core reset, expected the held OKAY with %08h",
             what, s_axi_rvalid, s_axi_rresp, s_axi_rdata, value));
      s_axi_rready = 1'b1;
      drive_point();
      s_axi_rready = 1'b0;
    end
    wait_out_of_reset();
    expect_rd(addr, 32'd0, '1, {what, ": register after the core reset"});
  endtask

  // --------------------------------------------------------------------------
  // Read stages
  // --------------------------------------------------------------------------
  // Registers of every region of the east strip, with the value that each
  // must read. Each read is also timed against the latency of its class.
  typedef struct {
    logic [15:0] addr;
    logic [31:0] mask;
    logic [31:0] value;
    bit          writable;
  } model_reg_t;

  model_reg_t model_regs [$];

  function automatic logic [31:0] model_write_value(int i);
    if (model_regs[i].addr >= 16'h1000)
      return {3'd0, 13'(rand_range(32'h1000, 32'h1680)), 16'd0};
    return rng.next();
  endfunction

  task automatic model_read(int i, string what);
    logic [31:0] data;
    longint      low;
    longint      high;
    rd(model_regs[i].addr, data);
    if (model_regs[i].addr == A_TIME_LO) begin
      low  = read_accept_cycle - time_zero_cycle - 2;
      high = read_response_cycle - time_zero_cycle + 2;
      if (longint'(data) < low || longint'(data) > high)
        fail($sformatf("%s: TIME_LO %0d, expected %0d to %0d", what, data, low, high));
    end else if (data != model_regs[i].value) begin
      fail($sformatf("%s: %04h reads %08h, expected %08h", what, model_regs[i].addr, data, model_regs[i].value));
    end
    judge_read_latency(model_regs[i].addr, what);
  endtask

  task automatic test_read_stages();
    int          order [$];
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    realtime     accepted;
    string       what;
    bit          met_write;

    model_regs.delete();
    model_regs.push_back('{addr: A_ID, mask: '1, value: {16'h5D70, 8'(N_TERMS), 8'h01}, writable: 1'b0});
    model_regs.push_back('{addr: A_CTRL, mask: '1, value: 32'd0, writable: 1'b0});
    model_regs.push_back('{addr: A_STATUS, mask: '1, value: 32'd0, writable: 1'b0});
    model_regs.push_back('{addr: A_LANE_LOCK, mask: '1, value: 32'd0, writable: 1'b0});
    model_regs.push_back('{addr: A_TRIG_COUNT, mask: '1, value: 32'd0, writable: 1'b0});
    model_regs.push_back('{addr: A_SEQ_CFG, mask: 32'h0000_0037, value: 32'd0, writable: 1'b1});
    model_regs.push_back('{addr: A_TIME_LO, mask: '1, value: 32'd0, writable: 1'b0});
    model_regs.push_back('{addr: A_TIME_HI, mask: '1, value: 32'd0, writable: 1'b0});
    model_regs.push_back('{addr: A_EVT_STATUS, mask: '1, value: 32'd0, writable: 1'b0});
    model_regs.push_back('{addr: A_GROUP_STATUS, mask: '1, value: 32'd0, writable: 1'b0});
    for (int l = 0; l < 16; l++) begin
      model_regs.push_back('{addr: a_lane_group(l), mask: 32'h0000_0013, value: 32'd0, writable: 1'b1});
      model_regs.push_back('{addr: a_lane_depth(l), mask: '1, value: 32'd0, writable: 1'b0});
    end
    for (int g = 0; g < 4; g++) begin
      model_regs.push_back('{addr: a_group_ctrl(g), mask: 32'h0000_01FF, value: 32'd0, writable: 1'b1});
      model_regs.push_back('{addr: a_lane_ctrl(5 * g), mask: 32'h1FFF_0001, value: 32'd0, writable: 1'b1});
    end
    model_regs.push_back('{addr: a_stage(0, ST_ERR_MASK), mask: '1, value: 32'd0, writable: 1'b1});
    model_regs.push_back('{addr: a_stage(7, ST_COUNT), mask: 32'h0000_FFFF, value: 32'd0, writable: 1'b1});

    // Every region back to back, in random order
    bfm_fast = 1'b1;
    foreach (model_regs[i]) begin
      if (!model_regs[i].writable) continue;
      value = model_write_value(i);
      wr(model_regs[i].addr, value);
      model_regs[i].value = value & model_regs[i].mask;
    end
    for (int round = 0; round < 3; round++) begin
      order.delete();
      foreach (model_regs[i]) order.insert(rand_range(0, order.size()), i);
      foreach (order[i]) model_read(order[i], "back to back");
    end

    // Each register right after its write, then a register elsewhere
    order.delete();
    foreach (model_regs[i]) if (model_regs[i].writable) order.insert(rand_range(0, order.size()), i);
    foreach (order[i]) begin
      value = model_write_value(order[i]);
      wr(model_regs[order[i]].addr, value);
      model_regs[order[i]].value = value & model_regs[order[i]].mask;
      model_read(order[i], "right after its write");
      model_read(rand_range(0, model_regs.size() - 1), "after a write elsewhere");
    end

    // The read classes that hold no model register: the event log, the
    // history words and HIST_STATUS of each partition
    for (int n = 0; n < 4; n++) begin
      rd(a_event(17 + n, 0), data);
      judge_read_latency(a_event(17 + n, 0), "event log, lower word");
      rd(a_event(17 + n, 1), data);
      judge_read_latency(a_event(17 + n, 1), "event log, kept upper word");
      rd(a_event(90 + n, 1), data);
      judge_read_latency(a_event(90 + n, 1), "event log, upper word alone");
    end
    for (int g = 0; g < 4; g++) begin
      rd(a_hist_status(g), data);
      judge_read_latency(a_hist_status(g), "HIST_STATUS");
      for (int n = 0; n < 8; n++) begin
        rd(a_hist(g, n % 2, 31 * n), data);
        judge_read_latency(a_hist(g, n % 2, 31 * n), "history word");
      end
    end

    // History reads of partition 3 swept ahead of its write pointer, so that
    // one meets the write of its word and takes a cycle more
    met_write = 1'b0;
    for (int k = 0; k < 64; k++) begin
      rd(a_hist_status(3), value);
      rd(a_hist(3, 1, (int'(value[7:0]) + k) % 256), data);
      judge_read_latency(a_hist(3, 1, (int'(value[7:0]) + k) % 256), "history word ahead of the write pointer");
      if (read_aclk_cycles() == read_latency_of(a_hist(3, 1, 0)) + 1) met_write = 1'b1;
    end
    if (!met_write) fail("no history read ahead of the write pointer took the extra cycle of a read that meets a write");

    // A top register read cut by each reset in each of its cycles
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay <= 2 * READ_LATENCY + 6; delay++) begin
        what = $sformatf("ID read cut by %s %0d cycles after valid", reset_name(kind), delay);
        fork
          axi_read(A_ID, data, resp, done);
          begin
            drive_point();
            #(real'(delay) * period_ns + period_ns * (0.05 + 0.1 * rng.uniform()));
            reset_pulse(kind);
          end
        join
        accepted = edge_time_of(read_accept_cycle);
        if (kind == RESET_CORE && !done)
          fail($sformatf("%s: no response, expected OKAY or SLVERR", what));
        if (done && resp == OKAY && data != model_regs[0].value)
          fail($sformatf("%s: OKAY with %08h, expected %08h", what, data, model_regs[0].value));
        if (done && resp == SLVERR && data != 32'd0)
          fail($sformatf("%s: SLVERR with data %08h, expected zero", what, data));
        if (done && resp != OKAY && (kind == RESET_AXI || accepted > core_rise + 4.0 * period_ns))
          fail($sformatf("%s: response %s, expected OKAY", what, resp_name(resp)));
        wait_out_of_reset();
        expect_rd(A_ID, model_regs[0].value, '1, {what, ": ID afterwards"});
        expect_rd(A_STATUS, 32'd0, '1, {what, ": STATUS afterwards"});
      end
    end
    bfm_fast = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Writes while armed
  // --------------------------------------------------------------------------
  task automatic test_armed_writes();
    logic [15:0] locked [$];
    logic [31:0] values [$];
    logic [31:0] value;
    sdt_tb_stream stream;
    int           index;

    // Lane 0 in a group with lane 1, which trails by 12 symbols, so lane 0
    // waits in a deep deskew buffer
    stream = data_stream(0, 16);
    lane_source[0].zero_percent = 60;
    lane_start(0, stream, 1.0, 120.0, 0.2, 2.0);
    lane_start(1, stream, 1.0, 120.0, 0.2, 2.0 + 12.4 * 55.0);
    start_data_lane(6, 1.25, -80.0, 0.2);
    for (int l = 0; l < 2; l++) begin
      lane_enable(l, 1'b1);
      wr(a_lane_group(l), 32'h12);
    end
    lane_enable(6, 1'b1);
    wr(a_group_ctrl(2), 32'h17C);
    set_stage(0, hit_bit(0, 0), 32'd0, 1, 0, 1'b0);
    set_seq_cfg(0, 1'b0, 1'b0);
    wait_lock(16'h0043);
    stream.source.set_marker(8'h7C, 1'b1, 64);
    wait_status(A_GROUP_STATUS, 32'h0000_0404, 32'h0000_0004, 1500, "group 2 aligned");
    clocks(20);
    rd(a_lane_depth(0), value);
    if (value[4:0] < 5 || value[4:0] > 16)
      fail($sformatf("LANE_DEPTH of the leading lane %0d, expected about 9 for a 12-symbol skew", value[4:0]));

    // Half-written term: value 0 and full mask hits on four D0.0 in a row
    wr(a_term(0, 0, 2), 32'h0000_0F00);
    wr(a_term(0, 0, 0), 32'h0000_0000);
    clear_events();
    wr(a_term(0, 0, 1), 32'hFFFF_FFFF);
    clocks(60);
    bfm_fast = 1'b1;
    wr(a_term(0, 0, 0), pattern_value(8'h40));
    arm();
    bfm_fast = 1'b0;
    wr(a_term(0, 0, 2), PATTERN_K, SLVERR);
    clocks(400);
    if (trig_cycles.size() != 0)
      fail($sformatf("trigger in cycle %0d from a term written before ARM", trig_cycles[0]));

    // Locked registers refuse writes while armed
    locked.push_back(A_SEQ_CFG);
    for (int s = 0; s < 8; s++) begin
      locked.push_back(a_stage(s, ST_HIT_MASK0));
      if (HIT_COUNT > 32) locked.push_back(a_stage(s, ST_HIT_MASK1));
      if (HIT_COUNT > 64) locked.push_back(a_stage(s, ST_HIT_MASK2));
      locked.push_back(a_stage(s, ST_ERR_MASK));
      locked.push_back(a_stage(s, ST_COUNT));
      locked.push_back(a_stage(s, ST_TIMEOUT));
      locked.push_back(a_stage(s, ST_MODE));
    end
    for (int l = 0; l < 16; l++) locked.push_back(a_lane_group(l));
    for (int g = 0; g < 4; g++) locked.push_back(a_group_ctrl(g));
    for (int l = 0; l < 16; l += 5)
      for (int t = 0; t < N_TERMS; t++)
        for (int w = 0; w < 3; w++) locked.push_back(a_term(l, t, w));
    foreach (locked[i]) begin
      rd(locked[i], value);
      values.push_back(value);
    end
    foreach (locked[i]) wr(locked[i], ~values[i], SLVERR);
    expect_rd(A_STATUS, 32'h1, 32'h1, "still armed");
    foreach (locked[i]) expect_rd(locked[i], values[i], '1, "locked while armed");

    // Registers that stay open while armed
    wr(a_lane_ctrl(9), 32'h1300_0000);
    expect_rd(a_lane_ctrl(9), 32'h1300_0000, '1, "LANE_CTRL written while armed");
    wr(a_lane_status(0), 32'hFFFF_FFFF);
    wr(A_GROUP_STATUS, 32'h0000_0F00);

    // The completed term triggers
    wr(A_CTRL, CTRL_DISARM);
    wr(a_term(0, 0, 2), PATTERN_K);
    arm();
    clocks(40);
    clear_events();
    expected.delete();
    index = send_pattern(stream, 8'h40);
    expect_pattern(16'h0003, index);
    settle(120);
    check_triggers("completed term after ARM");
    expect_rd(A_STATUS, 32'h0, 32'h1, "disarmed by the trigger");

    // Writes succeed again once disarmed
    foreach (locked[i]) if (locked[i] >= 16'h1000) wr(locked[i], ~values[i]);
    wr(a_stage(7, ST_COUNT), 32'h1234);
    expect_rd(a_stage(7, ST_COUNT), 32'h1234, '1, "stage register written while disarmed");
  endtask

  // --------------------------------------------------------------------------
  // Deskew
  // --------------------------------------------------------------------------
  task automatic burst_phase(string what, sdt_tb_stream stream, bit [15:0] lanes, int bursts, int length = 24);
    int index;
    clear_events();
    expected.delete();
    for (int n = 0; n < bursts; n++) begin
      index = send_burst(stream, length);
      expect_pattern(lanes, index);
      clocks(2 * length + 22 + rand_range(0, 20));
    end
    settle(60);
    check_triggers(what);
  endtask

  task automatic check_ungrouped_depth(int lane);
    logic [31:0] value;
    rd(a_lane_depth(lane), value);
    if (value[4:0] > 1)
      fail($sformatf("LANE_DEPTH of ungrouped lane %0d is %0d, expected at most 1", lane, value[4:0]));
  endtask

  task automatic test_deskew();
    sdt_tb_stream group0;
    sdt_tb_stream group1;
    sdt_tb_stream group2;
    logic [31:0]  value;
    bit           flushed_seen;

    // Group 0: lanes 0 and 1 at 1.25 Gb/s, lane 1 4.0 ns (22 samples) late
    group0 = data_stream(0, 16);
    lane_start(0, group0, 1.25, 80.0, 0.2, 2.0);
    lane_start(1, group0, 1.25, 80.0, 0.2, 24.0);
    // Group 1: lanes 6 and 9 at 1.0 Gb/s in two partitions, lane 6 1.7 symbols late
    group1 = data_stream(6, 16);
    lane_start(6, group1, 1.0, -150.0, 0.2, 95.5);
    lane_start(9, group1, 1.0, -150.0, 0.2, 2.0);
    // Group 2: two rates in one group
    group2 = data_stream(12, 16);
    lane_start(12, group2, 1.0, 0.0, 0.1, 3.0);
    lane_start(13, group2, 1.3, 0.0, 0.1, 3.0);
    // Ungrouped
    start_data_lane(2, 1.3, 200.0, 0.2);
    start_data_lane(3, 1.0625, -250.0, 0.2);

    for (int l = 0; l < 16; l++) begin
      if (!(l inside {0, 1, 2, 3, 6, 9, 12, 13})) continue;
      lane_enable(l, 1'b1);
      set_term(l, 0, K280_VALUE, K280_MASK, K280_K);
    end
    set_pattern_term(0, 1, 8'h30);
    set_pattern_term(1, 1, 8'h30);
    set_pattern_term(6, 1, 8'h31);
    set_pattern_term(9, 1, 8'h31);
    set_pattern_term(2, 1, 8'h22);
    set_pattern_term(3, 1, 8'h23);
    wr(a_lane_group(0), 32'h10);
    wr(a_lane_group(1), 32'h10);
    wr(a_lane_group(6), 32'h11);
    wr(a_lane_group(9), 32'h11);
    wr(a_lane_group(12), 32'h12);
    wr(a_lane_group(13), 32'h12);
    for (int g = 0; g < 3; g++) wr(a_group_ctrl(g), 32'h17C);
    wait_lock(16'h324F);
    group0.source.set_marker(8'h7C, 1'b1, 96);
    group1.source.set_marker(8'h7C, 1'b1, 96);
    group2.source.set_marker(8'h7C, 1'b1, 48);
    wait_status(A_GROUP_STATUS, 32'h0000_0003, 32'h0000_0003, 1500, "groups 0 and 1 aligned");
    set_seq_cfg(0, 1'b1, 1'b0);

    // Grouped and ungrouped lanes together, which sets the latency reference
    set_stage(0, hit_bit(0, 1) | hit_bit(1, 1) | hit_bit(6, 1) | hit_bit(9, 1) | hit_bit(2, 1) | hit_bit(3, 1),
              32'd0, 1, 0, 1'b0);
    arm();
    clocks(40);
    clear_events();
    expected.delete();
    clear_schedule();
    schedule(group0, 16'h0003, 8'h30);
    schedule(group1, 16'h0240, 8'h31);
    schedule(lane_stream[2], 16'h0004, 8'h22);
    schedule(lane_stream[3], 16'h0008, 8'h23);
    fork
      run_scheduler(40, 24);
      repeat (6) begin
        check_ungrouped_depth(2);
        check_ungrouped_depth(3);
        clocks(50);
      end
    join
    settle(80);
    check_triggers("grouped and ungrouped lanes");

    // ALL over both lanes of group 0: 24 occurrences per burst of 24
    disarm();
    set_stage(0, hit_bit(0, 0) | hit_bit(1, 0), 32'd0, 24, 0, 1'b1);
    arm();
    clocks(40);
    fork
      burst_phase("group 0 at 1.25 Gb/s, ALL over both lanes", group0, 16'h0003, 8);
      begin
        flushed_seen = 1'b0;
        for (int n = 0; n < 8; n++) begin
          check_ungrouped_depth(2);
          check_ungrouped_depth(3);
          rd(A_GROUP_STATUS, value);
          if (value[10]) flushed_seen = 1'b1;
          if (value[9:8] != 2'b00 || value[1:0] != 2'b11)
            fail($sformatf("GROUP_STATUS %08h: groups 0 and 1 must stay aligned and never flush", value));
          wr(A_GROUP_STATUS, 32'h0000_0400);
          clocks(30);
        end
        if (!flushed_seen) fail("GROUP_STATUS.FLUSHED never set for group 2, whose lanes run at two rates");
      end
    join
    expect_rd(A_STATUS, 32'h1, 32'h1, "armed after REARM triggers");

    // ALL over group 1
    disarm();
    set_stage(0, hit_bit(6, 0) | hit_bit(9, 0), 32'd0, 24, 0, 1'b1);
    arm();
    clocks(40);
    burst_phase("group 1 at 1.0 Gb/s across partitions, ALL over both lanes", group1, 16'h0240, 8);

    // One burst short of the count gives no trigger
    disarm();
    set_stage(0, hit_bit(0, 0) | hit_bit(1, 0), 32'd0, 25, 0, 1'b1);
    arm();
    clocks(40);
    clear_events();
    void'(send_burst(group0, 24));
    clocks(150);
    if (trig_cycles.size() != 0) fail("ALL stage with COUNT 25 triggered on a burst of 24");
    expect_rd(A_GROUP_STATUS, 32'h0000_0003, 32'h0000_0303, "groups 0 and 1 aligned at the end");

    expect_rd(A_GROUP_STATUS, 32'h0000_0003, 32'h0000_0303, "groups 0 and 1 aligned at the end");

    // Full buffers: each partition a group, one member trailing by more
    // than 15 symbols, first the highest lane and then the lowest
    disarm();
    for (int l = 0; l < 16; l++) begin
      lane_enable(l, 1'b0);
      gen_on[l] = 1'b0;
    end
    for (int g = 0; g < 4; g++) wr(a_group_ctrl(g), 32'h0);
    deep_skew(3);
    deep_skew(0);
    unlocked_members();
    strip_skews();
    strip_marker_restarts();
    strip_overflow();
    every_lane_overflows();
    marker_skew(14, '{0, 3, 6, 9}, '{10, 10, 10, 10}, '{0, 0, 0, 0});
    marker_skew(14, '{0, 10, 0, 5}, '{0, 10, 5, 10}, '{0, 0, 0, 0});
    marker_skew(15, '{0, 4, 0, 10}, '{10, 10, 0, 10}, '{1, 1, 0, 0});
  endtask

  // At 1.02 Gb/s a symbol takes 53.9 samples, 1.35 cycles. The trailing
  // member runs 15.15 symbols late, so the leading members hold 15 or 16
  // symbols and at times wait with 16 for the trailing one. Its symbol
  // arrives 45.8 samples before the leading members' next, more than one
  // cycle, so no write meets a full buffer and the groups never flush. The
  // rate is not a whole number of samples per symbol, so the symbol that
  // waits at the head moves through every buffer entry. The leading lanes
  // share one jitter seed and the trailing lanes another, so all four
  // groups release each slot in the same cycle.
  task automatic deep_skew(int trailing);
    sdt_tb_stream stream;
    logic [31:0]  value;
    hits_t        hits;
    int           depth;
    real          symbol_samples;
    int unsigned  leading_seed;
    int unsigned  trailing_seed;
    string        what;

    what           = $sformatf("groups trailed by lane %0d of each partition at 15.15 symbols", trailing);
    stream         = new_stream($sformatf("deep%0d", trailing), 16);
    symbol_samples = 10.0 * real'(period_code(1.02)) / 1024.0;
    hits           = '0;
    for (int l = 0; l < 16; l++) begin
      set_term(l, 0, K280_VALUE, K280_MASK, K280_K);
      wr(a_lane_group(l), 32'h10 | (l / 4));
      hits |= hit_bit(l, 0);
    end
    for (int g = 0; g < 4; g++) wr(a_group_ctrl(g), 32'h17C);
    leading_seed  = rng.next() | 1;
    trailing_seed = rng.next() | 1;
    for (int l = 0; l < 16; l++)
      lane_start(l, stream, 1.02, 0.0, 0.2, (l % 4 == trailing) ? 3.0 + 15.15 * symbol_samples : 3.0,
                 (l % 4 == trailing) ? trailing_seed : leading_seed);
    for (int l = 0; l < 16; l++) lane_enable(l, 1'b1);
    wait_lock(16'hFFFF);
    stream.source.set_marker(8'h7C, 1'b1, 96);
    wait_status(A_GROUP_STATUS, 32'h0000_000F, 32'h0000_000F, 1500, {what, ": aligned"});
    clocks(20);
    wr(A_GROUP_STATUS, 32'h0000_0F00);

    set_stage(0, hits, 32'd0, 48, 0, 1'b1);
    set_seq_cfg(0, 1'b1, 1'b0);
    arm();
    clocks(40);
    fork
      burst_phase({what, ", ALL over 16 lanes"}, stream, 16'hFFFF, 6, 48);
      for (int n = 0; n < 4; n++) begin
        for (int l = 0; l < 16; l++) begin
          rd(a_lane_depth(l), value);
          depth = int'(value[4:0]);
          if ((l % 4 == trailing) ? depth > 1 : (depth < 14 || depth > 16))
            fail($sformatf("%s: LANE_DEPTH of lane %0d is %0d, expected %s", what, l, depth,
                 (l % 4 == trailing) ? "at most 1" : "14 to 16"));
        end
        clocks(20);
      end
    join
    expect_rd(A_GROUP_STATUS, 32'h0000_000F, 32'h0000_0F0F, {what, ": aligned and never flushed"});
    for (int l = 0; l < 16; l++)
      expect_rd(a_lane_status(l), 32'h1, 32'hFF00_0001, $sformatf("%s: lane %0d locked, CERR_COUNT zero", what, l));

    disarm();
    for (int l = 0; l < 16; l++) begin
      lane_enable(l, 1'b0);
      gen_on[l] = 1'b0;
    end
  endtask

  // A lane's phase sets where it drops its empty cycle, at 1.25 Gb/s once in
  // 11 cycles. Group g pairs lane 4g with lane 4g+1, which trails it by a
  // whole number of symbols plus a fraction. Phases are given in elevenths
  // of a symbol, so that the two empty cycles take different places.
  task automatic skew_round(real rate, int skew [4], int lead [4], int trail [4], output logic [31:0] status);
    sdt_tb_stream stream;
    real          symbol_samples;
    symbol_samples = 10.0 * real'(period_code(rate)) / 1024.0;
    stream         = new_stream("skew", 16);
    for (int g = 0; g < 4; g++) begin
      lane_start(4 * g, stream, rate, 0.0, 0.0, 4.75 + real'(lead[g]) * symbol_samples / 11.0);
      lane_start(4 * g + 1, stream, rate, 0.0, 0.0, 4.75 + (real'(skew[g]) + real'(trail[g]) / 11.0) * symbol_samples);
    end
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 2; i++) begin
        lane_enable(4 * g + i, 1'b1);
        wr(a_lane_group(4 * g + i), 32'h10 | g);
      end
      wr(a_group_ctrl(g), 32'h17C);
    end
    wait_lock(16'h3333);
    wr(A_GROUP_STATUS, 32'h0000_0F00);
    stream.source.set_marker(8'h7C, 1'b1, 96);
    clocks(1200);
    rd(A_GROUP_STATUS, status);
    for (int l = 0; l < 16; l++) begin
      if (!(l % 4 inside {0, 1})) continue;
      lane_enable(l, 1'b0);
      gen_on[l] = 1'b0;
    end
  endtask

  // No placement overflows at a skew of 14 symbols. At 15 symbols a trailing
  // lane whose phase lies well behind its leader's makes the leader write
  // into a full buffer after every marker, while equal phases still fit.
  task automatic marker_skew(int skew, int lead [4], int trail [4], bit flushes [4]);
    logic [31:0] value;
    string       what;
    skew_round(1.25, '{skew, skew, skew, skew}, lead, trail, value);
    for (int g = 0; g < 4; g++) begin
      what = $sformatf("lane %0d trailing lane %0d by %0d symbols, phases %0d and %0d elevenths", 4 * g + 1, 4 * g,
                       skew, trail[g], lead[g]);
      if (flushes[g] && !value[8 + g])
        fail($sformatf("%s: GROUP_STATUS %08h, expected FLUSHED for group %0d", what, value, g));
      if (!flushes[g] && (value[8 + g] || !value[g]))
        fail($sformatf("%s: GROUP_STATUS %08h, expected group %0d aligned and never flushed", what, value, g));
    end
  endtask

  // Every placement of both lanes' phases at skews of 14 and 15 symbols, at
  // the rate given by +rate=. Not one of the listed runs: it takes about 20 s.
  task automatic test_skew_sweep();
    real         rate;
    int          configs [$];
    int          skew [4];
    int          lead [4];
    int          trail [4];
    int          flushed [2];
    logic [31:0] value;
    rate = 1.25;
    void'($value$plusargs("rate=%f", rate));
    for (int k = 14; k <= 15; k++)
      for (int a = 0; a < 11; a++)
        for (int b = 0; b < 11; b++) configs.push_back(k * 10000 + a * 100 + b);
    flushed = '{0, 0};
    for (int n = 0; n < configs.size(); n += 4) begin
      for (int g = 0; g < 4; g++) begin
        skew[g]  = configs[n + g] / 10000;
        lead[g]  = (configs[n + g] / 100) % 100;
        trail[g] = configs[n + g] % 100;
      end
      skew_round(rate, skew, lead, trail, value);
      for (int g = 0; g < 4; g++) begin
        if (!value[8 + g]) continue;
        flushed[skew[g] - 14]++;
        note($sformatf("skew %0d symbols, leading phase %0d, trailing phase %0d elevenths: FLUSHED", skew[g], lead[g],
             trail[g]));
        if (skew[g] == 14) fail($sformatf("group %0d flushed at a skew of 14 symbols", g));
      end
    end
    note($sformatf("%0.4f Gb/s: %0d of 121 placements flushed at 14 symbols, %0d at 15", rate, flushed[0], flushed[1]));
  endtask

  // --------------------------------------------------------------------------
  // Grouped lanes without lock
  // --------------------------------------------------------------------------
  // A lane that is not locked holds and releases nothing, so its depth
  // never moves while it stays unlocked.
  task automatic check_unlocked_depth(string what, int lane, inout int held);
    logic [31:0] value;
    rd(a_lane_depth(lane), value);
    if (value[4:0] > 5'd16)
      fail($sformatf("%s: LANE_DEPTH of unlocked lane %0d is %0d, beyond its 16 entries", what, lane, value[4:0]));
    else if (held >= 0 && int'(value[4:0]) != held)
      fail($sformatf("%s: LANE_DEPTH of unlocked lane %0d moved from %0d to %0d", what, lane, held, value[4:0]));
    held = int'(value[4:0]);
  endtask

  // Group 2 holds lanes 8 to 11. Lane 11 has no input and never locks, and
  // lane 10 loses lock to code errors and later regains it. Term 1 of every
  // lane has a zero mask, so it hits on every symbol from the fourth after
  // lock, and a released entry of an unlocked lane would show as a hit.
  // Markers are stopped around each change of membership, so that the
  // restart is seen as ALIGNED low and no member aligns on a later marker.
  task automatic unlocked_members();
    sdt_tb_stream stream;
    hits_t        unlocked_hits;
    int           held_lane10;
    int           held_lane11;
    string        what;

    stream = data_stream(8, 16);
    lane_start(8, stream, 1.25, 120.0, 0.2, 4.0);
    lane_start(9, stream, 1.25, 120.0, 0.2, 17.0);
    lane_start(10, stream, 1.25, 120.0, 0.2, 30.0);
    lane_rate[11] = 1.25;
    for (int l = 8; l < 12; l++) begin
      lane_enable(l, 1'b1);
      set_term(l, 0, K280_VALUE, K280_MASK, K280_K);
      set_term(l, 1, 32'd0, 32'd0, 32'd0);
      wr(a_lane_group(l), 32'h12);
    end
    wr(a_group_ctrl(2), 32'h17C);
    wait_lock(16'h0700);
    expect_rd(A_LANE_LOCK, 32'h0, 32'h0800, "lane 11 without input");
    stream.source.set_marker(8'h7C, 1'b1, 96);
    wait_status(A_GROUP_STATUS, 32'h4, 32'h4, 1500, "group 2 aligned with lane 11 never locked");
    set_seq_cfg(0, 1'b1, 1'b0);

    // Lane 11 grouped and never locked
    what        = "lane 11 grouped and never locked";
    held_lane11 = 0;
    set_stage(0, hit_bit(8, 0) | hit_bit(9, 0) | hit_bit(10, 0), 32'd0, 24, 0, 1'b1);
    arm();
    clocks(40);
    fork
      burst_phase({what, ", ALL over lanes 8 to 10"}, stream, 16'h0700, 3);
      repeat (6) begin
        check_unlocked_depth(what, 11, held_lane11);
        clocks(30);
      end
    join

    // Lane 10 leaves the group
    what = "lane 10 unlocked by code errors";
    disarm();
    stream.source.set_marker(8'h7C, 1'b1, 0);
    clocks(60);
    gen[10].inject_code_error(1500);
    wait_status(A_LANE_LOCK, 32'h0700, 32'h0300, 200, what);
    clocks(20);
    expect_rd(A_GROUP_STATUS, 32'h0, 32'h4, {what, ": group 2 restarted, no marker sent"});
    expect_rd(a_lane_depth(8), 32'h0, 32'h1F, {what, ": member 8 drops symbols while aligning"});
    expect_rd(a_lane_depth(9), 32'h0, 32'h1F, {what, ": member 9 drops symbols while aligning"});
    held_lane10 = -1;
    check_unlocked_depth(what, 10, held_lane10);
    stream.source.set_marker(8'h7C, 1'b1, 96);
    wait_status(A_GROUP_STATUS, 32'h4, 32'h4, 400, {what, ": group 2 realigned"});

    set_stage(0, hit_bit(8, 0) | hit_bit(9, 0), 32'd0, 24, 0, 1'b1);
    arm();
    clocks(40);
    fork
      burst_phase({what, ", ALL over lanes 8 and 9"}, stream, 16'h0300, 2);
      repeat (6) begin
        check_unlocked_depth(what, 10, held_lane10);
        check_unlocked_depth(what, 11, held_lane11);
        clocks(30);
      end
    join

    // No hit or error flag of an unlocked lane reaches a stage
    disarm();
    unlocked_hits = hit_bit(10, 0) | hit_bit(10, 1) | hit_bit(11, 0) | hit_bit(11, 1);
    set_stage(0, unlocked_hits, 32'h0C00_0C00, 1, 0, 1'b0);
    set_seq_cfg(0, 1'b0, 1'b0);
    clear_events();
    arm();
    clocks(40);
    void'(send_burst(stream, 24));
    clocks(300);
    if (trig_cycles.size() != 0)
      fail($sformatf("%s: a hit or error flag of lane 10 or 11 completed an ANY stage in cycle %0d", what,
           trig_cycles[0]));
    expect_rd(A_STATUS, 32'h1, 32'h1, {what, ": still armed"});
    expect_rd(A_LANE_LOCK, 32'h0, 32'h0C00, {what, ": lanes 10 and 11 still unlocked"});
    check_unlocked_depth(what, 10, held_lane10);
    check_unlocked_depth(what, 11, held_lane11);

    // Lane 10 joins again, and the same stage then fires on its term 1
    what = "lane 10 relocked";
    disarm();
    stream.source.set_marker(8'h7C, 1'b1, 0);
    wait_status(A_LANE_LOCK, 32'h0700, 32'h0700, 3000, what);
    clocks(20);
    expect_rd(A_GROUP_STATUS, 32'h0, 32'h4, {what, ": group 2 restarted, no marker sent"});
    stream.source.set_marker(8'h7C, 1'b1, 96);
    wait_status(A_GROUP_STATUS, 32'h4, 32'h4, 400, {what, ": group 2 realigned"});
    clear_events();
    arm();
    wait_trigger_count(1, 140);
    if (trig_cycles.size() != 1)
      fail($sformatf("%s: %0d triggers from term 1 of lane 10, expected one", what, trig_cycles.size()));
    check_unlocked_depth(what, 11, held_lane11);

    disarm();
    for (int l = 8; l < 12; l++) begin
      lane_enable(l, 1'b0);
      gen_on[l] = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Group across the partitions
  // --------------------------------------------------------------------------
  // Group 3 takes one lane of each partition, so its release spans all four
  // group ports. The lanes share one stream and are skewed by whole and
  // fractional symbols. ALL over the four lanes' K28.0 terms completes a
  // burst only if every slot of the burst is released in one cycle.
  localparam int STRIP_LANES [4] = '{2, 7, 8, 13};

  function automatic bit [15:0] strip_mask();
    bit [15:0] mask;
    mask = '0;
    foreach (STRIP_LANES[i]) mask[STRIP_LANES[i]] = 1'b1;
    return mask;
  endfunction

  task automatic strip_lanes_off();
    disarm();
    foreach (STRIP_LANES[i]) begin
      lane_enable(STRIP_LANES[i], 1'b0);
      gen_on[STRIP_LANES[i]] = 1'b0;
    end
  endtask

  task automatic strip_group(real rate, real jitter_ui, real skews [4], int marker_period, bit aligns,
                             output sdt_tb_stream stream);
    hits_t hits;
    real   symbol_samples;
    stream         = new_stream("strip", 16);
    symbol_samples = 10.0 * real'(period_code(rate)) / 1024.0;
    hits           = '0;
    foreach (STRIP_LANES[i])
      lane_start(STRIP_LANES[i], stream, rate, 0.0, jitter_ui, 4.75 + skews[i] * symbol_samples);
    foreach (STRIP_LANES[i]) begin
      lane_enable(STRIP_LANES[i], 1'b1);
      set_term(STRIP_LANES[i], 0, K280_VALUE, K280_MASK, K280_K);
      wr(a_lane_group(STRIP_LANES[i]), 32'h13);
      hits |= hit_bit(STRIP_LANES[i], 0);
    end
    wr(a_group_ctrl(3), 32'h17C);
    wait_lock(strip_mask());
    stream.source.set_marker(8'h7C, 1'b1, marker_period);
    if (aligns) begin
      wait_status(A_GROUP_STATUS, 32'h8, 32'h8, 1500, "group 3 across the partitions aligned");
      wr(A_GROUP_STATUS, 32'h0000_0800);
    end
    set_stage(0, hits, 32'd0, 24, 0, 1'b1);
    set_seq_cfg(0, 1'b1, 1'b0);
  endtask

  task automatic strip_skews();
    sdt_tb_stream stream;
    string        what;
    what = "group 3 across the partitions, skews 0, 11.3, 3.6 and 7.9 symbols";
    strip_group(1.25, 0.2, '{0.0, 11.3, 3.6, 7.9}, 96, 1'b1, stream);
    arm();
    clocks(40);
    burst_phase({what, ", ALL over four lanes"}, stream, strip_mask(), 4);
    expect_rd(A_GROUP_STATUS, 32'h8, 32'h808, {what, ": aligned and never flushed"});
    strip_lanes_off();
  endtask

  // The four lanes carry one stream with no skew or jitter, so a marker
  // reaches every member in the same cycle, and every third symbol is a
  // marker. Configuration writes that restart the group are swept over the
  // marker phase. A restart in the cycle of a marker must drop it on every
  // member or on none, and the group must pair its slots again, which the
  // ALL burst after each write shows.
  task automatic strip_marker_restarts();
    sdt_tb_stream stream;
    string        what;
    int           index;
    what = "group 3 restarted by writes near markers";
    strip_group(1.0, 0.0, '{0.0, 0.0, 0.0, 0.0}, 3, 1'b1, stream);
    clear_events();
    expected.delete();
    bfm_fast = 1'b1;
    for (int step = 0; step < 24; step++) begin
      clocks(step % 5);
      if (step % 2 == 0) wr(a_group_ctrl(3), 32'h17C);
      else wr(a_lane_group(STRIP_LANES[(step / 2) % 4]), 32'h13);
      wait_status(A_GROUP_STATUS, 32'h8, 32'h8, 200, $sformatf("%s: aligned after write %0d", what, step));
      arm();
      clocks(40);
      index = send_burst(stream, 24);
      expect_pattern(strip_mask(), index);
      clocks(80);
      disarm();
    end
    bfm_fast = 1'b0;
    check_triggers({what, ", ALL over four lanes after each write"});
    expect_rd(A_GROUP_STATUS, 32'h8, 32'h808, {what, ": aligned and never flushed"});
    strip_lanes_off();
  endtask

  // Lane 13 trails lanes 2, 7 and 8 by 16.6 symbols, one more than a buffer
  // holds, so every marker makes a leading lane write into a full buffer,
  // and later the trailing lane, and the group never aligns. Once lane 13
  // is disabled it leaves the group, which restarts and aligns on the three
  // leading lanes.
  task automatic strip_overflow();
    sdt_tb_stream stream;
    logic [31:0]  value;
    int           deepest;
    string        what;
    what = "group 3 with a member 16.6 symbols late";
    strip_group(1.25, 0.1, '{0.0, 0.0, 0.0, 16.6}, 96, 1'b0, stream);
    wait_status(A_GROUP_STATUS, 32'h800, 32'h800, 600, {what, ": FLUSHED"});

    // A leading lane fills to 16 before each overflow and never beyond
    deepest  = 0;
    bfm_fast = 1'b1;
    for (int n = 0; n < 150; n++) begin
      rd(a_lane_depth(STRIP_LANES[n % 3]), value);
      if (value[4:0] > 5'd16)
        fail($sformatf("%s: LANE_DEPTH of lane %0d is %0d", what, STRIP_LANES[n % 3], value[4:0]));
      if (int'(value[4:0]) > deepest) deepest = int'(value[4:0]);
    end
    bfm_fast = 1'b0;
    if (deepest < 15)
      fail($sformatf("%s: LANE_DEPTH of the leading lanes at most %0d, expected them to fill", what, deepest));
    wr(A_GROUP_STATUS, 32'h0000_0800);
    expect_rd(A_GROUP_STATUS, 32'h0, 32'h800, {what, ": FLUSHED cleared"});
    wait_status(A_GROUP_STATUS, 32'h800, 32'h800, 600, {what, ": FLUSHED again after the clear"});

    lane_enable(13, 1'b0);
    gen_on[13] = 1'b0;
    wait_status(A_GROUP_STATUS, 32'h8, 32'h8, 600, {what, ": aligned once lane 13 has left"});
    wr(A_GROUP_STATUS, 32'h0000_0800);
    set_stage(0, hit_bit(2, 0) | hit_bit(7, 0) | hit_bit(8, 0), 32'd0, 24, 0, 1'b1);
    arm();
    clocks(40);
    burst_phase({what, ", lanes 2, 7 and 8 after lane 13 left"}, stream, 16'h0184, 2);
    expect_rd(A_GROUP_STATUS, 32'h8, 32'h808, {what, ": aligned and not flushed after lane 13 left"});
    strip_lanes_off();
  endtask

  // Every lane in turn leads a two-lane group of its partition by 16.6
  // symbols, one more than a buffer holds, so that it alone writes into a
  // full buffer after each marker. Its depth must never pass 16.
  task automatic every_lane_overflows();
    sdt_tb_stream stream;
    logic [31:0]  value;
    logic [15:0]  lanes;
    real          symbol_samples;
    int           lane;
    string        what;
    symbol_samples = 10.0 * real'(period_code(1.25)) / 1024.0;
    for (int r = 0; r < 4; r++) begin
      what   = $sformatf("lanes %0d, %0d, %0d and %0d leading their groups by 16.6 symbols", r, 4 + r, 8 + r, 12 + r);
      stream = new_stream($sformatf("leading%0d", r), 16);
      lanes  = '0;
      for (int g = 0; g < 4; g++) begin
        lane_start(4 * g + r, stream, 1.25, 0.0, 0.1, 4.75);
        lane_start(4 * g + (r + 1) % 4, stream, 1.25, 0.0, 0.1, 4.75 + 16.6 * symbol_samples);
      end
      for (int g = 0; g < 4; g++) begin
        for (int i = 0; i < 2; i++) begin
          lane        = 4 * g + (r + i) % 4;
          lanes[lane] = 1'b1;
          lane_enable(lane, 1'b1);
          wr(a_lane_group(lane), 32'h10 | g);
        end
        wr(a_group_ctrl(g), 32'h17C);
      end
      wait_lock(lanes);
      stream.source.set_marker(8'h7C, 1'b1, 96);
      wait_status(A_GROUP_STATUS, 32'hF00, 32'hF00, 800, {what, ": FLUSHED in every group"});
      bfm_fast = 1'b1;
      for (int n = 0; n < 120; n++) begin
        lane = 4 * (n % 4) + r;
        rd(a_lane_depth(lane), value);
        if (value[4:0] > 5'd16) fail($sformatf("%s: LANE_DEPTH of lane %0d is %0d", what, lane, value[4:0]));
      end
      bfm_fast = 1'b0;
      for (int l = 0; l < 16; l++) begin
        if (!lanes[l]) continue;
        lane_enable(l, 1'b0);
        gen_on[l] = 1'b0;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Lane disable and re-enable
  // --------------------------------------------------------------------------
  task automatic test_lane_enable();
    sdt_source_1000basex idle;
    sdt_tb_stream        stream;
    sdt_tb_stream        group;
    longint              arm_accept;
    longint              arm_response;
    longint              off_accept;
    longint              off_response;
    longint              on_accept;
    longint              on_response;
    int                  before_low;
    int                  before_high;
    longint              early;
    longint              late;
    longint              trigger;
    logic [31:0]         value;

    // Lane 3 on 1000BASE-X idle, a stage counting 1000 K28.5 hits
    idle   = new("idle3", rng.next(), 0);
    stream = new(idle);
    lane_start(3, stream, 1.25, 60.0, 0.2, random_phase());
    lane_enable(3, 1'b1);
    set_term(3, 0, 32'h0000_00BC, 32'h0000_00FF, 32'h0000_0101);
    set_stage(0, hit_bit(3, 0), 32'd0, 1000, 0, 1'b0);
    set_seq_cfg(0, 1'b0, 1'b0);
    wait_lock(16'h0008);
    clear_events();
    arm();
    arm_accept   = write_accept_cycle;
    arm_response = write_response_cycle;
    clocks(300);
    lane_enable(3, 1'b0);
    off_accept   = write_accept_cycle;
    off_response = write_response_cycle;
    clocks(20);
    expect_rd(A_LANE_LOCK, 32'd0, 32'h0008, "disabled lane 3");
    clocks(2600);
    if (trig_cycles.size() != 0)
      fail($sformatf("trigger in cycle %0d while lane 3 was disabled (disabled from cycle %0d)", trig_cycles[0], off_response));
    expect_rd(A_STATUS, 32'h1, 32'h1, "still armed with lane 3 disabled");
    lane_enable(3, 1'b1);
    on_accept   = write_accept_cycle;
    on_response = write_response_cycle;
    wait_trigger_count(1, 4000);

    before_low  = count_k285(3, arm_response + 32, off_accept - 30);
    before_high = count_k285(3, arm_accept - 20, off_response + 5);
    early = -1;
    late  = -1;
    for (longint w = on_accept; w < cycle; w++) begin
      if (early < 0 && before_high + count_k285(3, on_accept, w) >= 1000) early = w;
      if (late < 0 && before_low + count_k285(3, on_response + 200, w) >= 1000) late = w;
    end
    if (trig_cycles.size() != 1) begin
      fail($sformatf("%0d triggers after re-enabling lane 3, expected one at the 1000th K28.5 hit", trig_cycles.size()));
    end else begin
      trigger = trig_cycles[0];
      if (early < 0 || trigger < early + 1 || (late >= 0 && trigger > late + LATENCY_MAX))
        fail($sformatf("trigger in cycle %0d, expected between %0d and %0d from the K28.5 sent while enabled (%0d to %0d before the disable)",
             trigger, early + 1, late + LATENCY_MAX, before_low, before_high));
    end

    // A grouped member's loss of lock: lanes 4, 5 and 6 in group 1
    group = data_stream(4, 16);
    lane_start(4, group, 1.25, -40.0, 0.2, 5.0);
    lane_start(5, group, 1.25, -40.0, 0.2, 19.0);
    lane_start(6, group, 1.25, -40.0, 0.2, 33.0);
    for (int l = 4; l < 7; l++) begin
      lane_enable(l, 1'b1);
      set_term(l, 0, K280_VALUE, K280_MASK, K280_K);
      wr(a_lane_group(l), 32'h11);
    end
    wr(a_group_ctrl(1), 32'h17C);
    wait_lock(16'h0070);
    group.source.set_marker(8'h7C, 1'b1, 96);
    wait_status(A_GROUP_STATUS, 32'h2, 32'h2, 1500, "group 1 aligned");
    set_stage(0, hit_bit(4, 0) | hit_bit(5, 0) | hit_bit(6, 0), 32'd0, 24, 0, 1'b1);
    set_seq_cfg(0, 1'b1, 1'b0);
    arm();
    clocks(40);
    burst_phase("group of lanes 4 to 6, ALL over three lanes", group, 16'h0070, 3);

    disarm();
    set_stage(0, hit_bit(4, 0) | hit_bit(6, 0), 32'd0, 24, 0, 1'b1);
    arm();
    clocks(40);
    // Markers keep running through lane 5's lock changes. A restart between
    // two members' markers flushes the group once, and it then aligns on the
    // next marker, well within the 300 cycles allowed.
    gen[5].inject_code_error(1500);
    wait_status(A_LANE_LOCK, 32'h0070, 32'h0050, 200, "lane 5 unlocked by code errors");
    wait_status(A_GROUP_STATUS, 32'h2, 32'h2, 300, "group 1 realigned without lane 5");
    burst_phase("group without lane 5, ALL over lanes 4 and 6", group, 16'h0050, 2);
    rd(A_LANE_LOCK, value);
    if (value[5]) fail("lane 5 relocked while its code errors were still being sent");

    disarm();
    set_stage(0, hit_bit(4, 0) | hit_bit(5, 0) | hit_bit(6, 0), 32'd0, 24, 0, 1'b1);
    arm();
    clocks(40);
    clear_events();
    void'(send_burst(group, 24));
    clocks(120);
    if (trig_cycles.size() != 0) fail("ALL over lanes 4 to 6 triggered while lane 5 was unlocked");
    wait_status(A_LANE_LOCK, 32'h0070, 32'h0070, 3000, "lane 5 relocked");
    wait_status(A_GROUP_STATUS, 32'h2, 32'h2, 400, "group 1 realigned with lane 5");
    clocks(20);
    burst_phase("group with lane 5 back, ALL over three lanes", group, 16'h0070, 3);
  endtask

  // --------------------------------------------------------------------------
  // Rates and lock
  // --------------------------------------------------------------------------
  task automatic test_rates_lock();
    real         rates [6];
    real         ppms [6];
    hits_t       hits;
    logic [31:0] value;
    logic [31:0] align_before;

    rates = '{1.0, 1.0, 1.3, 1.3, 1.0, 1.3};
    ppms  = '{300.0, -300.0, 300.0, -300.0, 300.0, -300.0};
    hits  = '0;
    clear_schedule();
    for (int l = 0; l < 6; l++) begin
      start_data_lane(l, rates[l], ppms[l], (l < 4) ? 0.24 : 0.25);
      lane_enable(l, 1'b1);
      set_pattern_term(l, 0, 8'(8'h20 + l));
      hits |= hit_bit(l, 0);
      schedule(lane_stream[l], 16'(1 << l), 8'(8'h20 + l));
    end
    set_stage(0, hits, 32'd0, 1, 0, 1'b0);
    set_seq_cfg(0, 1'b1, 1'b1);
    wait_lock(16'h003F);
    for (int l = 0; l < 6; l++) expect_rd(a_lane_status(l), 32'h1, 32'hFF00_0001, "locked, no code errors");
    arm();
    clocks(40);
    clear_events();
    expected.delete();
    run_scheduler(36, 36);
    settle(80);
    check_triggers("1.0 and 1.3 Gb/s at 300 ppm");

    // Symbol history at both ends of the rate range
    wait_status(A_STATUS, 32'h100, 32'h100, 100, "history frozen");
    history_offset_known = 1'b0;
    read_history(4'h3);
    for (int l = 0; l < 6; l++) history_lane(l, 1'b0);
    wr(A_CTRL, CTRL_HIST_RELEASE);

    // Loss and regain of lock: code errors on lanes 0 and 3, a bit slip on lane 2
    rd(a_lane_status(2), align_before);
    gen[0].inject_code_error(40);
    gen[3].inject_code_error(40);
    gen[2].slip();
    wait_status(A_LANE_LOCK, 32'h0009, 32'h0000, 300, "lanes 0 and 3 unlocked");
    for (int l = 0; l < 4; l += 3) begin
      rd(a_lane_status(l), value);
      if (value[31:24] < 3 || value[31:24] > 4)
        fail($sformatf("lane %0d CERR_COUNT %0d after losing lock to code errors, expected 3 or 4", l, value[31:24]));
    end
    wait_status(A_LANE_LOCK, 32'h003F, 32'h003F, 2000, "all lanes locked again");
    clocks(100);
    rd(a_lane_status(2), value);
    if (value[19:16] == align_before[19:16])
      note($sformatf("lane 2 ALIGN %0d unchanged by the bit slip; the slip fell where no relock was needed", value[19:16]));
    for (int l = 0; l < 6; l++) wr(a_lane_status(l), 32'd0);
    for (int l = 0; l < 6; l++) expect_rd(a_lane_status(l), 32'h1, 32'hFF00_0001, "CERR_COUNT cleared by a write");

    clear_events();
    expected.delete();
    wr(A_CTRL, CTRL_HIST_RELEASE);
    run_scheduler(36, 36);
    settle(80);
    check_triggers("after regaining lock");
    for (int l = 0; l < 6; l++) expect_rd(a_lane_status(l), 32'h1, 32'hFF00_0001, "no code errors after relock");
    wait_status(A_STATUS, 32'h100, 32'h100, 100, "history frozen after relock");
    history_offset_known = 1'b0;
    read_history(4'h3);
    for (int l = 0; l < 6; l++) history_lane(l, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Lane streams
  // --------------------------------------------------------------------------
  // Every lane locked and clean: no code or disparity error reaches the
  // sequence engine, and CERR_COUNT stays at zero.
  task automatic check_clean_lanes(string what, int cycles);
    set_stage(0, '0, 32'hFFFF_FFFF, 1, 0, 1'b0);
    set_seq_cfg(0, 1'b0, 1'b0);
    arm();
    clocks(40);
    clear_events();
    clocks(cycles);
    if (trig_cycles.size() != 0)
      fail($sformatf("%s: a code or disparity error completed the ERR_MASK stage in cycle %0d", what, trig_cycles[0]));
    disarm();
    expect_rd(A_LANE_LOCK, 32'h0000_FFFF, '1, {what, ": LANE_LOCK"});
    for (int l = 0; l < 16; l++)
      expect_rd(a_lane_status(l), 32'h1, 32'hFF00_0001, $sformatf("%s: lane %0d locked, CERR_COUNT zero", what, l));
  endtask

  task automatic stop_lanes();
    for (int l = 0; l < 16; l++) begin
      lane_enable(l, 1'b0);
      gen_on[l] = 1'b0;
    end
  endtask

  // After a core reset every lane is in one state. At 1.1 Gb/s a word holds
  // exactly eight bits of 5.0 samples, so a lane's phase stands still while
  // its input has no edges, and lanes enabled in different cycles meet the
  // stream in one state. Lanes fed the same samples must then deliver the
  // same symbols in the same cycles. The stream drifts by 300 ppm with
  // 0.25 UI phase steps, so its symbol ends cross the word boundaries, where
  // the cycle that delivers a symbol shows the lane's phase to a fraction of
  // a sample. Term 0 of every lane keeps its reset mask of zero and hits on
  // every symbol, so every logged trigger must name all 16 lanes. Phase
  // steps beyond the tracking limit bring edges next to the picks. What the
  // lanes then deliver is not specified, but it is the same on every lane.
  task automatic same_stream_lanes(real jitter_ui);
    sdt_source_random source;
    sdt_tb_stream     stream;
    hits_t            hits;
    int unsigned      jitter_seed;
    logic [31:0]      value;
    logic [31:0]      count;
    logic [31:0]      first;
    longint           start;
    int               entries;
    int               partial;
    string            what;
    bit               clean;

    what  = $sformatf("one stream on every lane, %0.2f UI phase steps", jitter_ui);
    clean = (jitter_ui <= 0.25);
    reset_phase();
    reset_pulse(RESET_CORE);
    wait_out_of_reset();

    // Every lane's term 0 in stage 0, rearmed after each trigger
    hits = '0;
    for (int l = 0; l < 16; l++) hits |= hit_bit(l, 0);
    set_stage(0, hits, 32'd0, 1, 0, 1'b0);
    set_seq_cfg(0, 1'b1, 1'b0);
    for (int l = 0; l < 16; l++) begin
      lane_rate[l] = 1.1;
      lane_enable(l, 1'b1);
    end
    clocks(50);

    // One stream and one jitter sequence, started on every lane at once
    source      = new("same stream", rng.next(), 64, 8, 5);
    stream      = new(source);
    jitter_seed = rng.next() | 1;
    for (int l = 0; l < 16; l++) begin
      lane_start(l, stream, 1.1, 300.0, jitter_ui, 4.5, jitter_seed);
      gen[l].set_wander(1.0 / 64.0);
    end
    clear_events();
    arm();
    if (clean) wait_lock(16'hFFFF, 400);
    start = cycle;
    while (trig_cycles.size() < 240 && cycle - start < 800) clocks(1);
    disarm();

    // Lane masks of the logged triggers
    rd(A_TRIG_COUNT, count);
    if (count != trig_cycles.size() || count < (clean ? 240 : 100))
      fail($sformatf("%s: TRIG_COUNT %0d, %0d triggers seen, expected at least %0d", what, count, trig_cycles.size(),
           clean ? 240 : 100));
    entries = (count > 256) ? 256 : int'(count);
    partial = 0;
    bfm_fast = 1'b1;
    for (int i = 0; i < entries; i++) begin
      rd(a_event(i, 1), value);
      if (value[31:16] != 16'hFFFF) begin
        partial++;
        if (partial <= 4)
          fail($sformatf("%s: event %0d names lanes %04h, expected all 16", what, i, value[31:16]));
      end
    end
    bfm_fast = 1'b0;
    if (count > 0)
      $display("%s: %0d triggers in %0d cycles, %0d of %0d events name fewer than 16 lanes", what, count,
               trig_cycles[$] - trig_cycles[0] + 1, partial, entries);

    // Within the tracking limit every lane stays locked and clean. Beyond
    // it the input is stopped on every lane at once, so that each lane ends
    // unlocked on code errors before LOCK and CERR_COUNT are compared.
    if (clean) begin
      for (int l = 0; l < 16; l++)
        expect_rd(a_lane_status(l), 32'h1, 32'hFF00_0001, $sformatf("%s: lane %0d locked, CERR_COUNT zero", what, l));
    end else begin
      for (int l = 0; l < 16; l++) gen_on[l] = 1'b0;
      clocks(40);
      rd(a_lane_status(0), first);
      for (int l = 1; l < 16; l++)
        expect_rd(a_lane_status(l), first, 32'hFF00_0001,
                  $sformatf("%s: lane %0d LOCK and CERR_COUNT as lane 0", what, l));
      $display("%s: LANE_STATUS[0] %08h", what, first);
    end
    stop_lanes();
  endtask

  task automatic test_lane_streams();
    sdt_source_1000basex   idle;
    sdt_tb_negative_commas commas;
    sdt_tb_stream          stream;
    real                   bit_samples;
    real                   exact_ppm;
    real                   position;
    real                   clean_rates [5];

    // 1000BASE-X idle /I2/, where every comma is 0011111 at negative
    // running disparity
    for (int l = 0; l < 16; l++) begin
      idle   = new($sformatf("idle%0d", l), rng.next(), 0);
      stream = new(idle);
      lane_start(l, stream, 1.25, 37.5 * l - 300.0, 0.2, random_phase());
    end
    for (int l = 0; l < 16; l++) lane_enable(l, 1'b1);
    wait_lock(16'hFFFF, 400);
    check_clean_lanes("1000BASE-X idle", 300);
    stop_lanes();

    // Lock with the comma at each bit position of its word. With 4.4
    // samples per bit, 89 ppm off the nearest PERIOD code, ten symbols take
    // exactly eleven words, so every comma of a lane ends in the same bit,
    // here bit k of a word whose first bit centre lies 0.5 bit into it.
    // Every comma is 0011111 at negative running disparity.
    bit_samples = 4.4;
    exact_ppm   = (real'(period_code(1.25)) / 1024.0 / bit_samples - 1.0) * 1.0e6;
    for (int round = 0; round < 9; round++) begin
      for (int l = 0; l < 16; l++) begin
        commas = new($sformatf("commas%0d", l), rng.next());
        stream = new(commas);
        lane_start(l, stream, 1.25, exact_ppm, 0.1, 80.0 + real'((l + round) % 9 - 9) * bit_samples);
      end
      for (int l = 0; l < 16; l++) lane_enable(l, 1'b1);
      wait_lock(16'hFFFF, 400);
      for (int l = 0; l < 16; l++) begin
        position = gen[l].tx[10].last_centre - 40.0 * $floor(gen[l].tx[10].last_centre / 40.0);
        if (position < real'((l + round) % 9) * bit_samples || position > real'((l + round) % 9 + 1) * bit_samples)
          fail($sformatf("lane %0d: comma ends %0.2f samples into its word, expected bit %0d", l, position,
               (l + round) % 9));
      end
      clocks(100);
      expect_rd(A_LANE_LOCK, 32'h0000_FFFF, '1, $sformatf("comma position round %0d: LANE_LOCK", round));
      stop_lanes();
    end
    for (int l = 0; l < 16; l++)
      expect_rd(a_lane_status(l), 32'h0, 32'hFF00_0000, $sformatf("lane %0d CERR_COUNT after the comma positions", l));

    // Tracking limits at the low rates: 300 ppm either way and 0.25 UI of
    // jitter, every lane at 1.0 or 1.0625 Gb/s
    for (int l = 0; l < 16; l++)
      start_data_lane(l, (l % 4 < 2) ? 1.0 : 1.0625, (l % 2 == 0) ? 300.0 : -300.0, 0.25);
    for (int l = 0; l < 16; l++) lane_enable(l, 1'b1);
    wait_lock(16'hFFFF, 400);
    check_clean_lanes("1.0 and 1.0625 Gb/s at 300 ppm and 0.25 UI jitter", 1500);
    stop_lanes();

    // Jitter-free streams at 0 ppm keep every bit edge at one place against
    // the samples, so a lane that starts with its picks next to the edges
    // gets no jitter to move it off. Each round the lanes are off while their
    // streams move by 1/16 bit, and the 16 lanes start 1/16 bit apart, so
    // every lane sweeps a whole bit and every round covers one.
    set_stage(0, '0, 32'hFFFF_FFFF, 1, 0, 1'b0);
    set_seq_cfg(0, 1'b0, 1'b0);
    bit_samples = real'(period_code(1.02)) / 1024.0;
    for (int l = 0; l < 16; l++)
      lane_start(l, data_stream(l, 16), 1.02, 0.0, 0.0, 3.0 + real'(l) * bit_samples / 16.0);
    clear_events();
    arm();
    for (int round = 0; round < 16; round++) begin
      if (round > 0) begin
        for (int l = 0; l < 16; l++) lane_enable(l, 1'b0);
        for (int l = 0; l < 16; l++) gen[l].phase += bit_samples / 16.0;
      end
      for (int l = 0; l < 16; l++) lane_enable(l, 1'b1);
      wait_lock(16'hFFFF, 400);
      clocks(120);
    end
    if (trig_cycles.size() != 0)
      fail($sformatf("1.02 Gb/s at 0 ppm and no jitter: a code or disparity error completed the ERR_MASK stage in cycle %0d",
           trig_cycles[0]));
    disarm();
    expect_rd(A_LANE_LOCK, 32'h0000_FFFF, '1, "1.02 Gb/s at 0 ppm and no jitter: LANE_LOCK");
    for (int l = 0; l < 16; l++)
      expect_rd(a_lane_status(l), 32'h1, 32'hFF00_0001,
                $sformatf("1.02 Gb/s at 0 ppm and no jitter: lane %0d locked, CERR_COUNT zero", l));
    stop_lanes();

    // The five rates of the workload, jitter-free, delays spread over a word
    clean_rates = '{1.0, 1.0625, 1.2288, 1.25, 1.3};
    for (int l = 0; l < 16; l++)
      lane_start(l, data_stream(l, 16), clean_rates[l % 5], 0.0, 0.0, 3.0 + 2.5 * real'(l));
    for (int l = 0; l < 16; l++) lane_enable(l, 1'b1);
    wait_lock(16'hFFFF, 400);
    check_clean_lanes("1.0 to 1.3 Gb/s at 0 ppm and no jitter", 1000);
    stop_lanes();

    same_stream_lanes(0.25);
    same_stream_lanes(0.4);
  endtask

  // --------------------------------------------------------------------------
  // Sequence engine
  // --------------------------------------------------------------------------
  typedef struct {
    longint cycle;
    int     stage;
  } evt_t;

  evt_t want_events [$];

  // Pattern on one lane; waits until it has been sent
  task automatic pattern_on(int lane, int t, output int index);
    index = send_pattern(lane_stream[lane], 8'(8'h40 + 4 * lane + t));
    while (gen[lane].tx.size() <= index) @(posedge clk);
  endtask

  function automatic void want_event(int lane, int index, int stage);
    want_events.push_back('{cycle: gen[lane].tx[index].last_word, stage: stage});
  endfunction

  // Compare stage events and triggers with the wanted ones, each a design
  // latency after the word of its completing symbol
  task automatic check_events(string what, int trigger_stage);
    int n;
    if (evt_cycles.size() != want_events.size())
      fail($sformatf("%s: %0d stage events, expected %0d", what, evt_cycles.size(), want_events.size()));
    n = (evt_cycles.size() < want_events.size()) ? evt_cycles.size() : want_events.size();
    for (int i = 0; i < n; i++) begin
      if (evt_stages[i] != want_events[i].stage)
        fail($sformatf("%s: event %0d in cycle %0d for stage %0d, expected stage %0d", what, i, evt_cycles[i],
             evt_stages[i], want_events[i].stage));
      if (design_latency >= 0 &&
          (evt_cycles[i] < want_events[i].cycle + design_latency - 1 || evt_cycles[i] > want_events[i].cycle + design_latency + 1))
        fail($sformatf("%s: event %0d in cycle %0d, expected %0d (latency %0d from word %0d)", what, i, evt_cycles[i],
             want_events[i].cycle + design_latency, design_latency, want_events[i].cycle));
    end
    n = 0;
    foreach (want_events[i]) if (want_events[i].stage == trigger_stage) n++;
    if (trig_cycles.size() != n)
      fail($sformatf("%s: %0d triggers, expected %0d", what, trig_cycles.size(), n));
  endtask

  task automatic begin_scenario();
    clear_events();
    want_events.delete();
  endtask

  // Stage walk. Lane 4 runs at 1.0 Gb/s without jitter or offset, from a
  // phase that keeps every symbol's last bit 2.5 samples from a word
  // boundary, so the word of each planned hit is known before it is sent and
  // the engine's events can be checked to the cycle against the reference
  // model. Every stage selects the same term. Each case walks from stage 0
  // to stage s and places the hit that completes stage s exactly TIMEOUT - 1,
  // TIMEOUT or TIMEOUT + 1 cycles after the hit that entered it.
  localparam int WALK_LANE = 4;

  int walk_symbol [$];
  int walk_low    [$];
  int walk_high   [$];
  int walk_ref    [$];
  int walk_case   [$];

  // Word distance limits of the next hit from hit ref, -1 for the previous
  function automatic void walk_add(int low, int high, int ref_hit = -1);
    walk_low.push_back(low);
    walk_high.push_back(high);
    walk_ref.push_back(ref_hit);
  endfunction

  // Depth-first placement, one level a hit, retrying earlier hits when a
  // later distance cannot be met
  function automatic bit walk_place(int first);
    int choice [$];
    int k;
    int from;
    int ref_symbol;
    int distance;
    bit placed;
    walk_symbol.delete();
    k    = 0;
    from = first;
    choice.push_back(3);
    while (k < walk_low.size()) begin
      placed     = 1'b0;
      ref_symbol = (walk_ref[k] < 0) ? from : walk_symbol[walk_ref[k]];
      for (int n = choice[k] + 1; n <= 40 && !placed; n++) begin
        distance = planned_word(gen[WALK_LANE], from + n) - planned_word(gen[WALK_LANE], ref_symbol);
        if (distance >= walk_low[k] && distance <= walk_high[k]) begin
          choice[k] = n;
          walk_symbol.push_back(from + n);
          from = from + n;
          k++;
          choice.push_back(3);
          placed = 1'b1;
        end
      end
      if (!placed) begin
        if (k == 0) return 1'b0;
        void'(choice.pop_back());
        void'(walk_symbol.pop_back());
        k--;
        from = (k == 0) ? first : walk_symbol[k-1];
      end
    end
    return 1'b1;
  endfunction

  task automatic stage_walk();
    sdt_sequencer_model model;
    int                 counts [8];
    int                 timeouts [8];
    int                 entered;
    int                 cursor;
    int                 first;
    bit                 hit_words [longint];
    longint             last_word;
    bit                 valid;
    bit [2:0]           stage_done;
    bit                 fired;
    int                 n;
    int                 index;
    bit                 done_at [longint];
    longint             c_word;

    counts   = '{2, 1, 3, 0, 1, 2, 1, 1};
    timeouts = '{7, 26, 28, 30, 32, 34, 36, 38};
    lane_start(WALK_LANE, data_stream(WALK_LANE, 16), 1.0, 0.0, 0.0, 4.75);
    lane_enable(WALK_LANE, 1'b1);
    set_pattern_term(WALK_LANE, 0, 8'h60);
    wait_lock(16'h0010);
    lane_source[WALK_LANE].comma_period = 0;

    model = new(N_TERMS);
    for (int s = 0; s < 8; s++) begin
      set_stage(s, hit_bit(WALK_LANE, 0), 32'd0, counts[s], timeouts[s], 1'b0);
      model.hit_mask[s]   = hit_bit(WALK_LANE, 0);
      model.count[s]      = 16'(counts[s]);
      model.timeout[s]    = 24'(timeouts[s]);
      model.mode_all[s]   = 1'b0;
    end
    set_seq_cfg(7, 1'b1, 1'b0);
    model.write_seq_cfg(32'h17);

    // Gaps: 40 to 48 words let every stage above 0 time out first
    walk_low.delete();
    walk_high.delete();
    walk_ref.delete();
    walk_case.delete();
    for (int s = 1; s < 8; s++) begin
      for (int delta = -1; delta <= 1; delta++) begin
        walk_add(40, 48);
        for (int r = 1; r < counts[0]; r++) walk_add(6, 8);
        for (int k = 1; k < s; k++)
          for (int r = 0; r < (counts[k] > 0 ? counts[k] : 1); r++) walk_add(6, 8);
        entered = walk_low.size() - 1;
        for (int r = 1; r < (counts[s] > 0 ? counts[s] : 1); r++) walk_add(6, 8);
        walk_add(timeouts[s] + delta, timeouts[s] + delta, entered);
        walk_case.push_back(walk_low.size() - 1);
        if (delta > 0) walk_add(6, 8);
      end
    end

    arm();
    clocks(40);
    begin_scenario();
    first  = lane_stream[WALK_LANE].next_index();
    if (!walk_place(first)) begin
      fail("stage walk: no placement of the hits meets the planned gaps");
      return;
    end
    cursor = first;
    foreach (walk_symbol[k]) begin
      while (cursor < walk_symbol[k] - 3) begin
        lane_stream[WALK_LANE].source.insert(8'h4A, 1'b0);
        cursor++;
      end
      index = send_pattern(lane_stream[WALK_LANE], 8'h60);
      if (index != walk_symbol[k]) fail($sformatf("stage walk: hit %0d sent as symbol %0d, planned %0d", k, index, walk_symbol[k]));
      cursor = walk_symbol[k] + 1;
      hit_words[planned_word(gen[WALK_LANE], walk_symbol[k])] = 1'b1;
    end
    last_word = planned_word(gen[WALK_LANE], walk_symbol[$]);

    // Reference model, one step a word
    model.arm();
    model.holdoff = 0;
    for (longint c = planned_word(gen[WALK_LANE], first); c <= last_word + 60; c++) begin
      model.step(hit_words.exists(c) ? hit_bit(WALK_LANE, 0) : '0, 32'd0, 64'(c), valid, stage_done, fired);
      if (valid) begin
        want_events.push_back('{cycle: c, stage: int'(stage_done)});
        done_at[c] = (stage_done != 3'd0);
      end
    end

    // Each case's last hit completes its stage at TIMEOUT - 1 and TIMEOUT,
    // and meets stage 0 after the timeout at TIMEOUT + 1
    foreach (walk_case[i]) begin
      c_word = planned_word(gen[WALK_LANE], walk_symbol[walk_case[i]]);
      if ((i % 3 == 2) ? (done_at.exists(c_word) && done_at[c_word]) : !(done_at.exists(c_word) && done_at[c_word]))
        fail($sformatf("stage walk: case %0d of stage %0d not met by the plan", i % 3, i / 3 + 1));
    end

    wait_cycle(last_word + design_latency + 80);
    foreach (walk_symbol[k]) begin
      if (gen[WALK_LANE].tx[walk_symbol[k]].last_word != planned_word(gen[WALK_LANE], walk_symbol[k]) ||
          gen[WALK_LANE].tx[walk_symbol[k]].other_word != gen[WALK_LANE].tx[walk_symbol[k]].last_word)
        fail($sformatf("stage walk: hit %0d in word %0d (or %0d), planned %0d", k,
             gen[WALK_LANE].tx[walk_symbol[k]].last_word, gen[WALK_LANE].tx[walk_symbol[k]].other_word,
             planned_word(gen[WALK_LANE], walk_symbol[k])));
    end
    if (evt_cycles.size() != want_events.size())
      fail($sformatf("stage walk: %0d stage events, the model gives %0d", evt_cycles.size(), want_events.size()));
    n = (evt_cycles.size() < want_events.size()) ? evt_cycles.size() : want_events.size();
    for (int i = 0; i < n; i++) begin
      if (evt_cycles[i] != want_events[i].cycle + design_latency || evt_stages[i] != want_events[i].stage)
        fail($sformatf("stage walk: event %0d for stage %0d in cycle %0d, the model gives stage %0d in cycle %0d",
             i, evt_stages[i], evt_cycles[i], want_events[i].stage, want_events[i].cycle + design_latency));
    end
    n = 0;
    foreach (want_events[i]) if (want_events[i].stage == 7) n++;
    if (trig_cycles.size() != n)
      fail($sformatf("stage walk: %0d triggers, the model gives %0d", trig_cycles.size(), n));
    note($sformatf("stage walk: %0d hits, %0d stage events, %0d triggers", walk_symbol.size(), want_events.size(), n));
    disarm();
  endtask

  task automatic test_sequencer();
    int          index;
    int          first;
    int          second;
    longint      low;
    longint      high;
    longint      gap;
    logic [31:0] value;
    int          timeout;
    int          want_min;
    int          want_max;
    int          seen;

    for (int l = 0; l < 4; l++) begin
      start_data_lane(l, 1.25, 50.0 * l - 75.0, 0.2);
      lane_enable(l, 1'b1);
      for (int t = 0; t < 2; t++) set_pattern_term(l, t, 8'(8'h40 + 4 * l + t));
    end
    wait_lock(16'h000F);
    for (int l = 0; l < 4; l++) lane_source[l].comma_period = 0;

    // Latency reference
    set_stage(0, hit_bit(3, 0), 32'd0, 1, 0, 1'b0);
    set_seq_cfg(0, 1'b1, 1'b0);
    arm();
    clocks(40);
    clear_events();
    expected.delete();
    clear_schedule();
    schedule(lane_stream[3], 16'h0008, 8'h4C);
    run_scheduler(30, 8);
    settle(60);
    check_triggers("latency reference");
    expect_rd(A_STATUS, 32'h1, 32'h73, "REARM keeps the engine armed in stage 0");
    disarm();

    // Three stages, COUNT 3 in the middle, LAST_STAGE 2
    set_stage(0, hit_bit(0, 0), 32'd0, 1, 0, 1'b0);
    set_stage(1, hit_bit(1, 0), 32'd0, 3, 0, 1'b0);
    set_stage(2, hit_bit(2, 0), 32'd0, 0, 0, 1'b0);
    set_seq_cfg(2, 1'b0, 1'b0);
    arm();
    clocks(40);
    begin_scenario();
    pattern_on(1, 0, index);
    clocks(30);
    pattern_on(0, 0, index);
    want_event(0, index, 0);
    clocks(30);
    expect_rd(A_STATUS, 32'h11, 32'h71, "in stage 1");
    for (int n = 0; n < 3; n++) begin
      pattern_on(2, 0, index);
      clocks(30);
      pattern_on(1, 0, index);
      clocks(30);
    end
    want_event(1, index, 1);
    expect_rd(A_STATUS, 32'h21, 32'h71, "in stage 2");
    pattern_on(0, 0, index);
    clocks(30);
    pattern_on(2, 0, index);
    want_event(2, index, 2);
    clocks(40);
    pattern_on(0, 0, index);
    clocks(40);
    check_events("three stages", 2);
    expect_rd(A_STATUS, 32'h0, 32'h71, "disarmed by the trigger without REARM");

    // ARM while armed changes nothing; DISARM returns to stage 0
    set_seq_cfg(2, 1'b0, 1'b0);
    arm();
    clocks(40);
    begin_scenario();
    pattern_on(0, 0, index);
    clocks(30);
    expect_rd(A_STATUS, 32'h11, 32'h73, "stage 1 before a second ARM");
    arm();
    expect_rd(A_STATUS, 32'h11, 32'h73, "stage 1 after a second ARM");
    disarm();
    expect_rd(A_STATUS, 32'h00, 32'h73, "stage 0 after DISARM");

    // ALL needs every selected hit. Term 1 of lane 0 compares the newest
    // byte of pattern (0, 0) alone, so the pair hits together only there.
    set_term(0, 1, 32'h0000_009C, 32'h0000_00FF, 32'h0000_0101);
    set_stage(0, hit_bit(0, 0) | hit_bit(0, 1), 32'd0, 1, 0, 1'b1);
    set_stage(1, '0, 32'd0, 1, 0, 1'b1);
    set_seq_cfg(1, 1'b0, 1'b0);
    arm();
    clocks(40);
    begin_scenario();
    lane_stream[0].source.insert(8'h11, 1'b0);
    lane_stream[0].source.insert(8'h9C, 1'b1);
    clocks(40);
    pattern_on(0, 0, index);
    want_event(0, index, 0);
    clocks(40);
    pattern_on(0, 0, index);
    clocks(40);
    check_events("ALL mode, and ALL with no hit selected", 1);
    expect_rd(A_STATUS, 32'h11, 32'h71, "stage 1 with no hit selected never completes");
    disarm();
    set_pattern_term(0, 1, 8'h41);

    // ERR_MASK: code error of lane 2, disparity error of lane 1
    set_stage(0, hit_bit(3, 0), 32'h0000_0004, 1, 0, 1'b0);
    set_stage(1, hit_bit(0, 0) | hit_bit(3, 0), 32'h0002_0000, 1, 0, 1'b1);
    set_seq_cfg(1, 1'b0, 1'b0);
    arm();
    clocks(40);
    begin_scenario();
    index = gen[2].tx.size();
    gen[2].inject_code_error(1);
    while (gen[2].tx.size() <= index) @(posedge clk);
    want_event(2, index, 0);
    clocks(40);
    first = gen[1].tx.size();
    gen[1].inject_disparity_error(1);
    clocks(30);
    for (int j = first; j < gen[1].tx.size(); j++)
      if (gen[1].tx[j].injected_derr) begin
        want_event(1, j, 1);
        break;
      end
    clocks(40);
    check_events("ERR_MASK", 1);
    set_stage(0, '0, 32'h0000_0004, 1, 0, 1'b0);
    arm();
    clocks(40);
    begin_scenario();
    gen[3].inject_code_error(1);
    clocks(60);
    if (evt_cycles.size() != 0) fail("a code error of lane 3 completed a stage whose ERR_MASK selects lane 2 only");
    disarm();

    // TIMEOUT, several cycles either side of the limit
    timeout = 40;
    set_stage(0, hit_bit(0, 0), 32'd0, 1, 25, 1'b0);
    set_stage(1, hit_bit(1, 0), 32'd0, 1, timeout, 1'b0);
    set_seq_cfg(1, 1'b1, 1'b0);
    arm();
    clocks(40);
    for (int n = 0; n < 6; n++) begin
      begin_scenario();
      pattern_on(0, 0, first);
      want_event(0, first, 0);
      clocks((n % 2 == 0) ? timeout - 14 : timeout + 2);
      pattern_on(1, 0, second);
      low  = gen[1].tx[second].last_word - gen[0].tx[first].last_word;
      gap  = low;
      if (gap <= timeout - 3) want_event(1, second, 1);
      clocks(60);
      if (gap > timeout - 3 && gap < timeout + 3) begin
        note($sformatf("TIMEOUT case with a gap of %0d cycles left unjudged", gap));
      end else begin
        check_events($sformatf("TIMEOUT %0d with a gap of %0d cycles", timeout, gap), 1);
        expect_rd(A_STATUS, 32'h1, 32'h71, "stage 0 after completion or timeout");
      end
      clocks(20);
    end
    // Stage 0 never times out
    begin_scenario();
    clocks(200);
    pattern_on(0, 0, first);
    want_event(0, first, 0);
    clocks(10);
    pattern_on(1, 0, second);
    want_event(1, second, 1);
    clocks(60);
    check_events("stage 0 with TIMEOUT set", 1);
    disarm();

    // REARM: a hit in the cycle after a trigger is not evaluated
    set_stage(0, hit_bit(0, 1) | hit_bit(1, 1), 32'd0, 1, 0, 1'b0);
    set_seq_cfg(0, 1'b1, 1'b0);
    arm();
    clocks(40);
    begin_scenario();
    want_min = 0;
    want_max = 0;
    for (int n = 0; n < 16; n++) begin
      first  = send_pattern(lane_stream[0], 8'h41);
      second = send_pattern(lane_stream[1], 8'h45);
      while (gen[0].tx.size() <= first || gen[1].tx.size() <= second) @(posedge clk);
      low  = gen[1].tx[second].last_word - gen[0].tx[first].last_word;
      high = gen[1].tx[second].other_word - gen[0].tx[first].other_word;
      if (gen[0].tx[first].last_word != gen[0].tx[first].other_word ||
          gen[1].tx[second].last_word != gen[1].tx[second].other_word) begin
        want_min += 1;
        want_max += 2;
      end else if (low >= -1 && low <= 1) begin
        want_min += 1;
        want_max += 1;
      end else begin
        want_min += 2;
        want_max += 2;
      end
      clocks(30 + rand_range(0, 5));
    end
    clocks(40);
    seen = trig_cycles.size();
    if (seen < want_min || seen > want_max)
      fail($sformatf("REARM: %0d triggers from 16 pattern pairs, expected %0d to %0d", seen, want_min, want_max));
    for (int i = 1; i < seen; i++) begin
      if (trig_cycles[i] - trig_cycles[i-1] < 2)
        fail($sformatf("REARM: triggers in cycles %0d and %0d", trig_cycles[i-1], trig_cycles[i]));
      if (trig_times[i] - trig_times[i-1] != trig_cycles[i] - trig_cycles[i-1])
        fail($sformatf("ts_out step %0d between triggers %0d cycles apart", trig_times[i] - trig_times[i-1],
             trig_cycles[i] - trig_cycles[i-1]));
    end
    disarm();

    // HOLDOFF: nothing is evaluated in the 32 cycles after ARM takes effect
    set_stage(0, hit_bit(2, 1), 32'd0, 1, 0, 1'b0);
    set_seq_cfg(0, 1'b0, 1'b0);
    begin_scenario();
    fork
      repeat (20) begin
        void'(send_pattern(lane_stream[2], 8'h49));
        clocks(6);
      end
      begin
        clocks(10);
        arm();
      end
    join
    clocks(60);
    if (trig_cycles.size() != 1) begin
      fail($sformatf("HOLDOFF: %0d triggers from patterns every 6 cycles around ARM, expected one", trig_cycles.size()));
    end else if (trig_cycles[0] < write_accept_cycle + 32 || trig_cycles[0] > write_response_cycle + 33 + 12 + LATENCY_MAX) begin
      fail($sformatf("HOLDOFF: first trigger in cycle %0d, ARM accepted in %0d and answered in %0d", trig_cycles[0],
           write_accept_cycle, write_response_cycle));
    end

    disarm();
    stage_walk();
  endtask

  // --------------------------------------------------------------------------
  // Event log and symbol history
  // --------------------------------------------------------------------------
  task automatic test_event_log();
    hits_t       hits;
    logic [31:0] value;
    logic [31:0] entry_low [256];
    logic [31:0] entry_high [256];
    int          total;
    int          index;
    int          first;
    int          position;
    logic [31:0] status [4];
    logic [31:0] again;
    longint      low;
    longint      high;
    int          lane;
    int          slow_reads;
    logic [31:0] kept_high;

    hits = '0;
    clear_schedule();
    for (int l = 0; l < 4; l++) begin
      start_data_lane(l, (l < 2) ? 1.25 : 1.0, 40.0 * l - 60.0, 0.2);
      lane_enable(l, 1'b1);
      set_pattern_term(l, 0, 8'(8'h20 + l));
      hits |= hit_bit(l, 0);
      schedule(lane_stream[l], 16'(1 << l), 8'(8'h20 + l));
    end
    start_data_lane(9, 1.2288, 10.0, 0.2);
    lane_enable(9, 1'b1);
    set_pattern_term(9, 0, 8'h29);
    hits |= hit_bit(9, 0);
    schedule(lane_stream[9], 16'h0200, 8'h29);
    set_stage(0, hits, 32'd0, 1, 0, 1'b0);
    set_seq_cfg(0, 1'b1, 1'b0);
    wait_lock(16'h020F);
    arm();
    clocks(40);
    clear_events();
    expected.delete();

    // Entry 100 read whole, then its lower word alone, which keeps it
    rd(a_event(100, 0), value);
    rd(a_event(100, 1), kept_high);
    rd(a_event(100, 0), value);

    // Fill the log past its end
    run_scheduler(8, 270);
    settle(60);
    check_triggers("event log fill");
    total = trig_cycles.size();
    expect_rd(A_TRIG_COUNT, 32'(total), '1, "TRIG_COUNT");
    expect_rd(A_EVT_STATUS, {23'd0, total >= 256, 8'(total)}, 32'h1FF, "EVT_STATUS after wrapping");
    expect_rd(A_STATUS, {22'd0, total >= 256, 9'd1}, 32'h201, "STATUS.EVT_WRAPPED");

    // The kept entry outlives the triggers that overwrote it and the wrap
    expect_rd(a_event(100, 1), kept_high, '1, "upper word of entry 100 kept before the fill");
    bfm_fast = 1'b1;
    for (int i = 0; i < 256; i++) begin
      rd(a_event(i, 0), entry_low[i]);
      rd(a_event(i, 1), entry_high[i]);
    end
    bfm_fast = 1'b0;
    for (int n = (total > 256 ? total - 256 : 0); n < total; n++) begin
      if (entry_low[n % 256] != 32'(trig_times[n]) || entry_high[n % 256] != {expected[n].lanes, 16'(trig_times[n] >> 32)})
        fail($sformatf("event entry %0d: %08h %08h, expected trigger %0d: %08h %08h", n % 256, entry_high[n % 256],
             entry_low[n % 256], n, {expected[n].lanes, 16'(trig_times[n] >> 32)}, 32'(trig_times[n])));
    end
    if (entry_high[100] == kept_high)
      fail($sformatf("entry 100 holds %08h before and after the fill, so its kept upper word proves nothing", kept_high));

    // A trigger between the two reads of an entry: the upper word still
    // comes from the entry that the lower read returned
    if (total < 256) fail($sformatf("%0d triggers did not wrap the log", total));
    index = total % 256;
    first = (total < 256) ? 0 : total - 256;
    lane  = expected[first].lanes[0] ? 1 : 0;
    rd(a_event(index, 0), value);
    if (value != entry_low[index])
      fail($sformatf("oldest entry %0d reads %08h, expected %08h", index, value, entry_low[index]));
    void'(send_pattern(lane_stream[lane], 8'(8'h20 + lane)));
    wait_trigger_count(total + 1, 400);
    clocks(4);
    if (trig_cycles.size() != total + 1)
      fail($sformatf("%0d triggers, expected one more than %0d to overwrite entry %0d", trig_cycles.size(), total, index));
    rd(a_event(index, 1), again);
    if (again != entry_high[index])
      fail($sformatf("entry %0d overwritten between its reads: %08h %08h, expected %08h %08h", index, again, value,
           entry_high[index], entry_low[index]));
    entry_low[index]  = 32'(trig_times[total]);
    entry_high[index] = {16'(1 << lane), 16'(trig_times[total] >> 32)};
    expect_rd(a_event(index, 1), entry_high[index], '1, "overwritten entry, upper word read alone");
    expect_rd(a_event(index, 0), entry_low[index], '1, "overwritten entry, lower word read again");
    expect_rd(a_event((index + 1) % 256, 1), entry_high[(index + 1) % 256], '1, "upper word of the next entry");
    expect_rd(a_event(index, 1), entry_high[index], '1, "overwritten entry, upper word after a read elsewhere");
    expect_rd(A_EVT_STATUS, {23'd0, 1'b1, 8'(index + 1)}, 32'h1FF, "EVT_STATUS after the overwrite");

    // Only the latest lower-word read is kept. After a lower read of the
    // next entry, the upper read returns the overwritten entry from the SRAM.
    // The new trigger's lane differs from both entries' lanes.
    index = (index + 1) % 256;
    lane  = 0;
    while (entry_high[index][16 + lane] || entry_high[(index + 1) % 256][16 + lane]) lane++;
    rd(a_event(index, 0), value);
    rd(a_event((index + 1) % 256, 0), value);
    void'(send_pattern(lane_stream[lane], 8'(8'h20 + lane)));
    wait_trigger_count(total + 2, 400);
    clocks(4);
    if (trig_cycles.size() != total + 2)
      fail($sformatf("%0d triggers, expected %0d to overwrite entry %0d", trig_cycles.size(), total + 2, index));
    entry_low[index]  = 32'(trig_times[total + 1]);
    entry_high[index] = {16'(1 << lane), 16'(trig_times[total + 1] >> 32)};
    expect_rd(a_event(index, 1), entry_high[index], '1, "upper word after a lower read of the next entry");

    // EVT_CLEAR empties the log but leaves the entries, and the kept entry
    // outlives it and the trigger that overwrites the entry afterwards
    lane = entry_high[0][16] ? 1 : 0;
    rd(a_event(0, 0), value);
    wr(A_CTRL, CTRL_EVT_CLEAR);
    expect_rd(A_EVT_STATUS, 32'd0, '1, "EVT_STATUS after EVT_CLEAR");
    expect_rd(A_TRIG_COUNT, 32'd0, '1, "TRIG_COUNT after EVT_CLEAR");
    expect_rd(A_STATUS, 32'h1, 32'h201, "STATUS after EVT_CLEAR");
    void'(send_pattern(lane_stream[lane], 8'(8'h20 + lane)));
    wait_trigger_count(total + 3, 400);
    clocks(4);
    if (trig_cycles.size() != total + 3)
      fail($sformatf("%0d triggers, expected %0d to overwrite entry 0 after EVT_CLEAR", trig_cycles.size(), total + 3));
    expect_rd(a_event(0, 1), entry_high[0], '1, "upper word of entry 0 kept over EVT_CLEAR and a trigger");
    entry_low[0]  = 32'(trig_times[total + 2]);
    entry_high[0] = {16'(1 << lane), 16'(trig_times[total + 2] >> 32)};
    expect_rd(a_event(0, 1), entry_high[0], '1, "upper word of entry 0 read alone after EVT_CLEAR");
    for (int i = 0; i < 256; i += 51) begin
      expect_rd(a_event(i, 0), entry_low[i], '1, "entry kept over EVT_CLEAR");
      expect_rd(a_event(i, 1), entry_high[i], '1, "entry kept over EVT_CLEAR");
    end

    wr(A_CTRL, CTRL_EVT_CLEAR);

    // Readout racing the writes of a fast trigger stream
    slow_reads = 0;
    clear_events();
    expected.delete();
    fork
      run_scheduler(6, 60);
      begin
        bfm_fast = 1'b1;
        while (scheduler_on) begin
          for (int i = 200; i < 203; i++) begin
            for (int half = 0; half < 2; half++) begin
              expect_rd(a_event(i, half), half ? entry_high[i] : entry_low[i], '1, "entry read while triggers are logged");
              judge_read_latency(a_event(i, half), "entry read while triggers are logged");
              if (read_aclk_cycles() > READ_LATENCY) slow_reads++;
            end
          end
          rd(A_EVT_STATUS, value);
          index = int'(value[7:0]);
          if (index > 0 && index <= trig_cycles.size()) begin
            expect_rd(a_event(index - 1, 0), 32'(trig_times[index - 1]), '1, "latest entry read while triggers are logged");
          end
        end
        bfm_fast = 1'b0;
      end
    join
    if (slow_reads == 0) fail("no event log read met a log write and took the extra cycle");
    settle(60);
    check_triggers("event log readout race");
    total = trig_cycles.size();
    for (int n = 0; n < total && n < 64; n++) begin
      expect_rd(a_event(n, 0), 32'(trig_times[n]), '1, $sformatf("entry %0d after EVT_CLEAR", n));
      expect_rd(a_event(n, 1), {expected[n].lanes, 16'(trig_times[n] >> 32)}, '1, $sformatf("entry %0d lanes", n));
    end
    expect_rd(A_EVT_STATUS, {23'd0, 1'b0, 8'(total)}, 32'h1FF, "EVT_STATUS after EVT_CLEAR and new triggers");

    // A lower-word read dropped by aresetn at its ready edge keeps nothing,
    // so entry 0 stays kept over EVT_CLEAR and the trigger that overwrites it
    if (total == 0) fail("no triggers logged in the readout race");
    kept_high = {expected[0].lanes, 16'(trig_times[0] >> 32)};
    lane      = 0;
    while (lane < 3 && 16'(1 << lane) == expected[0].lanes) lane++;
    rd(a_event(0, 0), value);
    if (value != 32'(trig_times[0])) fail($sformatf("entry 0 reads %08h, expected %08h", value, 32'(trig_times[0])));
    wr(A_CTRL, CTRL_EVT_CLEAR);
    void'(send_pattern(lane_stream[lane], 8'(8'h20 + lane)));
    wait_trigger_count(total + 1, 400);
    clocks(4);
    if (trig_cycles.size() != total + 1)
      fail($sformatf("%0d triggers, expected %0d to overwrite entry 0", trig_cycles.size(), total + 1));
    entry_low[0]  = 32'(trig_times[total]);
    entry_high[0] = {16'(1 << lane), 16'(trig_times[total] >> 32)};
    if (entry_high[0] == kept_high)
      fail($sformatf("entry 0 upper word %08h before and after the overwrite, so the kept word proves nothing", kept_high));
    drop_at_ready(1'b0, a_event(7, 0), 32'd0, "lower-word read of entry 7 dropped by aresetn at its ready");
    expect_rd(a_event(0, 1), kept_high, '1, "upper word of entry 0 kept over a dropped read");
    expect_rd(a_event(0, 1), entry_high[0], '1, "upper word of entry 0 read alone after the dropped read");
    expect_rd(a_event(0, 0), entry_low[0], '1, "lower word of entry 0 after the dropped read");
    expect_rd(A_EVT_STATUS, 32'd1, '1, "EVT_STATUS after aresetn");

    // FREEZE_ON_TRIG, HIST_RELEASE and ARM
    disarm();
    lane_enable(1, 1'b0);
    set_seq_cfg(0, 1'b0, 1'b1);
    for (int g = 0; g < 4; g++) begin
      rd(a_hist_status(g), status[g]);
      clocks(7);
      rd(a_hist_status(g), again);
      if (status[g][8] || again[7:0] == status[g][7:0])
        fail($sformatf("HIST_STATUS of partition %0d: %08h then %08h, expected a moving WRITE_PTR before a freeze",
             g, status[g], again));
    end
    arm();
    clocks(40);
    clear_events();
    expected.delete();
    index = send_pattern(lane_stream[0], 8'h20);
    expect_pattern(16'h0001, index);
    settle(80);
    check_triggers("freeze trigger");
    expect_rd(A_STATUS, 32'h100, 32'h101, "STATUS.HIST_FROZEN after a trigger");
    for (int g = 0; g < 4; g++) begin
      rd(a_hist_status(g), status[g]);
      clocks(9);
      expect_rd(a_hist_status(g), status[g], '1, "frozen WRITE_PTR");
      if (!status[g][8]) fail($sformatf("HIST_STATUS of partition %0d is %08h, expected FROZEN", g, status[g]));
      if (g > 0 && status[g][7:0] != status[0][7:0])
        fail($sformatf("partition %0d froze at WRITE_PTR %0d, partition 0 at %0d", g, status[g][7:0], status[0][7:0]));
    end
    history_offset_known = 1'b0;
    read_history(4'h1);
    history_lane(0, 1'b0);
    history_lane(2, 1'b0);
    history_lane(3, 1'b0);
    for (int i = 0; i < 256; i++)
      if (hist_words[0][0][i][31:16] != 16'd0)
        fail($sformatf("history entry %0d of disabled lane 1 is %04h, expected zero", i, hist_words[0][0][i][31:16]));

    // The completing symbol is among the last entries
    position = -1;
    for (int i = 0; i < 256; i++)
      if (hist_words[0][0][i][11] && hist_words[0][0][i][7:0] == 8'h9C && hist_words[0][0][i][8]) position = i;
    if (position < 256 - 2 * LATENCY_MAX)
      fail($sformatf("completing symbol of the trigger at history entry %0d of 256, expected among the last %0d",
           position, 2 * LATENCY_MAX));

    wr(A_CTRL, CTRL_HIST_RELEASE);
    expect_rd(A_STATUS, 32'h000, 32'h100, "STATUS.HIST_FROZEN after HIST_RELEASE");
    rd(a_hist_status(2), value);
    clocks(5);
    rd(a_hist_status(2), again);
    if (value[8] || value[7:0] == again[7:0])
      fail($sformatf("HIST_STATUS %08h then %08h after HIST_RELEASE, expected running", value, again));

    // ARM also releases the history
    arm();
    clocks(40);
    clear_events();
    void'(send_pattern(lane_stream[2], 8'h22));
    settle(80);
    expect_rd(A_STATUS, 32'h100, 32'h101, "frozen again");
    arm();
    expect_rd(A_STATUS, 32'h001, 32'h101, "ARM releases the history");

    // History read while it is written: every word well formed
    bfm_fast = 1'b1;
    for (int i = 0; i < 64; i++) begin
      rd(a_hist(0, 1, rand_range(0, 255)), value);
      for (int h = 0; h < 2; h++)
        if (value[16*h+13 +: 3] != 3'd0 || (value[16*h+11] && !value[16*h+12]))
          fail($sformatf("history word %08h read while written is malformed", value));
    end
    bfm_fast = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Lane errors, terms and group membership
  // --------------------------------------------------------------------------
  // The four lanes of a partition share one stream, so that each partition
  // can form a deskew group later in the run.
  sdt_tb_stream partition_stream [4];

  task automatic start_partition_lanes();
    for (int g = 0; g < 4; g++) begin
      partition_stream[g] = new_stream($sformatf("partition%0d", g), 16);
      for (int l = 4 * g; l < 4 * g + 4; l++) lane_start(l, partition_stream[g], 1.25, 0.0, 0.0, random_phase());
    end
  endtask

  task automatic enable_all_lanes(bit enable);
    for (int l = 0; l < 16; l++) lane_enable(l, enable);
  endtask

  function automatic logic [31:0] cerr_count_of(logic [31:0] status);
    return 32'(status[31:24]);
  endfunction

  // One trigger from a pattern on one lane, in ALL mode over both terms
  task automatic term_pair_trigger(int lane, string what);
    int index;
    set_stage(0, hit_bit(lane, 0) | hit_bit(lane, 1), 32'd0, 1, 0, 1'b1);
    arm();
    clocks(40);
    clear_events();
    index = send_pattern(lane_stream[lane], 8'h33);
    wait_trigger_count(1, 400);
    if (trig_cycles.size() != 1)
      fail($sformatf("lane %0d %s: %0d triggers on the pattern, expected 1", lane, what, trig_cycles.size()));
    expect_rd(A_STATUS, 32'd0, 32'h1, $sformatf("lane %0d %s: disarmed by the trigger", lane, what));
  endtask

  // Symbol on which the unlocked rule relocks, taking every comma whose last
  // bit follows bit after_bit in the order of the bits; -1 if not yet sent
  function automatic int relock_symbol(sdt_sample_gen g, int after_bit);
    int commas;
    int last;
    commas = 0;
    last   = 0;
    for (int b = after_bit + 1; b < g.bit_value.size(); b++) begin
      if (!g.comma_ends(b)) continue;
      if (commas > 0 && (b - last) % 10 == 0) commas++;
      else commas = 1;
      last = b;
      if (commas == 3) begin
        foreach (g.tx[i])
          if (g.tx[i].first_bit == b - 6) return i;
        return -1;
      end
    end
    return -1;
  endfunction

  // Word and place in the word of a bit not yet sent, without jitter
  function automatic int planned_bit_word(sdt_sample_gen g, int b);
    return $rtoi(g.phase + (real'(b) + 0.5) * g.unit_interval + 0.5) / WORD_SAMPLES;
  endfunction

  function automatic int planned_bit_place(sdt_sample_gen g, int b);
    int place;
    place = 0;
    while (b - place > 0 && planned_bit_word(g, b - place - 1) == planned_bit_word(g, b)) place++;
    return place;
  endfunction

  // The relock checks watch one lane at a time: stage 0 waits for its three
  // delivered code errors and stage 1 for the first field with a K28.5
  // oldest, which after a relock can hit only four symbols after the relock
  // symbol.
  localparam logic [31:0] K285_VALUE = 32'hBC00_0000;
  localparam logic [31:0] K285_MASK  = 32'hFF00_0000;
  localparam logic [31:0] K285_K     = 32'h0000_0808;

  task automatic relock_terms(bit on);
    for (int l = 0; l < 16; l++) begin
      if (on) set_term(l, 0, K285_VALUE, K285_MASK, K285_K);
      else set_term(l, 0, 32'd0, 32'd0, 32'd0);
    end
    set_stage(0, '0, 32'd0, on ? 3 : 1, 0, 1'b0);
    set_stage(1, '0, 32'd0, 1, 0, 1'b0);
    if (on) set_seq_cfg(1, 1'b0, 1'b0);
    expected.delete();
    if (!on) clear_events();
  endtask

  task automatic relock_arm(int l);
    hits_t hits;
    wr(a_stage(0, ST_ERR_MASK), 32'(1) << l);
    hits = hit_bit(l, 0);
    wr(a_stage(1, ST_HIT_MASK0), hits[31:0]);
    arm();
    clocks(40);
    clear_events();
  endtask

  // The relock symbol from the bits as sent, which must be a K28.5, and the
  // trigger of the field that it starts
  task automatic relock_judge(int l, int unlock_at, string what);
    sdt_sample_gen g;
    int            relock;
    longint        start;
    g      = gen[l];
    start  = cycle;
    relock = -1;
    while (relock < 0 || g.tx.size() <= relock + 3) begin
      clocks(4);
      if (g.tx.size() > unlock_at) relock = relock_symbol(g, g.tx[unlock_at].first_bit + 9);
      if (cycle - start > 600) break;
    end
    if (relock < 0 || !(g.tx[relock].code inside {10'h0FA, 10'h305})) begin
      fail($sformatf("lane %0d: no K28.5 relock symbol after symbol %0d", l, unlock_at));
      disarm();
      return;
    end
    expected.delete();
    expect_pattern(16'(1 << l), relock + 3);
    wait_cycle(g.tx[relock + 3].last_word + LATENCY_MAX + 4);
    if (trig_cycles.size() == 0) disarm();
    check_triggers($sformatf("lane %0d %s at symbol %0d, relock at symbol %0d", l, what, unlock_at, relock));
  endtask

  // The fourth code error ends in 11000 and five inserted bits 00101 follow
  // it, so a comma at the stream's new offset straddles its end. That comma
  // is the first of the next count and the lane relocks on the K28.5 that
  // is the third comma from it. The unlocking group ends in each bit place
  // of its word on every lane in turn.
  task automatic relock_after_unlock();
    localparam bit [9:0] PLAIN_ERROR = 10'h1DD;
    localparam bit [9:0] LAST_ERROR  = 10'h3D8;
    sdt_sample_gen g;
    int            lead;
    int            unlock_at;
    int            last;
    int            same_word;
    int            placements;

    relock_terms(1'b1);
    same_word  = 0;
    placements = 0;
    for (int place = 0; place < 10; place++) begin
      for (int l = 0; l < 16; l++) begin
        g = gen[l];
        relock_arm(l);

        // Earliest unlocking group that ends in the wanted bit place
        lead = -1;
        for (int offset = 4; offset < 16 && lead < 0; offset++)
          if (planned_bit_place(g, g.bit_value.size() + 10 * (offset + 3) + 9) == place) lead = offset;
        if (lead < 0) begin
          disarm();
          continue;
        end
        placements++;
        unlock_at = g.tx.size() + lead + 3;
        for (int i = 0; i < 3; i++) g.send_code_at(lead + i, PLAIN_ERROR);
        g.send_code_at(lead + 3, LAST_ERROR);
        g.send_bits_at(lead + 4, 10'b00101, 5);
        while (g.tx.size() <= unlock_at) clocks(4);
        last = g.tx[unlock_at].first_bit + 9;
        while (g.bit_value.size() <= last + 5) clocks(4);
        if (!g.comma_ends(last + 2))
          fail($sformatf("lane %0d place %0d: no comma straddles the end of symbol %0d", l, place, unlock_at));
        if (g.bit_centre[last] / WORD_SAMPLES == g.bit_centre[last + 5] / WORD_SAMPLES) same_word++;
        relock_judge(l, unlock_at, "unlocked");
      end
    end
    $display("relock after an unlock: %0d placements, %0d with the comma found in the word of the unlocking group",
             placements, same_word);
    if (same_word == 0) fail("no comma after an unlock was found in the word of the unlocking group");
    relock_terms(1'b0);
  endtask

  // Whether the word boundary falls right after bit last + j, and the
  // number of bits in the word that holds bit b, for bits not yet sent
  function automatic bit owned_comma_placed(sdt_sample_gen g, int last, int j);
    for (int b = last; b < last + j; b++)
      if (planned_bit_word(g, b + 1) != planned_bit_word(g, last)) return 1'b0;
    return planned_bit_word(g, last + j + 1) != planned_bit_word(g, last);
  endfunction

  function automatic int planned_word_bits(sdt_sample_gen g, int b);
    int count;
    count = planned_bit_place(g, b) + 1;
    while (planned_bit_word(g, b + 1) == planned_bit_word(g, b)) begin
      b++;
      count++;
    end
    return count;
  endfunction

  // Four 0x29F (1010011111) unlock a lane. The fourth one's comma ends at
  // its own last bit, so it belongs to the unlocking group and does not
  // count. Three D21.5, each after one bit that repeats the complement of
  // the bit before it, move the boundary to that comma's offset, and 90
  // D21.5 and three K28.5 at that offset follow, with one to four D21.5
  // between them, so the lane relocks on the third K28.5. All are codes
  // sent in place of the stream's symbols, so the lane keeps its place in
  // its partition's stream (the first unbalanced symbol after them may
  // carry a disparity error, which neither stage counts). Each lane is
  // tried with the ten bits that start that comma ending in the word after
  // its last bit, where the comma reaches the lock count only after the
  // unlock, first at 1.25 Gb/s (9 and 10 bits a word) and then, with every
  // lane started again on its partition's stream, at 1.0625 Gb/s (7 and 8
  // bits a word), after which the lanes return to 1.25 Gb/s.
  task automatic relock_after_owned_comma();
    localparam bit [9:0] COMMA_ERROR = 10'h29F;
    localparam bit [9:0] D215        = 10'h2AA;
    localparam bit [9:0] K285_MINUS  = 10'h0FA;
    localparam real      RATES [2]   = '{1.25, 1.0625};
    sdt_sample_gen g;
    int            lead;
    int            unlock_at;
    int            last;
    int            placements;
    int            next;

    relock_terms(1'b1);
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        enable_all_lanes(1'b0);
        for (int l = 0; l < 16; l++) lane_start(l, partition_stream[l / 4], RATES[1], 0.0, 0.0, random_phase());
        enable_all_lanes(1'b1);
        wait_lock(16'hFFFF);
        clocks(60);
      end
      placements = 0;
      for (int l = 0; l < 16; l++) begin
        g = gen[l];
        relock_arm(l);

        // Earliest fourth error whose comma's ten bits end in the next word,
        // with the word boundary 1 + (l + pass) % 3 bits after the comma's
        // last bit and, where one comes within 24 symbols, a next word of the
        // lane's turn of its two bit counts
        lead = -1;
        for (int exact = 1; exact >= 0 && lead < 0; exact--)
          for (int offset = 0; offset < 24 && lead < 0; offset++) begin
            last = g.bit_value.size() + 10 * (offset + 3) + 9;
            if (owned_comma_placed(g, last, (l + pass) % 3) &&
                (!exact || planned_word_bits(g, last + (l + pass) % 3 + 1) % 2 == l % 2)) lead = offset;
          end
        if (lead < 0) begin
          disarm();
          continue;
        end
        placements++;
        unlock_at = g.tx.size() + lead + 3;
        for (int i = 0; i < 4; i++) g.send_code_at(lead + i, COMMA_ERROR);
        for (int i = 4; i < 97; i++) g.send_code_at(lead + i, D215);
        next = lead + 97;
        for (int i = 0; i < 3; i++) begin
          g.send_code_at(next, K285_MINUS);
          next += (i < 2) ? 2 + (l + i) % 4 : 1;
          for (int j = next - ((i < 2) ? 1 + (l + i) % 4 : 0); j < next; j++) g.send_code_at(j, D215);
        end
        g.send_bits_at(lead + 4, 10'b0, 1);
        g.send_bits_at(lead + 5, 10'b1, 1);
        g.send_bits_at(lead + 6, 10'b1, 1);
        while (g.tx.size() <= unlock_at) clocks(4);
        last = g.tx[unlock_at].first_bit + 9;
        if (g.tx[unlock_at].code != COMMA_ERROR || !g.comma_ends(last))
          fail($sformatf("lane %0d: symbol %0d is not a 0x29F with its comma at its last bit", l, unlock_at));
        relock_judge(l, unlock_at, "unlocked by its own comma");
      end
      $display("relock after an unlock by a group that ends in a comma at %0.4f Gb/s: %0d lanes with its ten bits ending in the next word",
               RATES[pass], placements);
      if (placements < 12)
        fail($sformatf("only %0d lanes at %0.4f Gb/s had the unlocking comma's ten bits end in the next word", placements,
             RATES[pass]));
    end
    enable_all_lanes(1'b0);
    start_partition_lanes();
    enable_all_lanes(1'b1);
    wait_lock(16'hFFFF);
    clocks(60);
    relock_terms(1'b0);
  endtask

  task automatic test_lane_errors();
    logic [31:0] value;
    logic [31:0] counts [16];
    logic [31:0] exact;
    logic [31:0] opposite;

    start_partition_lanes();
    set_seq_cfg(0, 1'b0, 1'b0);

    // No disparity error from lock onwards
    set_stage(0, '0, 32'hFFFF_0000, 1, 0, 1'b0);
    for (int round = 0; round < 6; round++) begin
      clear_events();
      arm();
      enable_all_lanes(1'b1);
      wait_lock(16'hFFFF);
      clocks(60);
      if (trig_cycles.size() != 0)
        fail($sformatf("lock round %0d: %0d disparity-error triggers on clean streams", round, trig_cycles.size()));
      disarm();
      if (round < 5) enable_all_lanes(1'b0);
    end

    // A disparity error on each lane reaches ERR_MASK
    for (int l = 0; l < 16; l++) begin
      set_stage(0, '0, 32'(1) << (16 + l), 1, 0, 1'b0);
      arm();
      clocks(40);
      clear_events();
      gen[l].inject_disparity_error(1);
      wait_trigger_count(1, 400);
      if (trig_cycles.size() != 1)
        fail($sformatf("lane %0d: %0d triggers on an injected disparity error, expected 1", l, trig_cycles.size()));
      disarm();
    end

    // Every mask and value bit of every term: an exact term and a term of
    // mask zero and inverted value must both hit the pattern.
    exact    = pattern_value(8'h33);
    opposite = ~exact;
    for (int swap = 0; swap < 2; swap++) begin
      for (int l = 0; l < 16; l++) begin
        set_term(l, swap, exact, 32'hFFFF_FFFF, PATTERN_K);
        set_term(l, 1 - swap, opposite, 32'd0, {28'd0, ~PATTERN_K[3:0]});
      end
      for (int l = 0; l < 16; l++) term_pair_trigger(l, $sformatf("term %0d of mask zero", 1 - swap));
    end
    for (int l = 0; l < 16; l++) begin
      set_term(l, 0, 32'd0, 32'd0, 32'd0);
      set_term(l, 1, 32'd0, 32'd0, 32'd0);
    end

    // Three code errors in a row leave the lane locked
    for (int l = 0; l < 16; l++) wr(a_lane_status(l), 32'd0);
    for (int round = 0; round < 4; round++) begin
      for (int l = 0; l < 16; l++) gen[l].inject_code_error(3);
      clocks(120);
      expect_rd(A_LANE_LOCK, 32'h0000_FFFF, 32'h0000_FFFF, $sformatf("after three code errors, round %0d", round));
    end
    for (int l = 0; l < 16; l++) begin
      rd(a_lane_status(l), counts[l]);
      if (cerr_count_of(counts[l]) != 12)
        fail($sformatf("lane %0d CERR_COUNT %0d after 12 code errors", l, cerr_count_of(counts[l])));
    end

    // A LANE_STATUS write clears only its own lane
    for (int g = 0; g < 4; g++) begin
      for (int l = 4 * g + 3; l >= 4 * g; l--) begin
        wr(a_lane_status(l), 32'hFFFF_FFFF);
        for (int other = 4 * g; other < 4 * g + 4; other++)
          expect_rd(a_lane_status(other), (other >= l) ? 32'd0 : counts[other], 32'hFF00_0000,
                    $sformatf("CERR_COUNT after the LANE_STATUS write of lane %0d", l));
      end
    end

    // Four code errors in a row unlock every lane
    for (int l = 0; l < 16; l++) gen[l].inject_code_error(4);
    wait_status(A_LANE_LOCK, 32'h0000_FFFF, 32'd0, 150, "every lane unlocked by four code errors");
    wait_lock(16'hFFFF);

    // Relock after an unlock with a comma at another offset behind the
    // unlocking group, and after one whose comma ends at its last bit
    relock_after_unlock();
    relock_after_owned_comma();

    // Each partition as a group aligns on its marker. Groups are restarted
    // only while their link sends no marker, because a restart that falls
    // between two members' markers aligns them on different markers.
    for (int l = 0; l < 16; l++) wr(a_lane_group(l), 32'h10 | (l / 4));
    for (int g = 0; g < 4; g++) wr(a_group_ctrl(g), 32'h17C);
    expect_rd(A_GROUP_STATUS, 32'h0, 32'h0000_0F0F, "every partition grouped, no marker sent");
    for (int g = 0; g < 4; g++) partition_stream[g].source.set_marker(8'h7C, 1'b1, 48);
    wait_status(A_GROUP_STATUS, 32'h0000_0F0F, 32'h0000_000F, 1500, "every partition aligned as a group");
    for (int g = 0; g < 4; g++) partition_stream[g].source.set_marker(8'h7C, 1'b1, 0);
    clocks(60);

    // Lock loss of lane 0 restarts its group, wherever it belongs
    for (int l = 4; l < 16; l++) wr(a_lane_group(l), 32'd0);
    for (int g = 0; g < 4; g++) begin
      wr(a_lane_group(0), 32'h10 | g);
      wr(a_lane_group(1), 32'h10 | g);
      wr(a_lane_group(2), 32'd0);
      wr(a_lane_group(3), 32'd0);
      wait_lock(16'h0003);
      expect_rd(A_GROUP_STATUS, 32'd0, 32'(1) << g, $sformatf("lanes 0 and 1 joined group %0d, no marker sent", g));
      partition_stream[0].source.set_marker(8'h7C, 1'b1, 48);
      wait_status(A_GROUP_STATUS, 32'(1) << g, 32'(1) << g, 1500, $sformatf("lanes 0 and 1 aligned in group %0d", g));
      partition_stream[0].source.set_marker(8'h7C, 1'b1, 0);
      clocks(60);
      lane_enable(0, 1'b0);
      clocks(10);
      expect_rd(A_GROUP_STATUS, 32'd0, 32'(1) << g, $sformatf("group %0d after lane 0 lost lock, no marker since", g));
      lane_enable(0, 1'b1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Test mode and time
  // --------------------------------------------------------------------------
  // A TIME_LO read started at a given aclk edge with no BFM delay captures
  // the time a fixed number of cycles later.
  task automatic time_read_at(longint start, output longint captured);
    logic [31:0] value;
    if (cycle > start) fail($sformatf("TIME_LO read due in cycle %0d, already %0d", start, cycle));
    wait_cycle(start);
    rd(A_TIME_LO, value);
    captured = longint'(value);
  endtask

  task automatic axi_reset_while_rvalid(bit bypass, string what);
    test_mode = bypass;
    drive_point();
    s_axi_araddr  = A_ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b0;
    while (s_axi_rvalid !== 1'b1) drive_point();
    s_axi_arvalid = 1'b0;
    axi_reset_assert();
    #(period_ns * 0.2);
    if (s_axi_rvalid !== !bypass)
      fail($sformatf("%s: rvalid %b just after aresetn fell, expected %b", what, s_axi_rvalid, !bypass));
    repeat (3) @(posedge aclk);
    #(period_ns * 0.2);
    if (s_axi_rvalid !== 1'b0) fail($sformatf("%s: rvalid %b three aclk edges into reset", what, s_axi_rvalid));
    s_axi_arvalid = 1'b0;
    #(period_ns * 2.0);
    axi_reset_release();
    wait_out_of_reset();
    test_mode = 1'b0;
  endtask

  task automatic test_test_mode();
    longint      start;
    longint      captured;
    longint      offset;
    longint      target;
    logic [31:0] first_time;
    logic [31:0] value;
    logic [31:0] held_word [4][2];

    // Offset of a TIME_LO read; an odd cycle is a rising aclk edge, so the
    // core reset is moved by one cycle when 2^16 cannot be captured.
    bfm_fast = 1'b1;
    for (int attempt = 0; attempt < 2; attempt++) begin
      for (int n = 0; n < 3; n++) begin
        start = (cycle + 9) | 1;
        time_read_at(start, captured);
        if (n == 0) offset = captured - (start - time_zero_cycle);
        else if (captured - (start - time_zero_cycle) != offset)
          fail($sformatf("TIME_LO %0d read from cycle %0d after reset end, earlier offset %0d", captured,
               start - time_zero_cycle, offset));
      end
      if (((time_zero_cycle + 65536 - offset) & 1) == 1) break;
      if (attempt == 1) fail("TIME_LO capture cannot reach 2^16 from a rising aclk edge");
      @(posedge aclk);
      #(period_ns * 0.2);
      core_reset_assert();
      #(period_ns * 9.0);
      core_reset_release();
      wait_out_of_reset();
    end

    // AXI reset synchronizer, in use and bypassed
    axi_reset_while_rvalid(1'b0, "functional mode");
    axi_reset_while_rvalid(1'b1, "test mode");

    // History SRAMs held off in test mode. A read then never reaches the
    // SRAM, so it returns the word that this bank last put out rather than
    // the addressed one. The even lanes fill every bank with live words.
    for (int l = 0; l < 16; l += 2) begin
      start_data_lane(l, 1.25, 20.0 * l - 140.0, 0.2);
      lane_enable(l, 1'b1);
    end
    wait_lock(16'h5555);
    clocks(300);
    for (int g = 0; g < 4; g++)
      for (int pair = 0; pair < 2; pair++)
        rd(a_hist(g, pair, rand_range(0, 255)), held_word[g][pair]);
    drive_point();
    test_mode = 1'b1;
    clocks(4);
    for (int n = 0; n < 2; n++)
      for (int g = 0; g < 4; g++)
        for (int pair = 0; pair < 2; pair++)
          expect_rd(a_hist(g, pair, rand_range(0, 255)), held_word[g][pair], '1,
                    $sformatf("history of partition %0d lanes %0d and %0d in test mode", g, 4 * g + 2 * pair,
                              4 * g + 2 * pair + 1));
    drive_point();
    test_mode = 1'b0;
    for (int l = 0; l < 16; l += 2) begin
      lane_enable(l, 1'b0);
      gen_on[l] = 1'b0;
    end

    // No event log write while test mode holds the SRAMs off
    lane_start(0, new_stream("lane0", 16), 1.25, 0.0, 0.0, random_phase());
    lane_enable(0, 1'b1);
    set_stage(0, hit_bit(0, 0), 32'd0, 1, 0, 1'b0);
    set_seq_cfg(0, 1'b0, 1'b0);
    wait_lock(16'h0001);
    clear_events();
    arm();
    wait_trigger_count(1, 400);
    rd(a_event(0, 0), first_time);
    if (trig_cycles.size() != 1 || longint'(first_time) != (trig_times[0] & 64'hFFFF_FFFF))
      fail($sformatf("event 0 time %08h after %0d triggers, expected the first trigger's", first_time, trig_cycles.size()));
    wr(A_CTRL, CTRL_EVT_CLEAR);
    drive_point();
    test_mode = 1'b1;
    clocks(4);
    arm();
    wait_trigger_count(2, 400);
    clocks(4);
    test_mode = 1'b0;
    clocks(4);
    if (trig_cycles.size() != 2) fail($sformatf("%0d triggers, expected a second one in test mode", trig_cycles.size()));
    expect_rd(a_event(0, 0), first_time, '1, "event 0 after a trigger in test mode");
    lane_enable(0, 1'b0);
    gen_on[0] = 1'b0;

    // Middle time segment across 2^16
    target = time_zero_cycle + 65536 - offset;
    for (longint step = -32; step <= 32; step += 32) begin
      time_read_at(target + step, captured);
      if (captured != (target + step - time_zero_cycle + offset) % (64'd1 << 32))
        fail($sformatf("TIME_LO %08h, expected %08h", captured, (target + step - time_zero_cycle + offset)));
    end
    expect_rd(A_TIME_HI, 32'd0, '1, "TIME_HI");
    bfm_fast = 1'b0;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    real limit_us;
    $timeformat(-9, 1, "", 12);
    errors = 0;
    test   = "workload";
    seed   = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed * 7919 + test.len());

    fork
      begin
        limit_us = 4000.0;
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
        finish_bench();
      end
    join_none

    reset_both();

    case (test)
      "workload":     test_workload();
      "deskew":       test_deskew();
      "lane_enable":  test_lane_enable();
      "resets":       test_resets();
      "armed_writes": test_armed_writes();
      "rates_lock":   test_rates_lock();
      "registers":    test_registers();
      "sequencer":    test_sequencer();
      "event_log":    test_event_log();
      "lane_errors":  test_lane_errors();
      "test_mode":    test_test_mode();
      "lane_streams": test_lane_streams();
      "skew_sweep":   test_skew_sweep();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    finish_bench();
  end

endmodule
