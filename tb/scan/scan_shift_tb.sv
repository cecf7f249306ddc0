// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS       = 16;
  localparam int MAX_LENGTH   = 1024;
  localparam int PERIOD_NS    = 10;
  localparam int RANDOM_BITS  = MAX_LENGTH + 256;
  localparam int WALK_AT      = RANDOM_BITS + MAX_LENGTH;
  localparam int SHIFT_CYCLES = WALK_AT + MAX_LENGTH + 64;

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic         instr_ready;
  logic         issue_valid;
  logic [63:0]  issue_header;
  logic [255:0] issue_path;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  // Design under test and its engine count, from the bench defines of the design file
`ifdef LSS_ENGINES
  localparam int ENGINES = `LSS_ENGINES;
`else
  localparam int ENGINES = 0;
`endif

  // Hold every functional input still, with both resets released
`ifdef LSS_DUT
  `LSS_DUT dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (1'b1),
    .cfg_rst_n     (1'b1),
    .instr_valid   (1'b0),
    .instr_data    (64'd0),
    .instr_ready   (instr_ready),
    .issue_valid   (issue_valid),
    .issue_header  (issue_header),
    .issue_path    (issue_path),
    .issue_ready   (1'b0),
    .tick          (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // Stop a build without the defines, which would otherwise shift whatever top it found
`ifndef LSS_DUT
  initial $fatal(1, "scan_shift_tb: LSS_DUT is not defined, build the bench with the bench defines of the design file");
`endif
`ifndef LSS_ENGINES
  initial $fatal(1, "scan_shift_tb: LSS_ENGINES is not defined, build the bench with the bench defines of the design file");
`endif

  // Run both clocks at the shift period with aligned rising edges
  always #(PERIOD_NS / 2.0) begin
    core_clk = ~core_clk;
    cfg_clk  = ~cfg_clk;
  end

  logic sent     [CHAINS][SHIFT_CYCLES];
  logic received [CHAINS][SHIFT_CYCLES];

  // Draw a pseudo-random stream of its own for each chain
  function automatic logic pattern_bit(input int chain, input int cycle, inout logic [31:0] state);
    if (cycle < RANDOM_BITS) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state[0];
    end
    return cycle == WALK_AT + chain;
  endfunction

  // Find the lag and polarity at which output follows input
  // A candidate is rejected at its first disagreement, so the search is short for random data.
  function automatic int fits(input int source, input int chain, input int length, input logic invert);
    for (int cycle = length; cycle < SHIFT_CYCLES; cycle++) begin
      if (received[chain][cycle] !== (sent[source][cycle - length] ^ invert)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  int failures = 0;
  int expected_length [CHAINS];
  int expected_invert [CHAINS];

  initial begin
    logic [31:0] state [CHAINS];

    // Read the lengths and polarities that the netlist trace expects
    foreach (expected_length[chain]) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), expected_length[chain])) begin
        expected_length[chain] = -1;
      end
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), expected_invert[chain])) begin
        expected_invert[chain] = -1;
      end
    end
    foreach (state[chain]) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    end

    // Shift the whole pattern, sampling before each rising edge
    $display("scan_shift: shifting %0d cycles at %0d ns into %0d chains of the design with %0d engines", SHIFT_CYCLES,
             PERIOD_NS, CHAINS, ENGINES);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = pattern_bit(chain, cycle, state[chain]);
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 1000 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
      end
    end

    // Judge each chain
    $display("scan_shift: %5s %7s %7s %7s  %s", "chain", "length", "invert", "unknown", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int found_length = 0;
      automatic int found_invert = 0;
      automatic int fitting = 0;
      automatic int unknown = 0;
      automatic int flush;
      automatic string result = "ok";

      for (int length = 1; length <= MAX_LENGTH; length++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (fits(chain, chain, length, invert[0])) begin
            fitting++;
            found_length = length;
            found_invert = invert;
          end
        end
      end
      // Count unknowns once the chain should have flushed
      flush = fitting == 1 ? found_length : expected_length[chain] > 0 ? expected_length[chain] : MAX_LENGTH;
      for (int cycle = flush; cycle < SHIFT_CYCLES; cycle++) begin
        unknown += $isunknown(received[chain][cycle]);
      end

      if (unknown > 0) begin
        result = $sformatf("FAIL, unknown after the flush at cycle %0d", flush);
      end else if (fitting > 1) begin
        result = $sformatf("FAIL, %0d lengths fit", fitting);
      end else if (fitting == 0) begin
        result = "FAIL, no consistent length and polarity";

        // Name another scan_in that this output follows
        for (int source = 0; source < CHAINS; source++) begin
          for (int length = 1; length <= MAX_LENGTH && source != chain; length++) begin
            for (int invert = 0; invert < 2; invert++) begin
              if (fits(source, chain, length, invert[0])) begin
                result = $sformatf("%s, follows scan_in[%0d] after %0d", result, source, length);
              end
            end
          end
        end
      end else if (expected_length[chain] >= 0 &&
                   (found_length != expected_length[chain] || found_invert != expected_invert[chain])) begin
        result = $sformatf("FAIL, the netlist trace gives length %0d invert %0d",
                           expected_length[chain], expected_invert[chain]);
      end
      if (result != "ok") begin
        failures++;
      end
      $display("scan_shift: %5d %7s %7s %7d  %s", chain,
               fitting == 1 ? $sformatf("%0d", found_length) : "-",
               fitting == 1 ? $sformatf("%0d", found_invert) : "-", unknown, result);
    end

    // Report
    if (failures > 0) begin
      $error("scan_shift: error: %0d of %0d chains failed", failures, CHAINS);
    end else begin
      $display("scan_shift: all %0d chains passed", CHAINS);
    end
    $display("%0d passed, %0d failed", CHAINS - failures, failures);
    $finish;
  end

endmodule
