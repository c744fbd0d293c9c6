// ============================================================================
// sdt_clock_gate.sv  Latch-based clock gate from the cell library
// ============================================================================

module sdt_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (scan_en)
  );

endmodule
