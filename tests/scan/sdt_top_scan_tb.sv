// ============================================================================
// sdt_top_scan_tb.sv  Scan shift of the top netlist with partitions
// ============================================================================

`timescale 1ns/1ps

module sdt_top_scan_tb;

  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  int          failures;

  sdt_top dut (
    .clk           (clk),
    .smp_data      (640'd0),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .rst_n         (rst_n),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .trig_out      (),
    .ts_out        (),
    .evt_valid     (),
    .evt_stage     ()
  );

  scan_shift_check #(
    .CHAINS (20)
  ) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Shift clocks, both 25 MHz with coincident edges
  // ==========================================================================
  initial begin
    clk  = 1'b0;
    aclk = 1'b0;
    forever begin
      #20;
      clk  = ~clk;
      aclk = ~aclk;
    end
  end

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    test_mode = 1'b1;
    scan_en   = 1'b1;
    rst_n     = 1'b0;
    aresetn   = 1'b0;
    repeat (8) @(negedge clk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (2) @(negedge clk);

    check.run(failures);
    if (failures == 0)
      $display("SCAN PASS sdt_top: 20 chains");
    else
      $display("SCAN FAIL sdt_top: %0d of 20 chains", failures);
    $finish;
  end

  initial begin
    #10ms;
    $display("SCAN FAIL sdt_top: time-out");
    $finish;
  end

endmodule
