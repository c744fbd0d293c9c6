// ============================================================================
// sdt_lane_group_xcheck_tb.sv  Four-state check of partition control outputs
// ============================================================================

`timescale 1ns/1ps

module sdt_lane_group_xcheck_tb;

  import sdt_pkg::*;

  logic                 clk;
  logic                 rst_n;
  logic [159:0]         smp_data;
  logic [31:0]          sym_data;
  logic [3:0]           sym_k;
  logic [3:0]           sym_valid;
  logic [3:0]           sym_cerr;
  logic [3:0]           sym_derr;
  logic [3:0]           lane_lock;
  logic [4*N_TERMS-1:0] term_hit;
  logic                 cfg_req;
  logic                 cfg_we;
  logic [9:0]           cfg_addr;
  logic [31:0]          cfg_wdata;
  logic                 cfg_ack;
  logic                 cfg_err;
  logic [31:0]          cfg_rdata;
  logic [3:0]           scan_out;
  int                   cycles;
  int                   unknown;
  bit                   judge;

  sdt_lane_group dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_data    (smp_data),
    .sym_data    (sym_data),
    .sym_k       (sym_k),
    .sym_valid   (sym_valid),
    .sym_cerr    (sym_cerr),
    .sym_derr    (sym_derr),
    .lane_lock   (lane_lock),
    .term_hit    (term_hit),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_err     (cfg_err),
    .cfg_rdata   (cfg_rdata),
    .hist_freeze (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #3.637;
      clk = 1'b1;
      #3.636;
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  // A reduction XOR is used because this Icarus release gives $isunknown of a
  // concatenation of variables as 1 even when every bit is known.
  always @(negedge clk) begin
    if (judge) begin
      cycles++;
      if ((^{sym_valid, lane_lock, cfg_ack, cfg_err, term_hit}) === 1'bx) begin
        unknown++;
        if (unknown <= 10)
          $display("XCHECK unknown at %0t: sym_valid %b lane_lock %b cfg_ack %b cfg_err %b term_hit %b",
                   $time, sym_valid, lane_lock, cfg_ack, cfg_err, term_hit);
      end
    end
  end

  task automatic request(input bit write, input logic [9:0] addr, input logic [31:0] data);
    @(posedge clk);
    #1;
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = addr;
    cfg_wdata = data;
    @(posedge clk);
    #1;
    cfg_req = 1'b0;
    repeat (12) @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    cycles    = 0;
    unknown   = 0;
    judge     = 1'b0;
    rst_n     = 1'b0;
    smp_data  = {4{40'h00FF_F00F_F0}};
    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    cfg_addr  = 10'd0;
    cfg_wdata = 32'd0;

    // The partition reset comes already synchronized from the top
    repeat (2) @(posedge clk);
    judge = 1'b1;
    repeat (6) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    request(1'b1, 10'h000, 32'h1400_0001);
    request(1'b1, 10'h004, 32'h0000_FFFF);
    request(1'b0, 10'h000, 32'd0);
    request(1'b0, 10'h3FF, 32'd0);
    repeat (200) @(posedge clk);

    if (cycles == 0) $display("XCHECK FAIL no cycles judged");
    else if (unknown != 0) $display("XCHECK FAIL sdt_lane_group: %0d of %0d cycles with an unknown control output", unknown, cycles);
    else $display("XCHECK PASS sdt_lane_group: %0d cycles with every control output known", cycles);
    $finish;
  end

endmodule
