// ============================================================================
// sdt_reset_sync.sv  Reset synchronizer with test bypass
// ============================================================================

module sdt_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic sync_reset_n,
  output logic entering_reset
);

  logic [STAGES-1:0] chain;
  logic              test_clear_n;

  // The chain samples the raw reset as data, so assertion and release both
  // reach the domain on a clock edge. Its clear is live only in test mode,
  // where the tester drives every reset directly.
  assign test_clear_n = reset_n | ~test_mode;

  always_ff @(posedge clk or negedge test_clear_n) begin
    if (!test_clear_n) begin
      chain <= '0;
    end else begin
      chain <= {chain[STAGES-2:0], reset_n};
    end
  end

  assign sync_reset_n = test_mode ? reset_n : chain[STAGES-1];

  // Raised from the second stage, cleared with the last one
  assign entering_reset = test_mode ? ~reset_n : ~(chain[1] & chain[STAGES-1]);

endmodule
