// ============================================================================
// cells_outside_lists.v  Netlist with a latch and a three-state buffer
// ============================================================================

module cells_outside_lists (
  input  wire d,
  input  wire enable,
  output wire q,
  output wire y
);

  wire held;

  sg13g2_dlhq_1 u_latch (
    .D    (d),
    .GATE (enable),
    .Q    (held)
  );

  sg13g2_ebufn_2 u_driver (
    .A    (held),
    .TE_B (enable),
    .Z    (y)
  );

  sg13g2_buf_2 u_buffer (
    .A    (held),
    .X    (q)
  );

endmodule
