// ============================================================================
// sdt_deskew.sv  Per-lane symbol buffers and lane group release
// ============================================================================

module sdt_deskew
  import sdt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Symbols from the boundary registers
  input  logic [LANES-1:0][7:0]       sym_data,
  input  logic [LANES-1:0]            sym_k,
  input  logic [LANES-1:0]            sym_valid,
  input  logic [LANES-1:0]            sym_cerr,
  input  logic [LANES-1:0]            sym_derr,
  input  logic [LANES-1:0]            lane_lock,
  input  logic [HITS-1:0]             term_hit,

  // Configuration
  input  logic [LANES-1:0]            lane_grouped,
  input  logic [LANES-1:0][1:0]       lane_group,
  input  logic [GROUPS-1:0][7:0]      group_marker,
  input  logic [GROUPS-1:0]           group_marker_k,
  input  logic [LANES-1:0]            lane_restart,
  input  logic [GROUPS-1:0]           group_restart,
  input  logic [GROUPS-1:0]           flushed_clear,

  // Released symbols
  output logic [HITS-1:0]             released_hits,
  output logic [LANES-1:0]            released_cerr,
  output logic [LANES-1:0]            released_derr,

  // Status
  output logic [GROUPS-1:0]           group_aligned,
  output logic [GROUPS-1:0]           group_flushed,
  output logic [LANES-1:0][4:0]       lane_depth
);

  logic [LANES-1:0][4:0]        write_ptr;
  logic [LANES-1:0][4:0]        read_ptr;
  logic [LANES-1:0]             lock_seen;
  logic [LANES-1:0]             collecting;
  logic [LANES-1:0]             nonempty;
  logic [LANES-1:0]             full;
  logic [LANES-1:0]             marker_hit;
  logic [LANES-1:0]             wants_push;
  logic [LANES-1:0]             lock_change;
  logic [LANES-1:0]             flush;
  logic [LANES-1:0]             push;
  logic [LANES-1:0]             pop;
  logic [GROUPS-1:0][LANES-1:0] in_group;
  logic [GROUPS-1:0][LANES-1:0] member;
  logic [GROUPS-1:0]            release_ready;
  logic [GROUPS-1:0]            overflow;
  logic [GROUPS-1:0]            restart;

  // ==========================================================================
  // Write and release decisions
  // ==========================================================================
  // A group's members are its locked lanes. While a member has not seen the
  // marker it drops every other symbol. Membership uses the lock of the
  // previous cycle, so a change of lock restarts the group before any
  // symbol of the new member set is released. Only members release: a
  // grouped lane that is not locked holds nothing and pops nothing.
  for (genvar l = 0; l < LANES; l++) begin : g_lane_decision
    assign marker_hit[l]  = (sym_data[l] == group_marker[lane_group[l]]) & (sym_k[l] == group_marker_k[lane_group[l]]);
    assign nonempty[l]    = (write_ptr[l] != read_ptr[l]);
    assign full[l]        = ((write_ptr[l] ^ read_ptr[l]) == 5'b10000);
    assign wants_push[l]  = sym_valid[l] & lane_lock[l] & (~lane_grouped[l] | collecting[l] | marker_hit[l]);
    assign lock_change[l] = lane_grouped[l] & (lane_lock[l] ^ lock_seen[l]);
    assign flush[l]       = lane_restart[l] | (lane_grouped[l] & restart[lane_group[l]]);
    assign pop[l]         = ~flush[l] & (lane_grouped[l] ? (lock_seen[l] & release_ready[lane_group[l]]) : nonempty[l]);
    assign push[l]        = ~flush[l] & wants_push[l];
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_decision
    for (genvar l = 0; l < LANES; l++) begin : g_member
      assign in_group[g][l] = lane_grouped[l] & (lane_group[l] == 2'(g));
      assign member[g][l]   = in_group[g][l] & lock_seen[l];
    end

    assign release_ready[g] = (|member[g]) & (&(~member[g] | nonempty));
    assign group_aligned[g] = (|member[g]) & (&(~member[g] | collecting));
    assign overflow[g]      = (|(in_group[g] & wants_push & full)) & ~release_ready[g];
    assign restart[g]       = group_restart[g] | (|(in_group[g] & lock_change)) | overflow[g];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_seen     <= '0;
      collecting    <= '0;
      group_flushed <= '0;
    end else begin
      lock_seen     <= lane_lock;
      collecting    <= ~flush & lane_grouped & (collecting | push);
      group_flushed <= overflow | (group_flushed & ~flushed_clear);
    end
  end

  // ==========================================================================
  // Lane buffers
  // ==========================================================================
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [DESKEW_DEPTH-1:0][ENTRY_BITS-1:0] entries;
    logic [ENTRY_BITS-1:0]                   incoming;
    logic [ENTRY_BITS-1:0]                   head;
    logic [ENTRY_BITS-1:0]                   released;
    logic [4:0]                              write_pointer;
    logic [4:0]                              read_pointer;

    assign incoming = {sym_derr[l], sym_cerr[l], term_hit[l*N_TERMS +: N_TERMS]};

    // An entry is written whenever its lane wants to push, flush or not. A
    // flush moves the read pointer up to the write pointer, so the entry
    // written then is never read, and the gate enable stays off the
    // group-wide release and overflow logic, which arrives too late for a
    // clock gate that sits ahead of its registers in the tree.
    for (genvar e = 0; e < DESKEW_DEPTH; e++) begin : g_entry
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] value;

      sdt_clock_gate u_entry_gate (
        .clk       (clk),
        .reset_n   (rst_n),
        .enable    (wants_push[l] & (write_pointer[3:0] == 4'(e))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= incoming;
        end
      end

      assign entries[e] = value;
    end

    assign head          = entries[read_pointer[3:0]];
    assign write_ptr[l]  = write_pointer;
    assign read_ptr[l]   = read_pointer;
    assign lane_depth[l] = write_pointer - read_pointer;

    // A flush drops every held symbol by moving the read pointer up to the
    // write pointer.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
      end else begin
        write_pointer <= write_pointer + 5'(push[l]);
        if (flush[l]) begin
          read_pointer <= write_pointer;
        end else begin
          read_pointer <= read_pointer + 5'(pop[l]);
        end
      end
    end

    // Release register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        released <= '0;
      end else if (pop[l]) begin
        released <= head;
      end else begin
        released <= '0;
      end
    end

    assign released_derr[l]                    = released[ENTRY_BITS-1];
    assign released_cerr[l]                    = released[ENTRY_BITS-2];
    assign released_hits[l*N_TERMS +: N_TERMS] = released[N_TERMS-1:0];
  end

endmodule
