// =============================================================================
// scan_flush_tb.sv
// Scan shift of random bits through every chain
// =============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_LENGTH   = 1000;
  localparam real SHIFT_PERIOD = 10.0;

  // Ports
  logic              core_clk = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  logic              reg_clk = 1'b0;
  logic              reg_rst_n = 1'b1;
  logic              adc_valid = 1'b0;
  logic [287:0]      adc_data = '0;
  logic              dec_valid;
  logic [47:0]       dec_hard;
  logic [143:0]      dec_soft;
  logic              reg_req = 1'b0;
  logic              reg_write = 1'b0;
  logic [7:0]        reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  logic              reg_ack;
  logic [31:0]       reg_rdata;

  eq_top dut (.*);
`else
  logic              win_valid = 1'b0;
  logic [83:0]       win_data = '0;
  logic [71:0]       tap_value = '0;
  logic [15:0]       cfg_threshold = '0;
  logic [15:0]       cfg_level = '0;
  logic [3:0]        cfg_soft_shift = '0;
  logic              sym_valid;
  logic [5:0]        sym_hard;
  logic [17:0]       sym_soft;
  logic              grad_valid;
  logic [80:0]       grad_data;

  eq_tile dut (.*);
`endif

  // Shift clock, the same edge on both clocks
  always #(SHIFT_PERIOD / 2) begin
    core_clk = ~core_clk;
`ifdef TOP_LEVEL
    reg_clk = core_clk;
`endif
  end

  int length [CHAINS];
  int invert [CHAINS];
  logic sent [CHAINS][2 * MAX_LENGTH + 100];

  initial begin
    int longest;
    int cycles;
    int errors;
    int chain_errors;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("SCAN FLUSH FAIL: no length or polarity for chain %0d", chain);
        $finish;
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FLUSH FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = 2 * longest + 50;

    // Value sent before edge k comes out after edge k + length - 1
    errors = 0;
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = edge_count - length[chain];
        if (source >= 1) begin
          if (scan_out[chain] !== (sent[chain][source] ^ invert[chain][0])) begin
            errors++;
            if (errors <= 10) begin
              $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], sent[chain][source] ^ invert[chain][0]);
            end
          end
        end
        sent[chain][edge_count] = 1'($urandom);
        scan_in[chain] = sent[chain][edge_count];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops", chain, length[chain]);
    end
    if (errors == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FLUSH FAIL: %0d mismatches", errors);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
