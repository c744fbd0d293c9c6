// ============================================================================
// sdt_axi_slave.sv  AXI4-Lite slave, aclk half of the register bridge
// ============================================================================

module sdt_axi_slave (
  input  logic         aclk,
  input  logic         reset_n,
  input  logic         scan_en,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:2]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:2]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Core half of the bridge
  input  logic         core_in_reset,
  output logic         request,
  output logic         request_write,
  output logic [15:2]  request_address,
  output logic [31:0]  request_data,
  input  logic         core_busy,
  input  logic         core_ack,
  input  logic         core_error,
  input  logic [31:0]  core_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    WAIT_CORE,
    RESPOND
  } state_t;

  state_t state;
  logic   accept_write;
  logic   accept_read;
  logic   write_taken;
  logic   read_taken;
  logic   forward;
  logic   core_done;
  logic   read_done;
  logic   write_error;
  logic   read_error;
  logic   address_clk;
  logic   data_clk;
  logic   read_data_clk;

  assign accept_write = (state == WRITE_ACCEPT);
  assign accept_read  = (state == READ_ACCEPT);
  assign write_taken  = accept_write & s_axi_awvalid & s_axi_wvalid;
  assign read_taken   = accept_read & s_axi_arvalid;
  assign forward      = ((write_taken & (s_axi_wstrb == 4'hF)) | read_taken) & ~core_in_reset;
  assign core_done    = (state == WAIT_CORE) & (core_ack | core_in_reset);
  assign read_done    = (read_taken & core_in_reset) | (core_done & ~request_write);

  // ==========================================================================
  // Channel handshakes
  // ==========================================================================
  // Ready is raised for one cycle after both valids are seen, so write
  // address and data are taken in the same cycle and a write presented with
  // a read goes first. No ready opens while the core is in reset or busy.
  // A master in reset takes its valids low while the readies are up, so a
  // transfer is taken only if its valids are still high at the ready edge.
  always_ff @(posedge aclk or negedge reset_n) begin
    if (!reset_n) begin
      state         <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      write_error   <= 1'b0;
      read_error    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!core_in_reset && !core_busy) begin
            if (s_axi_awvalid && s_axi_wvalid) begin
              state         <= WRITE_ACCEPT;
              s_axi_awready <= 1'b1;
              s_axi_wready  <= 1'b1;
            end else if (s_axi_arvalid) begin
              state         <= READ_ACCEPT;
              s_axi_arready <= 1'b1;
            end
          end
        end

        WRITE_ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready  <= 1'b0;
          if (!write_taken) begin
            state <= IDLE;
          end else if (forward) begin
            state <= WAIT_CORE;
          end else begin
            state        <= RESPOND;
            s_axi_bvalid <= 1'b1;
            write_error  <= 1'b1;
          end
        end

        READ_ACCEPT: begin
          s_axi_arready <= 1'b0;
          if (!read_taken) begin
            state <= IDLE;
          end else if (forward) begin
            state <= WAIT_CORE;
          end else begin
            state        <= RESPOND;
            s_axi_rvalid <= 1'b1;
            read_error   <= 1'b1;
          end
        end

        WAIT_CORE: begin
          if (core_done) begin
            state <= RESPOND;
            if (request_write) begin
              s_axi_bvalid <= 1'b1;
              write_error  <= core_in_reset | core_error;
            end else begin
              s_axi_rvalid <= 1'b1;
              read_error   <= core_in_reset | core_error;
            end
          end
        end

        default: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            state        <= IDLE;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

  // Read data
  sdt_clock_gate u_read_data_gate (
    .clk       (aclk),
    .reset_n   (reset_n),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge reset_n) begin
    if (!reset_n) begin
      s_axi_rdata <= '0;
    end else if (core_in_reset) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= core_read_data;
    end
  end

  // ==========================================================================
  // Request to the core
  // ==========================================================================
  // These registers are read by the core clock, so they are reset
  // synchronously and change only on an aclk edge. Address and data load at
  // every ready edge, taken or not, which keeps the valids off the gate
  // enables. The core reads them only while request is high.
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      request       <= 1'b0;
      request_write <= 1'b0;
    end else if (forward) begin
      request       <= 1'b1;
      request_write <= accept_write;
    end else if (core_done) begin
      request       <= 1'b0;
    end
  end

  sdt_clock_gate u_address_gate (
    .clk       (aclk),
    .reset_n   (reset_n),
    .enable    (accept_write | accept_read),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!reset_n) begin
      request_address <= '0;
    end else if (accept_write) begin
      request_address <= s_axi_awaddr;
    end else begin
      request_address <= s_axi_araddr;
    end
  end

  sdt_clock_gate u_data_gate (
    .clk       (aclk),
    .reset_n   (reset_n),
    .enable    (accept_write),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!reset_n) begin
      request_data <= '0;
    end else begin
      request_data <= s_axi_wdata;
    end
  end

endmodule
