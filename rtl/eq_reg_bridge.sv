// =============================================================================
// eq_reg_bridge.sv
// Four-phase register port into the core domain
// =============================================================================

module eq_reg_bridge
  import eq_pkg::*;
(
  input  logic              reg_clk,
  input  logic              reg_rst_n,
  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [ADDR_W-1:0] reg_addr,
  input  logic [DATA_W-1:0] reg_wdata,
  output logic              reg_ack,
  output logic [DATA_W-1:0] reg_rdata,
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  output logic              access,
  output logic              access_write,
  output logic [ADDR_W-1:0] access_addr,
  output logic [DATA_W-1:0] access_wdata,
  input  logic [DATA_W-1:0] read_data
);

  logic              request_level;
  logic              ack_seen;
  logic              take;
  logic              complete;
  logic              release_ack;
  logic              held_clk;
  logic              rdata_enable;
  logic              rdata_clk;
  logic              held_write;
  logic [ADDR_W-1:0] held_addr;
  logic [DATA_W-1:0] held_wdata;

  logic              request_seen;
  logic              ack_level;
  logic              read_clk;
  logic [DATA_W-1:0] read_hold;

  // ---------------------------------------------------------------------------
  // Register clock side
  // ---------------------------------------------------------------------------

  // Handshake
  // A request is taken only when the core acknowledge is seen low, so that a
  // late acknowledge of an earlier request cannot complete it.
  assign take        = reg_rst_n & reg_req & ~request_level & ~reg_ack & ~ack_seen;
  assign complete    = request_level & ack_seen;
  assign release_ack = reg_ack & ~reg_req;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
    end else begin
      if (take) begin
        request_level <= 1'b1;
      end else if (complete) begin
        request_level <= 1'b0;
      end
      if (complete) begin
        reg_ack <= 1'b1;
      end else if (release_ack) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Held request
  // No reset: a reset of this side alone must not disturb an access that the
  // core may still be making with these values.
  eq_clock_gate u_held_gate (
    .clk         (reg_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= reg_write;
    held_addr  <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // Read data, zero while reg_ack is low
  assign rdata_enable = complete | release_ack | ~reg_rst_n;

  eq_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reg_rst_n && complete) begin
      reg_rdata <= read_hold;
    end else begin
      reg_rdata <= '0;
    end
  end

  eq_sync u_ack_sync (
    .clk      (reg_clk),
    .async_in (ack_level),
    .sync_out (ack_seen)
  );

  // ---------------------------------------------------------------------------
  // Core clock side
  // ---------------------------------------------------------------------------

  eq_sync u_request_sync (
    .clk      (core_clk),
    .async_in (request_level),
    .sync_out (request_seen)
  );

  // Access and acknowledge
  assign access = core_rst_n & request_seen & ~ack_level;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= request_seen;
    end
  end

  assign access_write = held_write;
  assign access_addr  = held_addr;
  assign access_wdata = held_wdata;

  // Read hold
  // No reset: the register clock side may be sampling it when a core reset
  // arrives, and it only changes at an access.
  eq_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (held_write) begin
      read_hold <= '0;
    end else begin
      read_hold <= read_data;
    end
  end

endmodule
