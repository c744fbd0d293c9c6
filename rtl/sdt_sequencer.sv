// ============================================================================
// sdt_sequencer.sv  Eight-stage ordered sequence engine
// ============================================================================

module sdt_sequencer
  import sdt_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Released symbols
  input  logic [HITS-1:0]                     released_hits,
  input  logic [ERRORS-1:0]                   released_errors,

  // Configuration
  input  logic [STAGES-1:0][HITS-1:0]         stage_hit_mask,
  input  logic [STAGES-1:0][ERRORS-1:0]       stage_error_mask,
  input  logic [STAGES-1:0][COUNT_BITS-1:0]   stage_count,
  input  logic [STAGES-1:0][TIMEOUT_BITS-1:0] stage_timeout,
  input  logic [STAGES-1:0]                   stage_all,
  input  logic [2:0]                          last_stage,
  input  logic                                rearm,
  input  logic                                freeze_on_trigger,
  input  logic                                arm,
  input  logic                                disarm,
  input  logic                                hist_release,

  // Status
  output logic                                armed,
  output logic                                holdoff,
  output logic [2:0]                          stage,
  output logic                                hist_freeze,

  // Trigger and stage events
  output logic                                trigger,
  output logic [LANES-1:0]                    trigger_lanes,
  output logic                                event_valid,
  output logic [2:0]                          event_stage
);

  logic [STAGES-1:0]       condition;
  logic [LANES-1:0]        condition_lanes;
  logic [HITS-1:0]         last_hit_mask;

  logic [5:0]              holdoff_count;
  logic                    rearm_gap;
  logic [COUNT_BITS-1:0]   occurrences;
  logic [TIMEOUT_BITS-1:0] elapsed;
  logic                    evaluate;
  logic                    met;
  logic                    complete;
  logic                    timed_out;
  logic                    fire;
  logic                    start;
  logic                    lanes_clk;

  // ==========================================================================
  // Stage conditions
  // ==========================================================================
  // Every stage is evaluated, so the result is ready whichever stage the
  // engine is in when it is used in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      condition <= '0;
    end else begin
      for (int s = 0; s < STAGES; s++) begin
        condition[s] <= (stage_all[s] ? ((&(released_hits | ~stage_hit_mask[s])) & (|stage_hit_mask[s]))
                                      : (|(released_hits & stage_hit_mask[s])))
                      | (|(released_errors & stage_error_mask[s]));
      end
    end
  end

  // Lanes with a selected hit of the last stage, logged with a trigger
  assign last_hit_mask = stage_hit_mask[last_stage];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      condition_lanes <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        condition_lanes[l] <= |(released_hits[l*N_TERMS +: N_TERMS] & last_hit_mask[l*N_TERMS +: N_TERMS]);
      end
    end
  end

  // ==========================================================================
  // Stage state
  // ==========================================================================
  assign holdoff   = (holdoff_count != '0);
  assign start     = arm & ~armed & ~disarm;
  assign evaluate  = armed & ~holdoff & ~rearm_gap & ~disarm;
  assign met       = condition[stage];
  assign complete  = evaluate & met & (({1'b0, occurrences} + 1'b1) >= {1'b0, stage_count[stage]});
  assign timed_out = evaluate & ~complete & (stage != 3'd0) & (stage_timeout[stage] != '0)
                   & (elapsed == stage_timeout[stage]);
  assign fire      = complete & (stage == last_stage);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      holdoff_count <= '0;
      rearm_gap     <= 1'b0;
      stage         <= '0;
      occurrences   <= '0;
      elapsed       <= '0;
    end else if (disarm) begin
      armed         <= 1'b0;
      holdoff_count <= '0;
      rearm_gap     <= 1'b0;
      stage         <= '0;
      occurrences   <= '0;
    end else if (start) begin
      armed         <= 1'b1;
      holdoff_count <= 6'(HOLDOFF_CYCLES);
      stage         <= '0;
      occurrences   <= '0;
    end else begin
      if (holdoff) begin
        holdoff_count <= holdoff_count - 6'd1;
      end
      rearm_gap <= fire & rearm;
      if (fire) begin
        armed       <= rearm;
        stage       <= '0;
        occurrences <= '0;
      end else if (complete) begin
        stage       <= stage + 3'd1;
        occurrences <= '0;
        elapsed     <= TIMEOUT_BITS'(1);
      end else if (timed_out) begin
        stage       <= '0;
        occurrences <= '0;
      end else if (evaluate) begin
        occurrences <= occurrences + COUNT_BITS'(met);
        elapsed     <= elapsed + TIMEOUT_BITS'(1);
      end
    end
  end

  // ==========================================================================
  // Trigger and events
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger     <= 1'b0;
      event_valid <= 1'b0;
      event_stage <= '0;
      hist_freeze <= 1'b0;
    end else begin
      trigger     <= fire;
      event_valid <= complete;
      event_stage <= complete ? stage : 3'd0;
      hist_freeze <= (fire & freeze_on_trigger) | (hist_freeze & ~hist_release & ~start);
    end
  end

  // Held until the next trigger, so the event log can take it late.
  sdt_clock_gate u_lanes_gate (
    .clk       (clk),
    .reset_n   (rst_n),
    .enable    (fire),
    .scan_en   (scan_en),
    .gated_clk (lanes_clk)
  );

  always_ff @(posedge lanes_clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_lanes <= '0;
    end else begin
      trigger_lanes <= condition_lanes;
    end
  end

endmodule
