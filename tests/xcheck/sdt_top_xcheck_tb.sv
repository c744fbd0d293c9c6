// ============================================================================
// sdt_top_xcheck_tb.sv  Four-state check of sdt_top control outputs
// ============================================================================

`timescale 1ns/1ps

module sdt_top_xcheck_tb;

  logic         clk;
  logic         aclk;
  logic         rst_n;
  logic         aresetn;
  logic [639:0] smp_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [19:0]  scan_out;
  logic         trig_out;
  logic [47:0]  ts_out;
  logic         evt_valid;
  logic [2:0]   evt_stage;
  int           cycles;
  int           unknown;
  bit           judge;

  sdt_top dut (
    .clk           (clk),
    .smp_data      (smp_data),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .rst_n         (rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .trig_out      (trig_out),
    .ts_out        (ts_out),
    .evt_valid     (evt_valid),
    .evt_stage     (evt_stage)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk  = 1'b0;
    aclk = 1'b0;
    forever begin
      #3.637;
      clk  = 1'b1;
      aclk = ~aclk;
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
      if ((^{s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                      s_axi_rvalid, s_axi_rdata, s_axi_rresp, trig_out, evt_valid, evt_stage}) === 1'bx) begin
        unknown++;
        if (unknown <= 10)
          $display("XCHECK unknown at %0t ns: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rdata %h rresp %b trig_out %b evt_valid %b evt_stage %b",
                   $time, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                   s_axi_rvalid, s_axi_rdata, s_axi_rresp, trig_out, evt_valid, evt_stage);
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite
  // ==========================================================================
  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    @(posedge aclk);
    #1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = addr;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_bready  = 1'b1;
    do @(posedge aclk); while (!(s_axi_awready === 1'b1));
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    repeat (200) begin
      if (s_axi_bvalid === 1'b1) break;
      @(posedge aclk);
      #1;
    end
    @(posedge aclk);
    #1;
    s_axi_bready = 1'b0;
  endtask

  task automatic read_register(input logic [15:0] addr);
    @(posedge aclk);
    #1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = addr;
    s_axi_rready  = 1'b1;
    do @(posedge aclk); while (!(s_axi_arready === 1'b1));
    #1;
    s_axi_arvalid = 1'b0;
    repeat (200) begin
      if (s_axi_rvalid === 1'b1) break;
      @(posedge aclk);
      #1;
    end
    @(posedge aclk);
    #1;
    s_axi_rready = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    cycles        = 0;
    unknown       = 0;
    judge         = 1'b0;
    rst_n         = 1'b0;
    aresetn       = 1'b0;
    smp_data      = {16{40'h00FF_F00F_F0}};
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = 16'd0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = 32'd0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 16'd0;
    s_axi_rready  = 1'b0;

    // Reset has acted once both synchronizers and the warning have passed
    repeat (12) @(posedge clk);
    judge = 1'b1;
    repeat (8) @(posedge clk);
    #1;
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (20) @(posedge clk);

    write_register(16'h1000, 32'h1400_0001);
    write_register(16'h0100, 32'h0000_0001);
    write_register(16'h0014, 32'h0000_0010);
    write_register(16'h0004, 32'h0000_0001);
    read_register(16'h0000);
    read_register(16'h0100);
    read_register(16'h0008);
    repeat (200) @(posedge clk);

    if (cycles == 0) $display("XCHECK FAIL no cycles judged");
    else if (unknown != 0) $display("XCHECK FAIL sdt_top: %0d of %0d cycles with an unknown control output", unknown, cycles);
    else $display("XCHECK PASS sdt_top: %0d cycles with every control output known", cycles);
    $finish;
  end

endmodule
