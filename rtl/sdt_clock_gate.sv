// ============================================================================
// sdt_clock_gate.sv  Latch-based clock gate from the cell library
// ============================================================================

module sdt_clock_gate (
  input  logic clk,
  input  logic reset_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic forced_open;

  // The gate is held open while its domain is in reset, so that every
  // register behind it takes its reset value from any start state. The
  // reset joins scan_en on the test pin to keep it off the enable path.
  assign forced_open = scan_en | ~reset_n;

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (forced_open)
  );

endmodule
