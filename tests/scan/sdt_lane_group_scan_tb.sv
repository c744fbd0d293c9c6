// ============================================================================
// sdt_lane_group_scan_tb.sv  Scan shift of the partition netlist
// ============================================================================

`timescale 1ns/1ps

module sdt_lane_group_scan_tb;

  logic       clk;
  logic       rst_n;
  logic       scan_en;
  logic       test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  int         failures;

  sdt_lane_group dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_data    (160'd0),
    .sym_data    (),
    .sym_k       (),
    .sym_valid   (),
    .sym_cerr    (),
    .sym_derr    (),
    .lane_lock   (),
    .term_hit    (),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (10'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (),
    .cfg_err     (),
    .cfg_rdata   (),
    .hist_freeze (1'b0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_check #(
    .CHAINS (4)
  ) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Shift clock, 25 MHz
  // ==========================================================================
  initial begin
    clk = 1'b0;
    forever begin
      #20;
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    test_mode = 1'b1;
    scan_en   = 1'b1;
    rst_n     = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    check.run(failures);
    if (failures == 0)
      $display("SCAN PASS sdt_lane_group: 4 chains");
    else
      $display("SCAN FAIL sdt_lane_group: %0d of 4 chains", failures);
    $finish;
  end

  initial begin
    #10ms;
    $display("SCAN FAIL sdt_lane_group: time-out");
    $finish;
  end

endmodule
