// ============================================================================
// sdt_lane_regs.sv  Lane and term registers on the configuration bus
// ============================================================================

module sdt_lane_regs
  import sdt_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Configuration bus
  input  logic                                  cfg_req,
  input  logic                                  cfg_we,
  input  logic [9:0]                            cfg_addr,
  input  logic [31:0]                           cfg_wdata,
  output logic                                  cfg_ack,
  output logic                                  cfg_err,
  output logic [31:0]                           cfg_rdata,

  // Lane configuration
  output logic [GROUP_LANES-1:0]                lane_enable,
  output logic [GROUP_LANES*PERIOD_BITS-1:0]    lane_period,
  output logic [GROUP_LANES*N_TERMS*32-1:0]     term_value,
  output logic [GROUP_LANES*N_TERMS*32-1:0]     term_mask,
  output logic [GROUP_LANES*N_TERMS*4-1:0]      term_k_value,
  output logic [GROUP_LANES*N_TERMS*4-1:0]      term_k_mask,

  // Lane status
  input  logic [GROUP_LANES-1:0]                lane_lock,
  input  logic [GROUP_LANES*4-1:0]              lane_align,
  input  logic [GROUP_LANES-1:0]                lane_cerr,

  // History readout
  output logic                                  hist_read,
  output logic                                  hist_bank,
  output logic [7:0]                            hist_address,
  input  logic                                  hist_done,
  input  logic [31:0]                           hist_data,
  input  logic [7:0]                            hist_write_pointer,
  input  logic                                  hist_frozen
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int TERM_REGS = GROUP_LANES * N_TERMS;

  localparam logic [9:0] HIST_STATUS_WORD = 10'h100;

  // ==========================================================================
  // Request registers
  // ==========================================================================
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else begin
      request         <= cfg_req;
      request_write   <= cfg_we;
      request_address <= cfg_addr;
      request_data    <= cfg_wdata;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================
  logic [1:0]              lane_select;
  logic [5:0]              lane_word;
  logic [3:0]              term_slot;
  logic [1:0]              term_field;
  logic                    lane_region;
  logic                    ctrl_hit;
  logic                    status_hit;
  logic                    term_hit;
  logic                    hist_status_hit;
  logic                    hist_hit;
  logic                    mapped;
  logic                    read_only;
  logic [PERIOD_BITS-1:0]  written_period;
  logic                    period_bad;
  logic                    refused;
  logic                    write_ok;

  assign lane_select     = request_address[7:6];
  assign lane_word       = request_address[5:0];
  assign term_slot       = lane_word[5:2];
  assign term_field      = lane_word[1:0];
  assign lane_region     = (request_address[9:8] == 2'b00);
  assign ctrl_hit        = lane_region & (lane_word == 6'd0);
  assign status_hit      = lane_region & (lane_word == 6'd1);
  assign term_hit        = lane_region & (term_slot >= 4'd1) & (term_slot <= 4'(N_TERMS)) & (term_field != 2'd3);
  assign hist_status_hit = (request_address == HIST_STATUS_WORD);
  assign hist_hit        = request_address[9];
  assign mapped          = ctrl_hit | status_hit | term_hit | hist_status_hit | hist_hit;
  assign read_only       = hist_status_hit | hist_hit;
  assign written_period  = request_data[28:16];
  assign period_bad      = ctrl_hit & ((written_period < PERIOD_MIN) | (written_period > PERIOD_MAX));
  assign refused         = ~mapped | (request_write & (read_only | period_bad));
  assign write_ok        = request & request_write & ~refused;

  // ==========================================================================
  // Lane registers
  // ==========================================================================
  logic [1:0]  select_field;
  logic [31:0] ctrl_word   [GROUP_LANES];
  logic [31:0] status_word [GROUP_LANES];
  logic [31:0] term_word   [TERM_REGS];

  for (genvar l = 0; l < GROUP_LANES; l++) begin : g_lane
    logic                   enable_reg;
    logic [PERIOD_BITS-1:0] period_reg;
    logic [7:0]             cerr_count;
    logic                   lane_hit;
    logic                   ctrl_clk;
    logic                   cerr_clk;
    logic                   status_write;
    logic                   count_step;

    assign lane_hit     = (lane_select == 2'(l));
    assign status_write = write_ok & lane_hit & status_hit;
    assign count_step   = lane_cerr[l] & (cerr_count != 8'hFF);

    sdt_clock_gate u_ctrl_gate (
      .clk       (clk),
      .reset_n   (rst_n),
      .enable    (write_ok & lane_hit & ctrl_hit),
      .scan_en   (scan_en),
      .gated_clk (ctrl_clk)
    );

    always_ff @(posedge ctrl_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_reg <= 1'b0;
        period_reg <= PERIOD_RESET;
      end else begin
        enable_reg <= request_data[0];
        period_reg <= written_period;
      end
    end

    // A status write clears the count and wins over a code error
    sdt_clock_gate u_cerr_gate (
      .clk       (clk),
      .reset_n   (rst_n),
      .enable    (status_write | count_step),
      .scan_en   (scan_en),
      .gated_clk (cerr_clk)
    );

    always_ff @(posedge cerr_clk or negedge rst_n) begin
      if (!rst_n) begin
        cerr_count <= '0;
      end else begin
        cerr_count <= status_write ? 8'd0 : cerr_count + 8'd1;
      end
    end

    assign lane_enable[l]                            = enable_reg;
    assign lane_period[PERIOD_BITS*l +: PERIOD_BITS] = period_reg;
    assign ctrl_word[l]                              = {3'd0, period_reg, 15'd0, enable_reg};
    assign status_word[l]                            = {cerr_count, 4'd0, lane_align[4*l +: 4], 15'd0, lane_lock[l]};

    for (genvar t = 0; t < N_TERMS; t++) begin : g_term
      localparam int INDEX = l * N_TERMS + t;
      logic [31:0] value_reg;
      logic [31:0] mask_reg;
      logic [3:0]  k_value_reg;
      logic [3:0]  k_mask_reg;
      logic        term_select;
      logic value_clk;
      logic mask_clk;
      logic k_clk;

      assign term_select = write_ok & lane_hit & term_hit & (term_slot == 4'(t + 1));

      sdt_clock_gate u_value_gate (
        .clk       (clk),
        .reset_n   (rst_n),
        .enable    (term_select & (term_field == 2'd0)),
        .scan_en   (scan_en),
        .gated_clk (value_clk)
      );

      sdt_clock_gate u_mask_gate (
        .clk       (clk),
        .reset_n   (rst_n),
        .enable    (term_select & (term_field == 2'd1)),
        .scan_en   (scan_en),
        .gated_clk (mask_clk)
      );

      sdt_clock_gate u_k_gate (
        .clk       (clk),
        .reset_n   (rst_n),
        .enable    (term_select & (term_field == 2'd2)),
        .scan_en   (scan_en),
        .gated_clk (k_clk)
      );

      always_ff @(posedge value_clk or negedge rst_n) begin
        if (!rst_n) begin
          value_reg <= '0;
        end else begin
          value_reg <= request_data;
        end
      end

      always_ff @(posedge mask_clk or negedge rst_n) begin
        if (!rst_n) begin
          mask_reg <= '0;
        end else begin
          mask_reg <= request_data;
        end
      end

      always_ff @(posedge k_clk or negedge rst_n) begin
        if (!rst_n) begin
          k_value_reg <= '0;
          k_mask_reg  <= '0;
        end else begin
          k_value_reg <= request_data[3:0];
          k_mask_reg  <= request_data[11:8];
        end
      end

      assign term_value[32*INDEX +: 32]  = value_reg;
      assign term_mask[32*INDEX +: 32]   = mask_reg;
      assign term_k_value[4*INDEX +: 4]  = k_value_reg;
      assign term_k_mask[4*INDEX +: 4]   = k_mask_reg;

      always_comb begin
        case (select_field)
          2'd0:    term_word[INDEX] = value_reg;
          2'd1:    term_word[INDEX] = mask_reg;
          default: term_word[INDEX] = {20'd0, k_mask_reg, 4'd0, k_value_reg};
        endcase
      end
    end
  end

  // ==========================================================================
  // Read select
  // ==========================================================================

  // The decoded read select is registered, so the wide read multiplexer
  // runs in the cycle after decode from one-hot selects.
  logic                    answer;
  logic                    answer_error;
  logic                    answer_read;
  logic [GROUP_LANES-1:0]  select_ctrl;
  logic [GROUP_LANES-1:0]  select_status;
  logic [TERM_REGS-1:0]    select_term;
  logic                    select_hist_status;
  logic                    history_pending;
  logic                    reading;

  assign history_pending = request & ~request_write & hist_hit;
  assign reading         = request & ~request_write & ~refused & ~hist_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer             <= 1'b0;
      answer_error       <= 1'b0;
      answer_read        <= 1'b0;
      select_ctrl        <= '0;
      select_status      <= '0;
      select_term        <= '0;
      select_hist_status <= 1'b0;
      select_field       <= '0;
    end else begin
      answer             <= request & ~history_pending;
      answer_error       <= request & refused;
      answer_read        <= reading;
      for (int l = 0; l < GROUP_LANES; l++) begin
        select_ctrl[l]   <= reading & ctrl_hit & (lane_select == 2'(l));
        select_status[l] <= reading & status_hit & (lane_select == 2'(l));
        for (int t = 0; t < N_TERMS; t++) begin
          select_term[l*N_TERMS+t] <= reading & term_hit & (lane_select == 2'(l)) & (term_slot == 4'(t + 1));
        end
      end
      select_hist_status <= reading & hist_status_hit;
      select_field       <= term_field;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [31:0] read_data;

  always_comb begin
    read_data = {23'd0, hist_frozen, hist_write_pointer} & {32{select_hist_status}};
    for (int l = 0; l < GROUP_LANES; l++) begin
      read_data = read_data | (ctrl_word[l] & {32{select_ctrl[l]}});
      read_data = read_data | (status_word[l] & {32{select_status[l]}});
    end
    for (int i = 0; i < TERM_REGS; i++) begin
      read_data = read_data | (term_word[i] & {32{select_term[i]}});
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // History reads answer later, through hist_done
  assign hist_read    = history_pending;
  assign hist_bank    = request_address[8];
  assign hist_address = request_address[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_err   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= answer | hist_done;
      cfg_err   <= answer_error;
      if (hist_done) begin
        cfg_rdata <= hist_data;
      end else if (answer_read) begin
        cfg_rdata <= read_data;
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

endmodule
