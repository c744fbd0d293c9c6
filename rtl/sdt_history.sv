// ============================================================================
// sdt_history.sv  Symbol history of two lane pairs in two SRAMs
// ============================================================================

module sdt_history
  import sdt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic                    hist_freeze,

  // Symbol outputs of the four lanes
  input  logic [GROUP_LANES*8-1:0] sym_data,
  input  logic [GROUP_LANES-1:0]  sym_k,
  input  logic [GROUP_LANES-1:0]  sym_valid,
  input  logic [GROUP_LANES-1:0]  sym_cerr,
  input  logic [GROUP_LANES-1:0]  sym_derr,
  input  logic [GROUP_LANES-1:0]  lane_lock,

  // Readout
  input  logic                    hist_read,
  input  logic                    hist_bank,
  input  logic [7:0]              hist_address,
  output logic                    hist_done,
  output logic [31:0]             hist_data,
  output logic [7:0]              hist_write_pointer,
  output logic                    hist_frozen
);

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic       frozen;
  logic [7:0] write_pointer;
  logic       pointer_clk;
  logic       write_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= 1'b0;
    end else begin
      frozen <= hist_freeze;
    end
  end

  sdt_clock_gate u_pointer_gate (
    .clk       (clk),
    .reset_n   (rst_n),
    .enable    (~frozen),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  assign write_enable = ~frozen & ~test_mode;

  // Word layout per lane: lock, valid, derr, cerr, K, data
  logic [15:0] history_half [GROUP_LANES];

  for (genvar l = 0; l < GROUP_LANES; l++) begin : g_half
    assign history_half[l] = {3'd0, lane_lock[l], sym_valid[l], sym_derr[l], sym_cerr[l], sym_k[l], sym_data[8*l +: 8]};
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  logic       read_pending;
  logic       read_bank;
  logic [7:0] read_address;
  logic       address_clk;
  logic       read_clash;
  logic       read_issue;
  logic       read_issued;

  sdt_clock_gate u_address_gate (
    .clk       (clk),
    .reset_n   (rst_n),
    .enable    (hist_read),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank    <= 1'b0;
      read_address <= '0;
    end else begin
      read_bank    <= hist_bank;
      read_address <= hist_address;
    end
  end

  // The macro forbids a port B read of the word port A writes, so such a
  // read waits one cycle and then returns the new word.
  assign read_clash = write_enable & (read_address == write_pointer);
  assign read_issue = read_pending & ~read_clash;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_issued  <= 1'b0;
      hist_done    <= 1'b0;
    end else begin
      read_pending <= hist_read | (read_pending & ~read_issue);
      read_issued  <= read_issue;
      hist_done    <= read_issued;
    end
  end

  // ==========================================================================
  // SRAMs
  // ==========================================================================
  logic [31:0] sram_data     [2];
  logic [31:0] captured_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sdt_sram_2p256x32 u_sram (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_pointer),
      .write_data    ({history_half[2*b+1], history_half[2*b]}),
      .read_enable   (read_issue & ~test_mode & (read_bank == 1'(b))),
      .read_address  (read_address),
      .read_data     (sram_data[b])
    );

    // The macro output arrives late in the cycle, so it is registered bare
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        captured_data[b] <= '0;
      end else begin
        captured_data[b] <= sram_data[b];
      end
    end
  end

  assign hist_data          = read_bank ? captured_data[1] : captured_data[0];
  assign hist_write_pointer = write_pointer;
  assign hist_frozen        = frozen;

endmodule
