// ============================================================================
// sdt_lane_group.sv  Four lanes with registers and symbol history
// ============================================================================

module sdt_lane_group
  import sdt_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [GROUP_LANES*SAMPLES-1:0] smp_data,
  output logic [31:0]                    sym_data,
  output logic [3:0]                     sym_k,
  output logic [3:0]                     sym_valid,
  output logic [3:0]                     sym_cerr,
  output logic [3:0]                     sym_derr,
  output logic [3:0]                     lane_lock,
  output logic [4*N_TERMS-1:0]           term_hit,
  input  logic                           cfg_req,
  input  logic                           cfg_we,
  input  logic [9:0]                     cfg_addr,
  input  logic [31:0]                    cfg_wdata,
  output logic                           cfg_ack,
  output logic                           cfg_err,
  output logic [31:0]                    cfg_rdata,
  input  logic                           hist_freeze,
  input  logic                           scan_en,
  input  logic                           test_mode,
  // Scan chains are stitched at insertion, so scan_in has no load before it
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                     scan_out
);

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic [GROUP_LANES-1:0]               lane_enable;
  logic [GROUP_LANES*PERIOD_BITS-1:0]   lane_period;
  logic [GROUP_LANES*N_TERMS*32-1:0]    term_value;
  logic [GROUP_LANES*N_TERMS*32-1:0]    term_mask;
  logic [GROUP_LANES*N_TERMS*4-1:0]     term_k_value;
  logic [GROUP_LANES*N_TERMS*4-1:0]     term_k_mask;
  logic [GROUP_LANES*4-1:0]             lane_align;
  logic                                 hist_read;
  logic                                 hist_bank;
  logic [7:0]                           hist_address;
  logic                                 hist_done;
  logic [31:0]                          hist_data;
  logic [7:0]                           hist_write_pointer;
  logic                                 hist_frozen;

  sdt_lane_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_err            (cfg_err),
    .cfg_rdata          (cfg_rdata),
    .lane_enable        (lane_enable),
    .lane_period        (lane_period),
    .term_value         (term_value),
    .term_mask          (term_mask),
    .term_k_value       (term_k_value),
    .term_k_mask        (term_k_mask),
    .lane_lock          (lane_lock),
    .lane_align         (lane_align),
    .lane_cerr          (sym_cerr),
    .hist_read          (hist_read),
    .hist_bank          (hist_bank),
    .hist_address       (hist_address),
    .hist_done          (hist_done),
    .hist_data          (hist_data),
    .hist_write_pointer (hist_write_pointer),
    .hist_frozen        (hist_frozen)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  for (genvar l = 0; l < GROUP_LANES; l++) begin : g_lane
    sdt_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .enable       (lane_enable[l]),
      .period       (lane_period[PERIOD_BITS*l +: PERIOD_BITS]),
      .term_value   (term_value[N_TERMS*32*l +: N_TERMS*32]),
      .term_mask    (term_mask[N_TERMS*32*l +: N_TERMS*32]),
      .term_k_value (term_k_value[N_TERMS*4*l +: N_TERMS*4]),
      .term_k_mask  (term_k_mask[N_TERMS*4*l +: N_TERMS*4]),
      .samples      (smp_data[SAMPLES*l +: SAMPLES]),
      .sym_data     (sym_data[8*l +: 8]),
      .sym_k        (sym_k[l]),
      .sym_valid    (sym_valid[l]),
      .sym_cerr     (sym_cerr[l]),
      .sym_derr     (sym_derr[l]),
      .lane_lock    (lane_lock[l]),
      .term_hit     (term_hit[N_TERMS*l +: N_TERMS]),
      .lane_align   (lane_align[4*l +: 4])
    );
  end

  // ==========================================================================
  // Symbol history
  // ==========================================================================
  sdt_history u_history (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .hist_freeze        (hist_freeze),
    .sym_data           (sym_data),
    .sym_k              (sym_k),
    .sym_valid          (sym_valid),
    .sym_cerr           (sym_cerr),
    .sym_derr           (sym_derr),
    .lane_lock          (lane_lock),
    .hist_read          (hist_read),
    .hist_bank          (hist_bank),
    .hist_address       (hist_address),
    .hist_done          (hist_done),
    .hist_data          (hist_data),
    .hist_write_pointer (hist_write_pointer),
    .hist_frozen        (hist_frozen)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out = '0;

endmodule
