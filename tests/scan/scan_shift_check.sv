// ============================================================================
// scan_shift_check.sv  Drives and checks every scan chain in shift
// ============================================================================

`timescale 1ns/1ps

module scan_shift_check #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MARGIN = 16;
  localparam int STREAM = 16384;
  localparam int SEARCH = 16;

  int   length     [CHAINS];
  bit   invert     [CHAINS];
  logic stream     [CHAINS][STREAM];
  logic sample     [CHAINS][STREAM];
  int   mismatches [CHAINS];
  int   first_miss [CHAINS];
  int   cycles;

  initial scan_in = '0;

  // ==========================================================================
  // Chain lengths from the netlist trace
  // ==========================================================================
  function automatic int read_chains();
    int    chains;
    int    value;
    string key;

    if (!$value$plusargs("chains=%d", chains)) begin
      $display("SCAN FAIL no +chains given");
      return 1;
    end
    if (chains != CHAINS) begin
      $display("SCAN FAIL trace found %0d chains, the ports have %0d", chains, CHAINS);
      return 1;
    end

    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      key = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(key, value) || value < 1) begin
        $display("SCAN FAIL no length for chain %0d", c);
        return 1;
      end
      length[c] = value;
      key = $sformatf("invert%0d=%%d", c);
      if (!$value$plusargs(key, value)) begin
        $display("SCAN FAIL no polarity for chain %0d", c);
        return 1;
      end
      invert[c] = value[0];
      if (2 * (length[c] + MARGIN) > cycles)
        cycles = 2 * (length[c] + MARGIN);
    end
    if (cycles > STREAM) begin
      $display("SCAN FAIL %0d shift cycles exceed the stream of %0d", cycles, STREAM);
      return 1;
    end
    return 0;
  endfunction

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // The pattern of each chain is its length plus margin long, alternating in
  // the first half and pseudo-random after, so a chain one flip-flop long or
  // short cannot match. Shifting goes on until the whole pattern is out.
  task automatic build_streams();
    logic [31:0] state;

    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (c + 1));
      for (int k = 0; k < cycles; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (k < (length[c] + MARGIN) / 2)
          stream[c][k] = k[0];
        else
          stream[c][k] = state[0];
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Data are driven and sampled at the falling edge, away from the shift edge.
  // The bit driven before shift edge k reaches scan_out after edge k+length-1.
  task automatic shift();
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = stream[c][0];

    for (int k = 0; k < cycles; k++) begin
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        sample[c][k] = scan_out[c];
        if (k + 1 < cycles)
          scan_in[c] = stream[c][k + 1];
      end
    end
  endtask

  function automatic int misses(int c, int delay);
    int count;

    count = 0;
    for (int k = delay - 1; k < cycles; k++)
      if (sample[c][k] !== (stream[c][k - delay + 1] ^ invert[c]))
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Judgement
  // ==========================================================================
  task automatic run(output int failures);
    int found;

    failures = 0;
    if (read_chains() != 0) begin
      failures = 1;
      return;
    end
    build_streams();
    $display("SCAN shifting %0d chains for %0d cycles", CHAINS, cycles);
    shift();

    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      first_miss[c] = -1;
      for (int k = length[c] - 1; k < cycles; k++)
        if (sample[c][k] !== (stream[c][k - length[c] + 1] ^ invert[c])) begin
          if (first_miss[c] < 0)
            first_miss[c] = k;
          mismatches[c]++;
        end

      if (mismatches[c] == 0) begin
        $display("SCAN chain %0d length %0d PASS, %0d bits checked", c, length[c], cycles - length[c] + 1);
        continue;
      end

      failures++;
      found = 0;
      for (int delay = length[c] - SEARCH; delay <= length[c] + SEARCH; delay++)
        if (delay >= 1 && delay != length[c] && found == 0 && misses(c, delay) == 0)
          found = delay;
      $display("SCAN chain %0d length %0d FAIL, %0d of %0d bits wrong, first at shift %0d (read %b, sent %b)%s",
               c, length[c], mismatches[c], cycles - length[c] + 1, first_miss[c],
               sample[c][first_miss[c]], stream[c][first_miss[c] - length[c] + 1] ^ invert[c],
               found ? $sformatf(", shifts exactly in %0d cycles", found) : "");
    end
  endtask

endmodule
