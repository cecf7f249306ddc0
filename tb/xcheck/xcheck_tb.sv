// Reset unknown check

`timescale 1ns/1ps

module xcheck_tb;

  localparam bit [11:0] REG_CAPABILITY = 12'h000;
  localparam bit [11:0] REG_CONTROL    = 12'h004;
  localparam bit [11:0] REG_STATUS     = 12'h00C;
  localparam bit [11:0] REG_ISSUED     = 12'h010;
  localparam bit [11:0] REG_TICKS      = 12'h020;
  localparam bit [11:0] REG_UNMAPPED   = 12'h0FC;
  localparam int        AXI_TIMEOUT    = 400;

  // Design under test and its engine count, from the bench defines of the design file
`ifdef LSS_ENGINES
  localparam int        ENGINES        = `LSS_ENGINES;
`else
  localparam int        ENGINES        = 0;
`endif
  localparam bit [31:0] CAPABILITY     = {8'd64, 8'd128, 8'd16, 8'(ENGINES)};

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;

  logic         instr_valid = 0;
  logic [63:0]  instr_data = '0;
  logic         instr_ready;
  logic         issue_valid;
  logic [63:0]  issue_header;
  logic [255:0] issue_path;
  logic         issue_ready = 1;
  logic         tick = 0;

  logic         s_axi_awvalid = 0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

`ifdef LSS_DUT
  `LSS_DUT dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .instr_valid   (instr_valid),
    .instr_data    (instr_data),
    .instr_ready   (instr_ready),
    .issue_valid   (issue_valid),
    .issue_header  (issue_header),
    .issue_path    (issue_path),
    .issue_ready   (issue_ready),
    .tick          (tick),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // Stop a build without the defines, which would otherwise check a default top against a count of its own
`ifndef LSS_DUT
  initial $fatal(1, "xcheck_tb: LSS_DUT is not defined, build the bench with the bench defines of the design file");
`endif
`ifndef LSS_ENGINES
  initial $fatal(1, "xcheck_tb: LSS_ENGINES is not defined, build the bench with the bench defines of the design file");
