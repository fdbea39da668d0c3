// =============================================================================
// bridge_patch.v
// Bridge handshake masked ahead of the reg_clk reset
// =============================================================================

// The request at the port and the acknowledge synchronizer's output are
// masked while the reg_clk reset synchronizer's first plain stage is low. The
// acknowledge arrives as the flip-flop's QN output, so it is masked by an OR.
module eq_bridge_patch (
  input  request,
  output request_open,
  input  first_rst_n,
  input  first_rst,
  input  ack_seen_n,
  output ack_open_n
);

  AND2x2_ASAP7_75t_L u_request_open (.A(request), .B(first_rst_n), .Y(request_open));
  OR2x2_ASAP7_75t_L u_ack_open_n (.A(ack_seen_n), .B(first_rst), .Y(ack_open_n));

endmodule
