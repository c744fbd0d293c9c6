// ============================================================================
// sdt_timestamp.sv  48-bit free-running time in core cycles
// ============================================================================

module sdt_timestamp
  import sdt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  output logic [TIME_BITS-1:0] time_next
);

  localparam int SEGMENT = TIME_BITS / 3;

  logic [SEGMENT-1:0] low;
  logic [SEGMENT-1:0] middle;
  logic [SEGMENT-1:0] high;
  logic               low_carry;
  logic               middle_carry;
  logic               middle_clk;
  logic               high_clk;

  // The count holds the time of the following cycle, so a register that
  // loads it at an edge holds the time of the cycle after that edge. Each
  // carry is registered one cycle ahead of the wrap below it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low          <= SEGMENT'(1);
      low_carry    <= 1'b0;
      middle_carry <= 1'b0;
    end else begin
      low          <= low + SEGMENT'(1);
      low_carry    <= (low == {{(SEGMENT-1){1'b1}}, 1'b0});
      middle_carry <= (low == {{(SEGMENT-1){1'b1}}, 1'b0}) & (&middle);
    end
  end

  // Middle segment
  sdt_clock_gate u_middle_gate (
    .clk       (clk),
    .reset_n   (rst_n),
    .enable    (low_carry),
    .scan_en   (scan_en),
    .gated_clk (middle_clk)
  );

  always_ff @(posedge middle_clk or negedge rst_n) begin
    if (!rst_n) begin
      middle <= '0;
    end else begin
      middle <= middle + SEGMENT'(1);
    end
  end

  // High segment
  sdt_clock_gate u_high_gate (
    .clk       (clk),
    .reset_n   (rst_n),
    .enable    (middle_carry),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      high <= '0;
    end else begin
      high <= high + SEGMENT'(1);
    end
  end

  assign time_next = {high, middle, low};

endmodule