`endif

  // Run core_clk at 1.25 ns and cfg_clk at 2.5 ns, rising together
  initial forever begin
    #0.625 core_clk = 1;
    cfg_clk = ~cfg_clk;
    #0.625 core_clk = 0;
  end

  int core_reset_cycles = 4;
  int cfg_reset_cycles = 2;
  int check_cycles = 600;
  bit checking = 0;
  int errors = 0;
  int transfers = 0;

  // Wait for the core_clk falling edge just before a cfg_clk rising edge
  // The bench drives and samples only on falling edges of core_clk, so it never races a register.
  task automatic cfg_step();
    do @(negedge core_clk); while (cfg_clk !== 1'b0);
  endtask

  task automatic axi_read(input bit [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;

    // Offer the address until it is taken
    cfg_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    forever begin
      #0.3;
      if (s_axi_arready === 1'b1) break;
      if (++waited > AXI_TIMEOUT) begin
        $error("xcheck: error: read of 0x%03h not accepted in %0d cycles", address, AXI_TIMEOUT);
        errors++;
        break;
      end
      cfg_step();
    end
    cfg_step();
    s_axi_arvalid = 0;

    // Wait for the data
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited++ < AXI_TIMEOUT) cfg_step();
    if (s_axi_rvalid !== 1'b1) begin
      $error("xcheck: error: no read data for 0x%03h in %0d cycles", address, AXI_TIMEOUT);
      errors++;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    cfg_step();
    transfers++;
    $display("xcheck: %t read 0x%03h = 0x%08h resp %0d", $realtime, address, data, response);
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, output logic [1:0] response);
    int waited = 0;

    // Offer address and data together until both are taken
    cfg_step();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      bit address_taken;
      bit data_taken;
      #0.3;
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      if (++waited > AXI_TIMEOUT) begin
        $error("xcheck: error: write of 0x%03h not accepted in %0d cycles", address, AXI_TIMEOUT);
        errors++;
        break;
      end
      cfg_step();
      if (address_taken) s_axi_awvalid = 0;
      if (data_taken) s_axi_wvalid = 0;
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;

    // Wait for the response
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited++ < AXI_TIMEOUT) cfg_step();
    if (s_axi_bvalid !== 1'b1) begin
      $error("xcheck: error: no write response for 0x%03h in %0d cycles", address, AXI_TIMEOUT);
      errors++;
    end
    response = s_axi_bresp;
    cfg_step();
    transfers++;
    $display("xcheck: %t write 0x%03h = 0x%08h resp %0d", $realtime, address, data, response);
  endtask

  // Count unknowns on every output at each core_clk cycle once reset has ended
  // A data output counts only while its valid is high. Its unknowns at other times are reported
  // but pass, because payload registers have no reset.
  localparam int SIGNALS = 13;
  string names [SIGNALS] = '{"instr_ready", "issue_valid", "s_axi_awready", "s_axi_wready",
                             "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid", "scan_out",
                             "issue_header", "issue_path", "s_axi_bresp", "s_axi_rdata", "s_axi_rresp"};
  int unknown [SIGNALS];
  int idle_unknown [SIGNALS];
  realtime first_unknown [SIGNALS];
  logic [15:0] scan_out_unknown = '0;

  always @(negedge core_clk) begin
    if (checking) begin
      bit bad [SIGNALS];
      bit valid [SIGNALS];
      bad = '{$isunknown(instr_ready), $isunknown(issue_valid), $isunknown(s_axi_awready),
              $isunknown(s_axi_wready), $isunknown(s_axi_arready), $isunknown(s_axi_bvalid),
              $isunknown(s_axi_rvalid), $isunknown(scan_out), $isunknown(issue_header),
              $isunknown(issue_path), $isunknown(s_axi_bresp), $isunknown(s_axi_rdata),
              $isunknown(s_axi_rresp)};
      valid = '{1, 1, 1, 1, 1, 1, 1, 1, issue_valid === 1'b1, issue_valid === 1'b1,
                s_axi_bvalid === 1'b1, s_axi_rvalid === 1'b1, s_axi_rvalid === 1'b1};
      foreach (bad[index]) begin
        if (bad[index] && !valid[index]) begin
          idle_unknown[index]++;
        end else if (bad[index]) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
            $display("xcheck: %t first unknown on %s", $realtime, names[index]);
          end
          unknown[index]++;
        end
      end
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        scan_out_unknown[bit_index] |= $isunknown(scan_out[bit_index]);
      end
    end
  end

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    automatic int failed = 0;

    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    $display("xcheck: core_rst_n low for %0d core_clk cycles, cfg_rst_n low for %0d cfg_clk cycles",
             core_reset_cycles, cfg_reset_cycles);

    // Hold each reset for its cycle count from time 0
    fork
      begin
        repeat (core_reset_cycles) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1;
      end
      begin
        repeat (cfg_reset_cycles) @(posedge cfg_clk);
        @(negedge core_clk);
        cfg_rst_n = 1;
      end
    join
    $display("xcheck: %t both resets released, checking %0d core_clk cycles", $realtime, check_cycles);
    checking = 1;

    // Run a few register transfers while the check runs
    fork
      begin
        axi_read(REG_CAPABILITY, data, response);
        if (data !== CAPABILITY || response !== 2'd0) begin
          $error("xcheck: error: CAPABILITY reads 0x%08h resp %0d", data, response);
          errors++;
        end
        axi_write(REG_CONTROL, 32'd0, response);
        axi_read(REG_CONTROL, data, response);
        axi_read(REG_STATUS, data, response);
        axi_read(REG_ISSUED, data, response);
        axi_read(REG_TICKS, data, response);
        axi_read(REG_UNMAPPED, data, response);
        axi_write(REG_UNMAPPED, 32'd0, response);
      end
      repeat (check_cycles) @(negedge core_clk);
    join
    checking = 0;

    // Report each output
    $display("xcheck: %-14s %8s %8s  %s", "output", "unknown", "invalid", "first unknown");
    foreach (names[index]) begin
      failed += unknown[index] > 0;
      $display("xcheck: %-14s %8d %8d  %s", names[index], unknown[index], idle_unknown[index],
               unknown[index] > 0 ? $sformatf("%t", first_unknown[index]) : "-");
    end
    if (scan_out_unknown != 0) begin
      $display("xcheck: scan_out bits unknown: %b", scan_out_unknown);
    end
    $display("xcheck: %0d register transfers", transfers);
    if (failed > 0 || errors > 0) begin
      $error("xcheck: error: %0d outputs unknown after reset, %0d transfer errors", failed, errors);
    end else begin
      $display("xcheck: no output unknown in %0d cycles after reset", check_cycles);
    end
    $display("%0d passed, %0d failed", SIGNALS - failed, failed + errors);
    $finish;
  end

endmodule
