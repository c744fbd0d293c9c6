// ============================================================================
// sdt_group_port.sv  Boundary registers of one partition
// ============================================================================

module sdt_group_port
  import sdt_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Partition outputs
  input  logic [GROUP_LANES*8-1:0]       part_sym_data,
  input  logic [GROUP_LANES-1:0]         part_sym_k,
  input  logic [GROUP_LANES-1:0]         part_sym_valid,
  input  logic [GROUP_LANES-1:0]         part_sym_cerr,
  input  logic [GROUP_LANES-1:0]         part_sym_derr,
  input  logic [GROUP_LANES-1:0]         part_lane_lock,
  input  logic [GROUP_LANES*N_TERMS-1:0] part_term_hit,
  input  logic                           part_cfg_ack,
  input  logic                           part_cfg_err,
  input  logic [31:0]                    part_cfg_rdata,

  // Partition inputs
  output logic                           part_cfg_req,
  output logic                           part_cfg_we,
  output logic [CFG_ADDR_BITS-1:0]       part_cfg_addr,
  output logic [31:0]                    part_cfg_wdata,
  output logic                           part_hist_freeze,

  // Core side
  output logic [GROUP_LANES*8-1:0]       sym_data,
  output logic [GROUP_LANES-1:0]         sym_k,
  output logic [GROUP_LANES-1:0]         sym_valid,
  output logic [GROUP_LANES-1:0]         sym_cerr,
  output logic [GROUP_LANES-1:0]         sym_derr,
  output logic [GROUP_LANES-1:0]         lane_lock,
  output logic [GROUP_LANES*N_TERMS-1:0] term_hit,
  input  logic                           cfg_req,
  input  logic                           cfg_we,
  input  logic [CFG_ADDR_BITS-1:0]       cfg_addr,
  input  logic [31:0]                    cfg_wdata,
  output logic                           cfg_ack,
  output logic                           cfg_err,
  output logic [31:0]                    cfg_rdata,
  input  logic                           hist_freeze,

  // Answers of the ports further south
  input  logic                           chain_ack,
  input  logic                           chain_err,
  input  logic [31:0]                    chain_rdata
);

  logic request_clk;

  // The answers of all partitions merge on one chain, which runs north
  // one port per cycle. A single request is outstanding at a time, so a
  // port passes on whatever comes from the south and adds its own.

  // ==========================================================================
  // Input registers
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_data  <= '0;
      sym_k     <= '0;
      sym_valid <= '0;
      sym_cerr  <= '0;
      sym_derr  <= '0;
      lane_lock <= '0;
      term_hit  <= '0;
      cfg_ack   <= 1'b0;
      cfg_err   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      sym_data  <= part_sym_data;
      sym_k     <= part_sym_k;
      sym_valid <= part_sym_valid;
      sym_cerr  <= part_sym_cerr;
      sym_derr  <= part_sym_derr;
      lane_lock <= part_lane_lock;
      term_hit  <= part_term_hit;
      cfg_ack   <= part_cfg_ack | chain_ack;
      cfg_err   <= (part_cfg_ack & part_cfg_err) | chain_err;
      cfg_rdata <= (part_cfg_rdata & {32{part_cfg_ack}}) | chain_rdata;
    end
  end

  // ==========================================================================
  // Configuration bus stage
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_cfg_req     <= 1'b0;
      part_hist_freeze <= 1'b0;
    end else begin
      part_cfg_req     <= cfg_req;
      part_hist_freeze <= hist_freeze;
    end
  end

  sdt_clock_gate u_request_gate (
    .clk       (clk),
    .reset_n   (rst_n),
    .enable    (cfg_req),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_cfg_we    <= 1'b0;
      part_cfg_addr  <= '0;
      part_cfg_wdata <= '0;
    end else begin
      part_cfg_we    <= cfg_we;
      part_cfg_addr  <= cfg_addr;
      part_cfg_wdata <= cfg_wdata;
    end
  end

endmodule
