// ============================================================================
// sdt_lane.sv  One lane: sample capture to field match
// ============================================================================

module sdt_lane
  import sdt_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      enable,
  input  logic [PERIOD_BITS-1:0]    period,
  input  logic [N_TERMS*32-1:0]     term_value,
  input  logic [N_TERMS*32-1:0]     term_mask,
  input  logic [N_TERMS*4-1:0]      term_k_value,
  input  logic [N_TERMS*4-1:0]      term_k_mask,
  input  logic [SAMPLES-1:0]        samples,
  output logic [7:0]                sym_data,
  output logic                      sym_k,
  output logic                      sym_valid,
  output logic                      sym_cerr,
  output logic                      sym_derr,
  output logic                      lane_lock,
  output logic [N_TERMS-1:0]        term_hit,
  output logic [3:0]                lane_align
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int PICKS       = 10;
  localparam int PAIRS       = 7;
  localparam int TAIL        = 5;
  localparam int WINDOW      = 19;
  localparam int PHASE_BITS  = 14;
  localparam int LOOP_BITS   = 16;
  localparam int OFFSET_BITS = 8;
  localparam int SETTLE_BITS = 6;

  localparam logic signed [3:0]      STEP_HIGH    = 4'sd4;
  localparam logic signed [3:0]      STEP_LOW     = -4'sd4;
  localparam logic [LOOP_BITS-1:0]   WORD_LENGTH  = 16'd40960;

  // Half a bit at 5.625 samples takes 23 cycles of 1/8 sample to pull in;
  // twice that leaves room for the loop delay and the jitter.
  localparam logic [SETTLE_BITS-1:0] SETTLE_CYCLES = 6'd48;

  // Below 4.0125 samples a phase under zero would need an eleventh bit
  localparam logic [PERIOD_BITS-1:0] PERIOD_FLOOR = 13'h100D;

  // ==========================================================================
  // Pipeline clock
  // ==========================================================================
  logic pipe_clk;
  logic field_clk;
  logic enable_seen;
  logic restart;
  logic live;
  logic decode_valid;

  sdt_clock_gate u_pipe_gate (
    .clk       (clk),
    .reset_n   (rst_n),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  sdt_clock_gate u_field_gate (
    .clk       (clk),
    .reset_n   (rst_n),
    .enable    (enable & decode_valid),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
    end else begin
      enable_seen <= enable;
    end
  end

  assign restart = enable & ~enable_seen;
  assign live    = enable & enable_seen;

  // ==========================================================================
  // 8b/10b tables
  // ==========================================================================

  // {negative column, positive column, K28, x}
  function automatic logic [7:0] lookup_6b(input logic [5:0] code);
    logic [7:0] entry;
    case (code)
      6'b100111: entry = {3'b100, 5'd0};
      6'b011000: entry = {3'b010, 5'd0};
      6'b011101: entry = {3'b100, 5'd1};
      6'b100010: entry = {3'b010, 5'd1};
      6'b101101: entry = {3'b100, 5'd2};
      6'b010010: entry = {3'b010, 5'd2};
      6'b110001: entry = {3'b110, 5'd3};
      6'b110101: entry = {3'b100, 5'd4};
      6'b001010: entry = {3'b010, 5'd4};
      6'b101001: entry = {3'b110, 5'd5};
      6'b011001: entry = {3'b110, 5'd6};
      6'b111000: entry = {3'b100, 5'd7};
      6'b000111: entry = {3'b010, 5'd7};
      6'b111001: entry = {3'b100, 5'd8};
      6'b000110: entry = {3'b010, 5'd8};
      6'b100101: entry = {3'b110, 5'd9};
      6'b010101: entry = {3'b110, 5'd10};
      6'b110100: entry = {3'b110, 5'd11};
      6'b001101: entry = {3'b110, 5'd12};
      6'b101100: entry = {3'b110, 5'd13};
      6'b011100: entry = {3'b110, 5'd14};
      6'b010111: entry = {3'b100, 5'd15};
      6'b101000: entry = {3'b010, 5'd15};
      6'b011011: entry = {3'b100, 5'd16};
      6'b100100: entry = {3'b010, 5'd16};
      6'b100011: entry = {3'b110, 5'd17};
      6'b010011: entry = {3'b110, 5'd18};
      6'b110010: entry = {3'b110, 5'd19};
      6'b001011: entry = {3'b110, 5'd20};
      6'b101010: entry = {3'b110, 5'd21};
      6'b011010: entry = {3'b110, 5'd22};
      6'b111010: entry = {3'b100, 5'd23};
      6'b000101: entry = {3'b010, 5'd23};
      6'b110011: entry = {3'b100, 5'd24};
      6'b001100: entry = {3'b010, 5'd24};
      6'b100110: entry = {3'b110, 5'd25};
      6'b010110: entry = {3'b110, 5'd26};
      6'b110110: entry = {3'b100, 5'd27};
      6'b001001: entry = {3'b010, 5'd27};
      6'b001110: entry = {3'b110, 5'd28};
      6'b101110: entry = {3'b100, 5'd29};
      6'b010001: entry = {3'b010, 5'd29};
      6'b011110: entry = {3'b100, 5'd30};
      6'b100001: entry = {3'b010, 5'd30};
      6'b101011: entry = {3'b100, 5'd31};
      6'b010100: entry = {3'b010, 5'd31};
      6'b001111: entry = {3'b101, 5'd28};
      6'b110000: entry = {3'b011, 5'd28};
      default:   entry = {3'b000, 5'd0};
    endcase
    return entry;
  endfunction

  // {valid, primary 7, alternate 7, y} of a data 4b block
  function automatic logic [5:0] lookup_data_4b(input logic column, input logic [3:0] code);
    logic [5:0] entry;
    case ({column, code})
      5'b0_1011: entry = {3'b100, 3'd0};
      5'b0_1001: entry = {3'b100, 3'd1};
      5'b0_0101: entry = {3'b100, 3'd2};
      5'b0_1100: entry = {3'b100, 3'd3};
      5'b0_1101: entry = {3'b100, 3'd4};
      5'b0_1010: entry = {3'b100, 3'd5};
      5'b0_0110: entry = {3'b100, 3'd6};
      5'b0_1110: entry = {3'b110, 3'd7};
      5'b0_0111: entry = {3'b101, 3'd7};
      5'b1_0100: entry = {3'b100, 3'd0};
      5'b1_1001: entry = {3'b100, 3'd1};
      5'b1_0101: entry = {3'b100, 3'd2};
      5'b1_0011: entry = {3'b100, 3'd3};
      5'b1_0010: entry = {3'b100, 3'd4};
      5'b1_1010: entry = {3'b100, 3'd5};
      5'b1_0110: entry = {3'b100, 3'd6};
      5'b1_0001: entry = {3'b110, 3'd7};
      5'b1_1000: entry = {3'b101, 3'd7};
      default:   entry = {3'b000, 3'd0};
    endcase
    return entry;
  endfunction

  // {valid, y} of the 4b block after K28
  function automatic logic [3:0] lookup_control_4b(input logic column, input logic [3:0] code);
    logic [3:0] entry;
    case ({column, code})
      5'b1_0100: entry = {1'b1, 3'd0};
      5'b1_1001: entry = {1'b1, 3'd1};
      5'b1_0101: entry = {1'b1, 3'd2};
      5'b1_0011: entry = {1'b1, 3'd3};
      5'b1_0010: entry = {1'b1, 3'd4};
      5'b1_1010: entry = {1'b1, 3'd5};
      5'b1_0110: entry = {1'b1, 3'd6};
      5'b1_1000: entry = {1'b1, 3'd7};
      5'b0_1011: entry = {1'b1, 3'd0};
      5'b0_0110: entry = {1'b1, 3'd1};
      5'b0_1010: entry = {1'b1, 3'd2};
      5'b0_1100: entry = {1'b1, 3'd3};
      5'b0_1101: entry = {1'b1, 3'd4};
      5'b0_0101: entry = {1'b1, 3'd5};
      5'b0_1001: entry = {1'b1, 3'd6};
      5'b0_0111: entry = {1'b1, 3'd7};
      default:   entry = {1'b0, 3'd0};
    endcase
    return entry;
  endfunction

  // {valid, K, byte} of a code group at one running disparity
  function automatic logic [9:0] check_code(input logic [9:0] code, input logic disparity);
    logic [7:0] block6;
    logic [5:0] block_data;
    logic [3:0] block_control;
    logic       column;
    logic       in_column;
    logic       control28;
    logic       control7;
    logic       alternate;
    logic       data_ok;
    logic       control28_ok;
    logic       control7_ok;
    logic [9:0] result;

    block6    = lookup_6b(code[9:4]);
    in_column = disparity ? block6[6] : block6[7];
    control28 = block6[5];

    // Column of the 4b block: every 6b block in the table is balanced
    // unless it carries two more ones or two more zeros.
    case (code[9:4])
      6'b111000: column = 1'b0;
      6'b000111: column = 1'b1;
      default:   column = ($countones(code[9:4]) == 3) ? disparity : ($countones(code[9:4]) > 3);
    endcase

    block_data    = lookup_data_4b(column, code[3:0]);
    block_control = lookup_control_4b(column, code[3:0]);

    if (column) begin
      alternate = (block6[4:0] == 5'd11) | (block6[4:0] == 5'd13) | (block6[4:0] == 5'd14);
    end else begin
      alternate = (block6[4:0] == 5'd17) | (block6[4:0] == 5'd18) | (block6[4:0] == 5'd20);
    end

    control7 = (block6[4:0] == 5'd23) | (block6[4:0] == 5'd27) | (block6[4:0] == 5'd29) | (block6[4:0] == 5'd30);

    data_ok      = in_column & ~control28 & block_data[5] & ~(block_data[4] & alternate) & ~(block_data[3] & ~alternate);
    control28_ok = in_column & control28 & block_control[3];
    control7_ok  = in_column & ~control28 & control7 & (code[3:0] == (column ? 4'b1000 : 4'b0111));

    if (control28_ok) begin
      result = {2'b11, block_control[2:0], 5'd28};
    end else if (control7_ok) begin
      result = {2'b11, 3'd7, block6[4:0]};
    end else if (data_ok) begin
      result = {2'b10, block_data[2:0], block6[4:0]};
    end else begin
      result = 10'd0;
    end
    return result;
  endfunction

  // ==========================================================================
  // Period multiples
  // ==========================================================================
  logic [PERIOD_BITS-3:0]              excess;
  logic [OFFSET_BITS-1:0]              pick_offset [1:PICKS-1];
  logic [OFFSET_BITS-1:0]              mid_offset  [0:PAIRS-1];
  logic signed [LOOP_BITS-1:0]         loop_offset [7:10];
  logic [3:0]                          half_excess;
  logic                                phase_floor;

  assign excess = (PERIOD_BITS-2)'(period - PERIOD_MIN);

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k < PICKS; k++) begin
        pick_offset[k] <= '0;
      end
      for (int p = 0; p < PAIRS; p++) begin
        mid_offset[p] <= '0;
      end
      for (int n = 7; n <= 10; n++) begin
        loop_offset[n] <= '0;
      end
      half_excess <= '0;
      phase_floor <= 1'b0;
    end else begin
      for (int k = 1; k < PICKS; k++) begin
        pick_offset[k] <= OFFSET_BITS'(((k * 32'(excess)) >> 6) + 16);
      end
      mid_offset[0] <= OFFSET_BITS'(16 - (32'(excess) >> 7));
      for (int p = 1; p < PAIRS; p++) begin
        mid_offset[p] <= OFFSET_BITS'((((2 * p - 1) * 32'(excess)) >> 7) + 16);
      end
      for (int n = 7; n <= 10; n++) begin
        loop_offset[n] <= LOOP_BITS'(n * 32'(period)) - WORD_LENGTH;
      end
      half_excess <= 4'(32'(excess) >> 7);
      phase_floor <= (period < PERIOD_FLOOR);
    end
  end

  // ==========================================================================
  // Stage 1: sample capture
  // ==========================================================================
  logic [SAMPLES-1:0] capture_samples;
  logic [TAIL-1:0]    capture_tail;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_samples <= '0;
      capture_tail    <= '0;
    end else begin
      capture_samples <= samples;
      capture_tail    <= capture_samples[SAMPLES-1:SAMPLES-TAIL];
    end
  end

  // ==========================================================================
  // Stage 2: edge detection
  // ==========================================================================

  // Sample s[i] sits at extended[i+5], so the previous word's last five
  // samples take indices -5 to -1.
  logic [SAMPLES+TAIL-1:0]  extended;
  logic [SAMPLES:0]         edge_samples;
  logic [SAMPLES+1:0]       edge_window;
  logic [SAMPLES+1:0]       edge_window_next;

  assign extended = {capture_samples, capture_tail};

  // Edges on either of the two sample pairs below each boundary slot
  always_comb begin
    for (int q = 0; q <= SAMPLES + 1; q++) begin
      edge_window_next[q] = (extended[q+1] ^ extended[q]) | (extended[q+2] ^ extended[q+1]);
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_samples <= '0;
      edge_window  <= '0;
    end else begin
      edge_samples <= extended[SAMPLES+TAIL-1:TAIL-1];
      edge_window  <= edge_window_next;
    end
  end

  // ==========================================================================
  // Stage 3: phase select
  // ==========================================================================
  logic signed [PHASE_BITS-1:0]   phase;
  logic signed [3:0]              phase_step;
  logic [PICKS-1:0]               pick_bits;
  logic [1:0]                     pick_count;
  logic [PAIRS-1:0]               vote_early;
  logic [PAIRS-1:0]               vote_late;

  // Positions in 4.4 format, one sample up so that the previous word's
  // last sample is index 0
  logic signed [OFFSET_BITS-1:0]  phase_coarse;
  logic [OFFSET_BITS+1:0]         pick_sum   [0:PICKS-1];
  logic [OFFSET_BITS+1:0]         mid_sum    [0:PAIRS-1];
  logic [PICKS-1:0]               pick_bits_next;
  logic [PAIRS-1:0]               vote_early_next;
  logic [PAIRS-1:0]               vote_late_next;

  assign phase_coarse = phase[PHASE_BITS-1:PHASE_BITS-OFFSET_BITS];

  assign pick_sum[0] = (OFFSET_BITS+2)'(phase_coarse) + (OFFSET_BITS+2)'(16);

  for (genvar k = 1; k < PICKS; k++) begin : g_pick_sum
    assign pick_sum[k] = (OFFSET_BITS+2)'(phase_coarse) + (OFFSET_BITS+2)'(pick_offset[k]);
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_mid_sum
    assign mid_sum[p] = (OFFSET_BITS+2)'(phase_coarse) + (OFFSET_BITS+2)'(mid_offset[p]);
  end

  // Bit k lies at sample 4k plus a local index of at most 21
  for (genvar k = 0; k < PICKS; k++) begin : g_pick
    localparam int REACH = (54 + 13 * k) / 8;
    logic [31:0] candidates;
    logic [4:0]  index;

    for (genvar i = 0; i < 32; i++) begin : g_candidate
      if (i <= REACH && 4 * k + i <= SAMPLES) begin : g_used
        assign candidates[i] = edge_samples[4*k+i];
      end else begin : g_unused
        assign candidates[i] = 1'b0;
      end
    end

    assign index             = pick_sum[k][8:4];
    assign pick_bits_next[k] = candidates[index];

  end

  // Boundary slot of pair p: edges left of it say late, right of it early.
  // Above 4 samples a bit, two pairs a side leave the edges next to the picks
  // unseen, so a jitter-free stream could hold the phase there. A third pair
  // is added on each side where it still lies short of that side's pick.
  for (genvar p = 0; p < PAIRS; p++) begin : g_vote
    localparam int REACH = (p == 0) ? 6 : (95 + 26 * p) / 16;
    logic [15:0] late_candidates;
    logic [15:0] early_candidates;
    logic [15:0] late_outer;
    logic [15:0] early_outer;
    logic [3:0]  index;
    logic [3:0]  fraction;
    logic        late_wide;
    logic        early_wide;

    for (genvar i = 0; i < 16; i++) begin : g_candidate
      if (i <= REACH) begin : g_used
        assign late_candidates[i]  = edge_window[4*p+i];
        assign early_candidates[i] = edge_window[4*p+2+i];
      end else begin : g_unused
        assign late_candidates[i]  = 1'b0;
        assign early_candidates[i] = 1'b0;
      end

      if (i <= REACH && 4 * p + i >= 1) begin : g_late_outer
        assign late_outer[i] = edge_window[4*p+i-1];
      end else begin : g_late_none
        assign late_outer[i] = 1'b0;
      end

      if (i <= REACH && 4 * p + 3 + i <= SAMPLES + 1) begin : g_early_outer
        assign early_outer[i] = edge_window[4*p+3+i];
      end else begin : g_early_none
        assign early_outer[i] = 1'b0;
      end
    end

    assign index              = mid_sum[p][7:4];
    assign fraction           = mid_sum[p][3:0];
    assign late_wide          = (fraction < half_excess);
    assign early_wide         = (5'(fraction) + 5'(half_excess) >= 5'd16);
    assign vote_late_next[p]  = late_candidates[index] | (late_wide & late_outer[index]);
    assign vote_early_next[p] = early_candidates[index] | (early_wide & early_outer[index]);
  end

  // Phase loop
  logic signed [LOOP_BITS-1:0] phase_wide;
  logic signed [LOOP_BITS-1:0] step_wide;
  logic signed [LOOP_BITS-1:0] remain      [7:9];
  logic signed [LOOP_BITS-1:0] next_phase  [7:10];
  logic signed [LOOP_BITS-1:0] phase_chosen;
  logic [1:0]                  count_next;
  logic signed [PHASE_BITS-1:0] phase_next;

  assign phase_wide = LOOP_BITS'(phase);
  assign step_wide  = LOOP_BITS'(phase_step) <<< 5;

  // The step enters in carry-save form, so each next phase costs one
  // carry chain beside the count decision rather than two in series.
  for (genvar n = 7; n <= 10; n++) begin : g_loop
    logic [LOOP_BITS-1:0] partial_sum;
    logic [LOOP_BITS-1:0] partial_carry;

    assign partial_sum   = phase_wide ^ loop_offset[n] ^ step_wide;
    assign partial_carry = ((phase_wide & loop_offset[n]) | (phase_wide & step_wide) | (loop_offset[n] & step_wide)) << 1;
    assign next_phase[n] = partial_sum + partial_carry;

    if (n < 10) begin : g_remain
      assign remain[n] = phase_wide + loop_offset[n];
    end
  end

  always_comb begin
    if (remain[9][LOOP_BITS-1]) begin
      count_next   = 2'd3;
      phase_chosen = next_phase[10];
    end else if (remain[8][LOOP_BITS-1]) begin
      count_next   = 2'd2;
      phase_chosen = next_phase[9];
    end else if (remain[7][LOOP_BITS-1]) begin
      count_next   = 2'd1;
      phase_chosen = next_phase[8];
    end else begin
      count_next   = 2'd0;
      phase_chosen = next_phase[7];
    end
  end

  assign phase_next = (phase_floor & phase_chosen[LOOP_BITS-1]) ? '0 : phase_chosen[PHASE_BITS-1:0];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= '0;
      pick_bits  <= '0;
      pick_count <= '0;
      vote_early <= '0;
      vote_late  <= '0;
    end else begin
      phase      <= phase_next;
      pick_bits  <= pick_bits_next;
      pick_count <= count_next;
      vote_early <= vote_early_next;
      vote_late  <= vote_late_next;
    end
  end

  // Bit centres inside the word, checked once a reset has reached the lanes.
  // The top's synchronizer passes a reset on several cycles late, so a lane can
  // first run from its start values. The pass action records the reset.
  always @(posedge clk) begin
    pick_count_range: assert (!enable || !lane_reset_seen || ((int'(phase) + 6 * int'(period) < int'(WORD_LENGTH)) &&
                                                              (int'(phase) + 10 * int'(period) >= int'(WORD_LENGTH))))
      lane_reset_seen <= lane_reset_seen | !rst_n;
      else $error("pick count outside 7 to 10 at phase %0d, period %0d", phase, period);
  end

  // Phase step from the previous word's votes. A pair that votes both ways
  // sees edges on both sides of its slot, which within the tolerated jitter
  // happens while the picks lie within about half a sample of the bit edges.
  // There the votes lean away from the nearer edge only weakly, and with the
  // picks on the edges they balance. A word with such a pair starts or
  // prolongs an escape: the full step for that word and the next
  // ESCAPE_CYCLES - 1 cycles, early if the votes lean early as the escape
  // starts and late otherwise, in the same direction as long as such words
  // follow within that time. The loop so leaves the edges in one direction
  // and pulls in from either side.
  localparam logic [2:0] ESCAPE_CYCLES = 3'd4;

  logic signed [3:0] vote_balance;
  logic              vote_both;
  logic [2:0]        escape_count;
  logic              escape_early;
  logic              escape_start;
  logic              escape_now;
  logic signed [3:0] step_next;

  assign vote_balance = 4'($countones(vote_early)) - 4'($countones(vote_late));
  assign vote_both    = |(vote_early & vote_late);
  assign escape_start = vote_both && (escape_count == 3'd0);
  assign escape_now   = escape_start ? (vote_balance > 4'sd0) : escape_early;

  always_comb begin
    if (vote_both || escape_count != 3'd0) begin
      step_next = escape_now ? STEP_HIGH : STEP_LOW;
    end else if (vote_balance > STEP_HIGH) begin
      step_next = STEP_HIGH;
    end else if (vote_balance < STEP_LOW) begin
      step_next = STEP_LOW;
    end else begin
      step_next = vote_balance;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_step   <= '0;
      escape_count <= '0;
      escape_early <= 1'b0;
    end else begin
      phase_step   <= step_next;
      escape_early <= escape_now;
      if (vote_both) begin
        escape_count <= ESCAPE_CYCLES - 3'd1;
      end else if (escape_count != 3'd0) begin
        escape_count <= escape_count - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Stage 4: gearbox
  // ==========================================================================

  // Newest bit at index 0; gear_index is its position modulo 10
  logic [WINDOW-1:0] gear_window;
  logic [WINDOW-1:0] gear_window_next;
  logic [3:0]        gear_index;
  logic [3:0]        gear_index_next;
  logic [1:0]        gear_count;
  logic [PICKS-1:0]  pick_reversed;
  logic [4:0]        index_sum;

  for (genvar k = 0; k < PICKS; k++) begin : g_reverse
    assign pick_reversed[k] = pick_bits[PICKS-1-k];
  end

  always_comb begin
    case (pick_count)
      2'd0:    gear_window_next = {gear_window[WINDOW-8:0],  pick_reversed[PICKS-1:3]};
      2'd1:    gear_window_next = {gear_window[WINDOW-9:0],  pick_reversed[PICKS-1:2]};
      2'd2:    gear_window_next = {gear_window[WINDOW-10:0], pick_reversed[PICKS-1:1]};
      default: gear_window_next = {gear_window[WINDOW-11:0], pick_reversed};
    endcase
  end

  assign index_sum       = 5'(gear_index) + 5'(pick_count) + 5'd7;
  assign gear_index_next = (index_sum >= 5'd10) ? 4'(index_sum - 5'd10) : index_sum[3:0];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      gear_window <= '0;
      gear_index  <= '0;
      gear_count  <= '0;
    end else begin
      gear_window <= gear_window_next;
      gear_index  <= gear_index_next;
      gear_count  <= pick_count;
    end
  end

  // ==========================================================================
  // Stage 5: comma search
  // ==========================================================================

  // The group ending at window bit p starts at bit p+9, and a comma at its
  // head ends at bit p+3. The lock count takes the commas of the groups that
  // end in this word's new bits, oldest first. The error count takes the
  // commas that end in the new bits and charges each to the group holding
  // its last bit, which ends in this word or in a later one.
  //
  // A comma whose last bit is one of a word's three newest bits reaches the
  // lock count only in the next word. The search therefore also gives the
  // next word's commas without those whose last bit lay at or before the end
  // of this word's group, for the word after a group that unlocks the lane.
  logic [9:0]        search_group;
  logic              search_done;
  logic              search_found;
  logic              search_several;
  logic              search_after;
  logic [3:0]        search_offset;
  logic [3:0]        search_first;
  logic              search_polarity;
  logic              search_other;
  logic              other_pending;

  logic [PICKS+2:0]  comma_end;
  logic [PICKS+2:0]  negative_end;
  logic [PICKS-1:0]  comma_hit;
  logic [PICKS-1:0]  comma_negative;
  logic [PICKS-1:0]  new_group;
  logic              found_next;
  logic              several_next;
  logic [3:0]        newest_end;
  logic [3:0]        oldest_end;
  logic              polarity_next;
  logic [4:0]        offset_sum;
  logic [3:0]        offset_next;
  logic [4:0]        first_sum;
  logic [3:0]        first_next;
  logic [4:0]        end_sum;
  logic [3:0]        group_end;
  logic [PICKS-1:0]  end_match;
  logic [PICKS-1:0]  end_hit;
  logic [PICKS+2:0]  owned;
  logic [2:0]        tail_owned;
  logic [PICKS-1:0]  stale;
  logic [PICKS-1:0]  comma_fresh;
  logic              found_fresh;
  logic              several_fresh;
  logic [3:0]        newest_fresh;
  logic [3:0]        oldest_fresh;
  logic [4:0]        offset_fresh_sum;
  logic [3:0]        offset_fresh_next;
  logic [4:0]        first_fresh_sum;
  logic [3:0]        first_fresh_next;
  logic              search_found_fresh;
  logic              search_several_fresh;
  logic [3:0]        search_offset_fresh;
  logic [3:0]        search_first_fresh;
  logic [PICKS-1:0]  other_end;
  logic [9:0]        group_next;
  logic [3:0]        align_offset;

  for (genvar c = 0; c < PICKS + 3; c++) begin : g_comma
    logic [6:0] head;

    assign head            = gear_window[c+6:c];
    assign negative_end[c] = (head == 7'b0011111);
    assign comma_end[c]    = negative_end[c] | (head == 7'b1100000);
  end

  assign new_group[6:0] = '1;
  assign new_group[7]   = (gear_count >= 2'd1);
  assign new_group[8]   = (gear_count >= 2'd2);
  assign new_group[9]   = (gear_count == 2'd3);

  assign comma_hit      = new_group & comma_end[PICKS+2:3];
  assign comma_negative = negative_end[PICKS+2:3];

  always_comb begin
    newest_end = 4'd0;
    for (int p = PICKS - 1; p >= 0; p--) begin
      if (comma_hit[p]) begin
        newest_end = 4'(p);
      end
    end
  end

  // Only the oldest comma of a word can complete a lock
  always_comb begin
    oldest_end    = 4'd0;
    polarity_next = 1'b0;
    for (int p = 0; p < PICKS; p++) begin
      if (comma_hit[p]) begin
        oldest_end    = 4'(p);
        polarity_next = comma_negative[p];
      end
    end
  end

  // The group at the lock offset is cut here, with the offset held one
  // cycle earlier. It only moves while unlocked, at least two words before
  // the comma that completes a lock.
  assign end_sum   = 5'(gear_index) + 5'd11 - 5'(align_offset);
  assign group_end = (end_sum >= 5'd20) ? 4'(end_sum - 5'd20) : (end_sum >= 5'd10) ? 4'(end_sum - 5'd10) : end_sum[3:0];

  for (genvar p = 0; p < PICKS; p++) begin : g_end
    assign end_match[p] = (group_end == 4'(p));
    assign end_hit[p]   = new_group[p] & end_match[p];
  end

  always_comb begin
    group_next = '0;
    for (int p = 0; p < PICKS; p++) begin
      group_next = group_next | (gear_window[p+9 -: 10] & {10{end_hit[p]}});
    end
  end

  // Bits at or before the end of this word's group
  always_comb begin
    owned[0] = end_hit[0];
    for (int c = 1; c < PICKS; c++) begin
      owned[c] = owned[c-1] | end_hit[c];
    end
    owned[PICKS+2:PICKS] = {3{owned[PICKS-1]}};
  end

  // Commas of this word whose last bit was one of the last word's three
  // newest bits at or before the end of its group. This word's new bits
  // number 7 plus its pick count, so the last word's newest bit j lies at
  // window bit 7 + gear_count + j, and a comma ending there is the group
  // hit at p = 4 + gear_count + j.
  always_comb begin
    stale = '0;
    for (int j = 0; j < 3; j++) begin
      stale[4 + 32'(gear_count) + j] = tail_owned[j];
    end
  end

  assign comma_fresh = comma_hit & ~stale;

  always_comb begin
    newest_fresh = 4'd0;
    for (int p = PICKS - 1; p >= 0; p--) begin
      if (comma_fresh[p]) begin
        newest_fresh = 4'(p);
      end
    end
  end

  always_comb begin
    oldest_fresh = 4'd0;
    for (int p = 0; p < PICKS; p++) begin
      if (comma_fresh[p]) begin
        oldest_fresh = 4'(p);
      end
    end
  end

  assign found_fresh       = |comma_fresh;
  assign several_fresh     = |(comma_fresh & (comma_fresh - 10'd1));
  assign offset_fresh_sum  = 5'(gear_index) + 5'd11 - 5'(newest_fresh);
  assign offset_fresh_next = (offset_fresh_sum >= 5'd20) ? 4'(offset_fresh_sum - 5'd20) :
                             (offset_fresh_sum >= 5'd10) ? 4'(offset_fresh_sum - 5'd10) : offset_fresh_sum[3:0];
  assign first_fresh_sum   = 5'(gear_index) + 5'd11 - 5'(oldest_fresh);
  assign first_fresh_next  = (first_fresh_sum >= 5'd20) ? 4'(first_fresh_sum - 5'd20) :
                             (first_fresh_sum >= 5'd10) ? 4'(first_fresh_sum - 5'd10) : first_fresh_sum[3:0];

  // Commas at another offset, by their last bit
  for (genvar c = 0; c < PICKS; c++) begin : g_other
    assign other_end[c] = new_group[c] & comma_end[c] & ~end_match[(c + 7) % 10];
  end

  assign found_next   = |comma_hit;
  assign several_next = |(comma_hit & (comma_hit - 10'd1));
  assign offset_sum   = 5'(gear_index) + 5'd11 - 5'(newest_end);
  assign offset_next  = (offset_sum >= 5'd20) ? 4'(offset_sum - 5'd20) : (offset_sum >= 5'd10) ? 4'(offset_sum - 5'd10) : offset_sum[3:0];
  assign first_sum    = 5'(gear_index) + 5'd11 - 5'(oldest_end);
  assign first_next   = (first_sum >= 5'd20) ? 4'(first_sum - 5'd20) : (first_sum >= 5'd10) ? 4'(first_sum - 5'd10) : first_sum[3:0];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_group    <= '0;
      search_done     <= 1'b0;
      search_found    <= 1'b0;
      search_several  <= 1'b0;
      search_after    <= 1'b0;
      search_offset   <= '0;
      search_first    <= '0;
      search_polarity <= 1'b0;
      search_other    <= 1'b0;
      other_pending   <= 1'b0;
      tail_owned      <= '0;
      search_found_fresh   <= 1'b0;
      search_several_fresh <= 1'b0;
      search_offset_fresh  <= '0;
      search_first_fresh   <= '0;
    end else begin
      search_group    <= group_next;
      search_done     <= |end_hit;
      search_found    <= found_next;
      search_several  <= several_next;
      search_after    <= |(comma_hit & ~owned[PICKS+2:3]);
      search_offset   <= offset_next;
      search_first    <= first_next;
      search_polarity <= polarity_next;
      search_other    <= other_pending | |(other_end & owned[PICKS-1:0]);
      other_pending   <= (other_pending & ~|end_hit) | |(other_end & ~owned[PICKS-1:0]);
      tail_owned      <= owned[2:0];
      search_found_fresh   <= found_fresh;
      search_several_fresh <= several_fresh;
      search_offset_fresh  <= offset_fresh_next;
      search_first_fresh   <= first_fresh_next;
    end
  end

  // ==========================================================================
  // Stage 6: align and lock
  // ==========================================================================
  logic              locked;
  logic [1:0]        comma_seen;
  logic [2:0]        error_seen;
  logic [1:0]        good_seen;

  logic              group_done;
  logic [9:0]        group;
  logic [9:0]        check_negative;
  logic [9:0]        check_positive;
  logic              group_invalid;
  logic              first_same;
  logic              bad_group;
  logic              good_group;

  logic              relock_word;
  logic              count_found;
  logic              count_several;
  logic [3:0]        count_offset;
  logic [3:0]        count_first;

  logic              locked_next;
  logic [3:0]        align_next;
  logic [1:0]        comma_seen_next;
  logic [2:0]        error_seen_next;
  logic [1:0]        good_seen_next;
  logic              deliver;
  logic              first;

  logic [SETTLE_BITS-1:0] settle_count;
  logic                   settled;

  // Commas are ignored until the phase loop has pulled in after an enable,
  // because the stale and the fresh words give bit errors that can still
  // form commas.
  assign settled = (settle_count == SETTLE_CYCLES);

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (restart) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign group_done = search_done;
  assign group      = search_group;

  assign check_negative = check_code(group, 1'b0);
  assign check_positive = check_code(group, 1'b1);
  assign group_invalid  = ~check_negative[9] & ~check_positive[9];

  // In the word after the group that unlocked the lane, the lock count
  // takes only the commas whose last bit follows that group
  assign count_found   = relock_word ? search_found_fresh   : search_found;
  assign count_several = relock_word ? search_several_fresh : search_several;
  assign count_offset  = relock_word ? search_offset_fresh  : search_offset;
  assign count_first   = relock_word ? search_first_fresh   : search_first;

  assign first_same = count_found & (count_first == align_offset);
  assign bad_group  = group_done & (group_invalid | search_other);
  assign good_group = group_done & ~bad_group;

  always_comb begin
    locked_next     = locked;
    align_next      = align_offset;
    comma_seen_next = comma_seen;
    error_seen_next = error_seen;
    good_seen_next  = good_seen;
    deliver         = 1'b0;
    first           = 1'b0;

    if (restart) begin
      locked_next     = 1'b0;
      comma_seen_next = 2'd0;
    end else if (!locked) begin
      if (!settled) begin
        comma_seen_next = 2'd0;
      end else if (first_same && comma_seen == 2'd2) begin
        locked_next     = 1'b1;
        error_seen_next = 3'd0;
        good_seen_next  = 2'd0;
        deliver         = 1'b1;
        first           = 1'b1;
      end else if (first_same && !count_several) begin
        comma_seen_next = comma_seen + 2'd1;
      end else if (count_found) begin
        align_next      = count_offset;
        comma_seen_next = 2'd1;
      end
    end else if (bad_group && error_seen == 3'd3) begin
      locked_next = 1'b0;

      // Commas after the group that unlocks start the next count
      if (search_after) begin
        align_next      = search_offset;
        comma_seen_next = 2'd1;
      end else begin
        comma_seen_next = 2'd0;
      end
    end else begin
      deliver = group_done;
      if (bad_group) begin
        error_seen_next = error_seen + 3'd1;
        good_seen_next  = 2'd0;
      end else if (good_group && error_seen != 3'd0) begin
        good_seen_next = good_seen + 2'd1;
        if (good_seen == 2'd3) begin
          error_seen_next = error_seen - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      locked       <= 1'b0;
      relock_word  <= 1'b0;
      align_offset <= '0;
      comma_seen   <= '0;
      error_seen   <= '0;
      good_seen    <= '0;
    end else begin
      locked       <= locked_next;
      relock_word  <= locked & ~locked_next & ~restart;
      align_offset <= align_next;
      comma_seen   <= comma_seen_next;
      error_seen   <= error_seen_next;
      good_seen    <= good_seen_next;
    end
  end

  assign lane_align = (enable & locked) ? align_offset : 4'd0;

  // Code group decode, ahead of the disparity stage
  logic              code_deliver;
  logic              code_first;
  logic              code_polarity;
  logic              code_lock;
  logic              code_valid_negative;
  logic              code_valid_positive;
  logic [7:0]        code_byte;
  logic              code_k;
  logic              code_force6;
  logic              code_value6;
  logic              code_force4;
  logic              code_value4;

  logic [8:0]        code_entry;
  logic [2:0]        ones4;
  logic [2:0]        ones6;

  assign code_entry = check_negative[9] ? check_negative[8:0] : check_positive[8:0];
  assign ones6      = 3'($countones(group[9:4]));
  assign ones4      = 3'($countones(group[3:0]));

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_deliver        <= 1'b0;
      code_first          <= 1'b0;
      code_polarity       <= 1'b0;
      code_lock           <= 1'b0;
      code_valid_negative <= 1'b0;
      code_valid_positive <= 1'b0;
      code_byte           <= '0;
      code_k              <= 1'b0;
      code_force6         <= 1'b0;
      code_value6         <= 1'b0;
      code_force4         <= 1'b0;
      code_value4         <= 1'b0;
    end else begin
      code_deliver        <= deliver;
      code_first          <= first;
      code_polarity       <= search_polarity;
      code_lock           <= locked_next;
      code_valid_negative <= check_negative[9];
      code_valid_positive <= check_positive[9];
      code_byte           <= code_entry[7:0];
      code_k              <= code_entry[8];
      code_force6         <= (ones6 != 3'd3) | (group[9:4] == 6'b111000) | (group[9:4] == 6'b000111);
      code_value6         <= (ones6 > 3'd3) | (group[9:4] == 6'b000111);
      code_force4         <= (ones4 != 3'd2) | (group[3:0] == 4'b1100) | (group[3:0] == 4'b0011);
      code_value4         <= (ones4 > 3'd2) | (group[3:0] == 4'b0011);
    end
  end

  // ==========================================================================
  // Stage 7: running disparity
  // ==========================================================================
  logic              running_disparity;
  logic              disparity_in;
  logic              disparity_mid;
  logic              disparity_out;
  logic              code_valid;
  logic              code_error;
  logic              disparity_error;

  logic [7:0]        decode_data;
  logic              decode_k;
  logic              decode_cerr;
  logic              decode_derr;
  logic              decode_lock;
  logic              decode_first;
  logic              passing;

  // A negative-disparity comma (0011111) starts the lock at RD-
  assign disparity_in    = code_first ? ~code_polarity : running_disparity;
  assign disparity_mid   = code_force6 ? code_value6 : disparity_in;
  assign disparity_out   = code_force4 ? code_value4 : disparity_mid;
  assign code_valid      = code_valid_negative | code_valid_positive;
  assign code_error      = ~code_valid;
  assign disparity_error = code_valid & ~(disparity_in ? code_valid_positive : code_valid_negative);

  // A restart drops whatever the stopped pipeline still held
  assign passing = code_deliver & ~restart;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_disparity <= 1'b0;
      decode_valid      <= 1'b0;
      decode_data       <= '0;
      decode_k          <= 1'b0;
      decode_cerr       <= 1'b0;
      decode_derr       <= 1'b0;
      decode_lock       <= 1'b0;
      decode_first      <= 1'b0;
    end else begin
      if (code_deliver) begin
        running_disparity <= disparity_out;
      end
      decode_valid      <= passing;
      decode_data       <= passing ? code_byte : 8'd0;
      decode_k          <= passing & code_k;
      decode_cerr       <= passing & code_error;
      decode_derr       <= passing & disparity_error;
      decode_lock       <= code_lock & ~restart;
      decode_first      <= passing & code_first;
    end
  end

  // ==========================================================================
  // Stage 8: field match and outputs
  // ==========================================================================
  logic [23:0]        field_data;
  logic [2:0]         field_k;
  logic [2:0]         field_depth;
  logic [31:0]        field_data_next;
  logic [3:0]         field_k_next;
  logic [2:0]         field_depth_next;
  logic [N_TERMS-1:0] hit_next;

  assign field_data_next  = {field_data, decode_data};
  assign field_k_next     = {field_k, decode_k};
  assign field_depth_next = decode_first ? 3'd1 : (field_depth[2] ? 3'd4 : field_depth + 3'd1);

  for (genvar t = 0; t < N_TERMS; t++) begin : g_term
    logic [31:0] data_miss;
    logic [3:0]  k_miss;

    assign data_miss   = (field_data_next ^ term_value[32*t +: 32]) & term_mask[32*t +: 32];
    assign k_miss      = (field_k_next ^ term_k_value[4*t +: 4]) & term_k_mask[4*t +: 4];
    assign hit_next[t] = decode_valid & field_depth_next[2] & ~|data_miss & ~|k_miss;
  end

  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_data  <= '0;
      field_k     <= '0;
      field_depth <= '0;
    end else begin
      field_data  <= field_data_next[23:0];
      field_k     <= field_k_next[2:0];
      field_depth <= field_depth_next;
    end
  end

  // Output bank on the free clock, held at zero while the lane is off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_data  <= '0;
      sym_k     <= 1'b0;
      sym_valid <= 1'b0;
      sym_cerr  <= 1'b0;
      sym_derr  <= 1'b0;
      lane_lock <= 1'b0;
      term_hit  <= '0;
    end else begin
      sym_data  <= live ? decode_data : 8'd0;
      sym_k     <= live & decode_k;
      sym_valid <= live & decode_valid;
      sym_cerr  <= live & decode_cerr;
      sym_derr  <= live & decode_derr;
      lane_lock <= live & decode_lock;
      term_hit  <= live ? hit_next : '0;
    end
  end

endmodule
