// Scheduler top-level testbench

`timescale 1ns/1ps

module lss_tb;

  import lss_model_pkg::*;

  localparam bit [11:0] REG_CAPABILITY = 12'h000;
  localparam bit [11:0] REG_CONTROL    = 12'h004;
  localparam bit [11:0] REG_COMMAND    = 12'h008;
  localparam bit [11:0] REG_STATUS     = 12'h00C;
  localparam bit [11:0] REG_ISSUED     = 12'h010;
  localparam bit [11:0] REG_RETRIES    = 12'h014;
  localparam bit [11:0] REG_UNROUTABLE = 12'h018;
  localparam bit [11:0] REG_LATE_ISSUE = 12'h01C;
  localparam bit [11:0] REG_TICKS      = 12'h020;
  localparam bit [11:0] REG_ACCEPTED   = 12'h024;
  localparam bit [11:0] REG_ILLEGAL    = 12'h028;
  localparam bit [11:0] REG_ERROR_LO   = 12'h030;
  localparam bit [11:0] REG_ERROR_HI   = 12'h034;
  localparam bit [11:0] REG_TILE_MAP   = 12'h100;
  localparam bit [11:0] REG_PATCH      = 12'h400;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_SLVERR  = 2;
  localparam int RESP_ABORTED = -1;

  // Design under test and its engine count, from the bench defines of the design file
`ifdef LSS_ENGINES
  localparam int ENGINES = `LSS_ENGINES;
`else
  localparam int ENGINES = 0;
`endif

  localparam bit [31:0] CAPABILITY_VALUE = {8'd64, 8'd128, 8'd16, 8'(ENGINES)};

  // clocks and resets
  real  period_ns;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n;
  logic cfg_rst_n;

  // instruction port
  logic        instr_valid;
  logic [63:0] instr_data;
  logic        instr_ready;

  // issue port and tick
  logic         issue_valid;
  logic [63:0]  issue_header;
  logic [255:0] issue_path;
  logic         issue_ready;
  logic         tick;

  // configuration port
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  // test port
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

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
  initial $fatal(1, "lss_tb: LSS_DUT is not defined, build the bench with the bench defines of the design file");
`endif
`ifndef LSS_ENGINES
  initial $fatal(1, "lss_tb: LSS_ENGINES is not defined, build the bench with the bench defines of the design file");
`endif

  // The runs are written for four and five engines. The directed layout gives at most four disjoint long merges
  // in its west half, one for each engine beside the one that waits at the horizon.
  localparam int MIN_ENGINES = 4;
  localparam int MAX_ENGINES = 5;

  if (ENGINES < MIN_ENGINES || ENGINES > MAX_ENGINES) begin : engine_range
    initial $fatal(1, "lss_tb: LSS_ENGINES is %0d, the runs are written for %0d to %0d engines", ENGINES, MIN_ENGINES,
                   MAX_ENGINES);
  end

  // bench state
  lss_model   model;
  string      test_name;
  int         seed;
  longint     cycle;
  int         bench_errors;
  bit         late_allowed;
  bit         hold_checks;
  bit [63:0]  instr_queue [$];
  int         valid_percent;
  int         ready_percent;
  int         tick_period;
  int         tick_phase;
  int         tick_requests;
  int         next_tag;
  longint     issue_cycle_of [int];
  longint     accept_cycle_of [int];
  int         issue_order [$];
  bit [1:0]   layout_code [256];
  bit [9:0]   layout_patch [128];

  // reset observation
  int         core_reset_edges;
  int         cfg_reset_edges;
  int         cfg_reset_count;
  longint     core_release_cycle;
  longint     init_end_cycle;
  bit         awaiting_init;
  int         min_init_cycles;
  bit         axi_random_delay;
  longint     last_ar_cycle;
  longint     last_aw_cycle;
  int         writes_open;
  int         reads_open;
  int         aw_taken;
  int         w_taken;
  int         b_taken;
  int         ar_taken;
  int         r_taken;
  bit         drive_ports;
  bit         ports_live;
  bit         test_started;
  bit         axi_trace;
  bit         horizon_ticks;
  int         horizon_tick_count;

  // STATUS reads at the turn-on of the enable copy
  bit         status_watch;
  longint     status_taken [$];
  int         ready_after_status;
  int         ready_countdown;
  longint     ready_raised_cycle;

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 40) $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  // Clocks rising together, cfg_clk at half rate. The bench drives its inputs a quarter period after each rising
  // edge (drive_clk, cfg_drive) and samples on the falling edge, so no bench process races the design. All four
  // start low in their declarations, so that a random start gives them no edge at time zero.
  logic drive_clk = 1'b0;
  logic cfg_drive = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 4.0);
      drive_clk = 1'b1;
      cfg_drive = cfg_clk;
      #(period_ns / 4.0);
      core_clk = 1'b0;
      drive_clk = 1'b0;
      cfg_drive = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // core_clk side: what the next rising edge will take

  localparam int MIN_TICK_SPACING = 8;

  // L is 2 plus the ticks that the last resolved search saw, and stops at 31
  localparam int LEAD_LIMIT = 31;

  bit           instr_taken;
  longint       last_tick_cycle;
  int           tick_spacing;
  bit           held_valid;
  logic [63:0]  held_header;
  logic [255:0] held_path;

  always @(negedge core_clk) begin
    cycle = cycle + 1;

    // core reset behaviour at the ports
    if (!core_rst_n) begin
      core_reset_edges++;
      awaiting_init = 1'b1;
      core_release_cycle = cycle;
    end else core_reset_edges = 0;
    if (core_reset_edges >= 3) ports_live = 1'b1;
    // The reset is driven after a rising edge, so the count runs one ahead of the edges that sampled it
    if (core_reset_edges > PORT_RESET_EDGES) begin
      if (instr_ready !== 1'b0)
        fail($sformatf("instr_ready not low after %0d edges of core reset", core_reset_edges - 1));
      if (issue_valid !== 1'b0)
        fail($sformatf("issue_valid not low after %0d edges of core reset", core_reset_edges - 1));
    end
    if (core_rst_n && awaiting_init && instr_ready === 1'b1) begin
      awaiting_init = 1'b0;
      init_end_cycle = cycle;
      if (cycle - core_release_cycle < min_init_cycles)
        fail($sformatf("instr_ready high %0d cycles after core reset, before ring initialisation can end",
                       cycle - core_release_cycle));
      $display("%0.1f ns: intake ready %0d cycles after core reset", $realtime, cycle - core_release_cycle);
    end

    // instruction transfer
    instr_taken = 1'b0;
    if (instr_valid && instr_ready === 1'b1 && core_rst_n && ports_live) begin
      model.accept(instr_data);
      accept_cycle_of[int'(instr_data[23:0])] = cycle;
      instr_taken = 1'b1;
    end

    // tick, at least MIN_TICK_SPACING cycles after the one before
    if (tick && core_rst_n && ports_live) begin
      if (cycle - last_tick_cycle < MIN_TICK_SPACING)
        fail($sformatf("stimulus error: tick %0d cycles after the one before", cycle - last_tick_cycle));
      model.tick();
    end
    if (tick && core_rst_n) last_tick_cycle = cycle;

    // issue transfer, and an offer not taken must stay as it is
    // The edge that first samples core_rst_n low still takes an offer, because issue_valid clears at that edge.
    if (core_rst_n && held_valid && hold_checks) begin
      if (issue_valid !== 1'b1 || issue_header !== held_header || issue_path !== held_path)
        fail("issue port withdrew or changed an offer that was not taken");
    end
    if (issue_valid === 1'b1 && issue_ready && (core_rst_n || core_reset_edges == 1) && ports_live) begin
      model.issue(issue_header, issue_path, late_allowed);
      issue_cycle_of[int'(issue_header[23:0])] = cycle;
      issue_order.push_back(int'(issue_header[23:0]));
    end
    held_valid = issue_valid === 1'b1 && !issue_ready && core_rst_n && ports_live;
    held_header = issue_header;
    held_path = issue_path;
  end

  // core_clk side: inputs for the next rising edge
  always @(posedge drive_clk) begin
    if (drive_ports) begin

      // instructions
      if (instr_taken && instr_queue.size() > 0) void'(instr_queue.pop_front());
      if (instr_valid && !instr_taken && core_rst_n) instr_valid = 1'b1;
      else if (core_rst_n && instr_queue.size() > 0 && $urandom_range(99) < valid_percent) begin
        instr_valid = 1'b1;
        instr_data = instr_queue[0];
      end else instr_valid = 1'b0;
      instr_taken = 1'b0;

      // issue_ready
      if (ready_percent >= 100) issue_ready = 1'b1;
      else if (ready_percent < 0) issue_ready = !issue_ready;
      else issue_ready = ($urandom_range(99) < ready_percent);

      // Note each STATUS address that the next edge takes, and raise issue_ready for one edge a set number of
      // cycles after that one. The readies are cfg_clk registers, so they hold until the edge.
      if (status_watch && !cfg_clk && s_axi_arvalid && s_axi_arready === 1'b1 && s_axi_araddr == REG_STATUS) begin
        status_taken.push_back(cycle);
        if (ready_after_status >= 0) ready_countdown = ready_after_status;
        ready_after_status = -1;
      end
      if (ready_countdown == 0) begin
        issue_ready = 1'b1;
        ready_raised_cycle = cycle;
      end
      if (ready_countdown >= 0) ready_countdown--;
    end

    // ticks
    tick_phase++;
    if (tick) tick = 1'b0;
    else if (tick_period > 0 && tick_phase >= tick_period) begin
      tick = 1'b1;
      tick_phase = 0;
    end else if (tick_requests > 0 && tick_phase >= tick_spacing) begin
      tick = 1'b1;
      tick_requests--;
      tick_phase = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // cfg_clk side: sampled before each rising edge of cfg_clk

  task automatic cfg_sample();
    do @(negedge core_clk); while (cfg_clk !== 1'b0);
  endtask

  bit          held_bvalid;
  logic [1:0]  held_bresp;
  bit          held_rvalid;
  logic [31:0] held_rdata;

  always @(negedge core_clk) begin
    if (!cfg_clk) begin
      if (!cfg_rst_n) begin
        cfg_reset_edges++;
        cfg_reset_count++;
      end else cfg_reset_edges = 0;
      if (cfg_reset_edges >= 3) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
          fail("AXI ready high during cfg reset");
        if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
          fail("AXI response valid during cfg reset");
      end
      if (cfg_rst_n && hold_checks && ports_live) begin
        if (held_bvalid && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp))
          fail("write response withdrawn or changed before bready");
        if (held_rvalid && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== held_rdata))
          fail("read response withdrawn or changed before rready");
        if (s_axi_bvalid === 1'b1 && (aw_taken <= b_taken || w_taken <= b_taken))
          fail("write response before both address and data were taken");
        if (s_axi_rvalid === 1'b1 && ar_taken <= r_taken)
          fail("read response without an open read");
      end

      if (axi_trace)
        $display("%0.1f ns: axi rst %b aw %b%b w %b%b b %b%b ar %b%b r %b%b %h", $realtime, cfg_rst_n, s_axi_awvalid,
                 s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready,
                 s_axi_rvalid, s_axi_rready, s_axi_rdata);

      // count handshakes of the coming edge, after the checks that use the earlier ones
      if (!cfg_rst_n) begin
        aw_taken = 0;
        w_taken = 0;
        b_taken = 0;
        ar_taken = 0;
        r_taken = 0;
      end else begin
        if (s_axi_awvalid && s_axi_awready === 1'b1) aw_taken++;
        if (s_axi_wvalid && s_axi_wready === 1'b1) w_taken++;
        if (s_axi_bvalid === 1'b1 && s_axi_bready) b_taken++;
        if (s_axi_arvalid && s_axi_arready === 1'b1) ar_taken++;
        if (s_axi_rvalid === 1'b1 && s_axi_rready) r_taken++;
      end
      held_bvalid = s_axi_bvalid === 1'b1 && !s_axi_bready && cfg_rst_n;
      held_bresp = s_axi_bresp;
      held_rvalid = s_axi_rvalid === 1'b1 && !s_axi_rready && cfg_rst_n;
      held_rdata = s_axi_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master

  task automatic axi_write_body(input bit [11:0] address, input bit [31:0] data, output int resp,
                                input bit [3:0] strobe, input int order);
    int waited;
    bit aborted;
    int resets;
    resp = RESP_ABORTED;
    aborted = 1'b0;
    @(posedge cfg_drive);
    resets = cfg_reset_count;
    writes_open++;

    // address and data channels
    fork
      begin
        int waited_aw = 0;
        if (order == 2) repeat (2) @(posedge cfg_drive);
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        do begin
          cfg_sample();
          waited_aw++;
        end while (!(s_axi_awready === 1'b1) && cfg_reset_count == resets && waited_aw < 4000);
        if (cfg_reset_count != resets || waited_aw >= 4000) aborted = 1'b1;
        else last_aw_cycle = cycle;
        @(posedge cfg_drive);
        s_axi_awvalid = 1'b0;
      end
      begin
        int waited_w = 0;
        if (order == 1) repeat (2) @(posedge cfg_drive);
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
        do begin
          cfg_sample();
          waited_w++;
        end while (!(s_axi_wready === 1'b1) && cfg_reset_count == resets && waited_w < 4000);
        if (cfg_reset_count != resets || waited_w >= 4000) aborted = 1'b1;
        @(posedge cfg_drive);
        s_axi_wvalid = 1'b0;
      end
    join
    if (aborted) begin
      writes_open = 0;
      if (cfg_reset_count == resets) fail($sformatf("AXI write to %h not accepted", address));
      return;
    end

    // response
    if (axi_random_delay) repeat ($urandom_range(3)) @(posedge cfg_drive);
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      cfg_sample();
      waited++;
    end while (!(s_axi_bvalid === 1'b1) && cfg_reset_count == resets && waited < 4000);
    resp = s_axi_bresp;
    @(posedge cfg_drive);
    s_axi_bready = 1'b0;
    writes_open = 0;
    if (cfg_reset_count != resets) begin
      resp = RESP_ABORTED;
      return;
    end
    if (waited >= 4000) begin
      fail($sformatf("AXI write to %h got no response", address));
      resp = RESP_ABORTED;
    end
  endtask

  task automatic axi_read_body(input bit [11:0] address, output bit [31:0] data, output int resp);
    int waited;
    int resets;
    resp = RESP_ABORTED;
    data = '0;
    @(posedge cfg_drive);
    resets = cfg_reset_count;
    reads_open++;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      cfg_sample();
      waited++;
    end while (!(s_axi_arready === 1'b1) && cfg_reset_count == resets && waited < 4000);
    if (cfg_reset_count == resets && waited < 4000) last_ar_cycle = cycle;
    @(posedge cfg_drive);
    s_axi_arvalid = 1'b0;
    if (cfg_reset_count != resets || waited >= 4000) begin
      reads_open = 0;
      if (cfg_reset_count == resets) fail($sformatf("AXI read of %h not accepted", address));
      return;
    end
    if (axi_random_delay) repeat ($urandom_range(3)) @(posedge cfg_drive);
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      cfg_sample();
      waited++;
    end while (!(s_axi_rvalid === 1'b1) && cfg_reset_count == resets && waited < 4000);
    data = s_axi_rdata;
    resp = s_axi_rresp;
    @(posedge cfg_drive);
    s_axi_rready = 1'b0;
    reads_open = 0;
    if (cfg_reset_count != resets) begin
      resp = RESP_ABORTED;
      return;
    end
    if (waited >= 4000) begin
      fail($sformatf("AXI read of %h got no response", address));
      resp = RESP_ABORTED;
    end
  endtask

  // The simulator inlines a task at every call, so the transfers and the directed operations run in one
  // server process each and the callers only queue a request and wait for its result.
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        order;
    int        id;
  } axi_request_t;

  axi_request_t axi_requests [$];
  int           axi_resp_of [int];
  bit [31:0]    axi_data_of [int];
  int           axi_next_id;

  initial begin
    axi_request_t request;
    int resp;
    bit [31:0] data;
    axi_next_id = 0;
    forever begin
      while (axi_requests.size() == 0) @(posedge drive_clk);
      request = axi_requests.pop_front();
      if (request.write) axi_write_body(request.address, request.data, resp, request.strobe, request.order);
      else axi_read_body(request.address, data, resp);
      axi_data_of[request.id] = data;
      axi_resp_of[request.id] = resp;
    end
  end

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, output int resp,
                           input bit [3:0] strobe = 4'hF, input int order = 0);
    int id = axi_next_id++;
    axi_requests.push_back('{1'b1, address, data, strobe, order, id});
    while (!axi_resp_of.exists(id)) @(posedge drive_clk);
    resp = axi_resp_of[id];
    axi_resp_of.delete(id);
    axi_data_of.delete(id);
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output int resp);
    int id = axi_next_id++;
    axi_requests.push_back('{1'b0, address, 32'd0, 4'hF, 0, id});
    while (!axi_resp_of.exists(id)) @(posedge drive_clk);
    resp = axi_resp_of[id];
    data = axi_data_of[id];
    axi_resp_of.delete(id);
    axi_data_of.delete(id);
  endtask

  task automatic write_reg(input bit [11:0] address, input bit [31:0] data, input int expected = RESP_OKAY);
    int resp;
    axi_write(address, data, resp);
    if (resp != expected)
      fail($sformatf("write %h to %h: response %0d, expected %0d", data, address, resp, expected));
  endtask

  task automatic read_reg(input bit [11:0] address, output bit [31:0] data);
    int resp;
    axi_read(address, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("read of %h: response %0d", address, resp));
  endtask

  task automatic expect_reg(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask,
                            input string what);
    bit [31:0] data;
    read_reg(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus helpers

  // Counts in words, for the messages that name the engine count
  function automatic string count_word(int count);
    string words [10] = '{"no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine"};
    return (count >= 0 && count < 10) ? words[count] : $sformatf("%0d", count);
  endfunction

  function automatic string ordinal_word(int count);
    string words [10] = '{"", "first", "second", "third", "fourth", "fifth", "sixth", "seventh", "eighth", "ninth"};
    return (count > 0 && count < 10) ? words[count] : $sformatf("%0dth", count);
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge drive_clk);
  endtask

  task automatic send_ticks(input int count);
    tick_requests += count;
    while (tick_requests > 0 || tick) @(posedge drive_clk);
    @(posedge drive_clk);
  endtask

  // A pending operation whose qubit is free only beyond the horizon cannot be placed before a tick
  function automatic bit waits_at_horizon();
    for (int q = 0; q < 128; q++)
      if (model.queue_of[q].size() > 0 && model.earliest_of(q) >= model.head + 64) return 1'b1;
    return 1'b0;
  endfunction

  // Dispatch waits at the horizon for a tick. While horizon_ticks is set the bench gives it one, so that a
  // sweep whose concurrent searches push the scoreboard out to the horizon still drains.
  always @(posedge drive_clk) begin
    if (horizon_ticks && tick_requests == 0 && !tick && waits_at_horizon()) begin
      tick_requests = 1;
      horizon_tick_count++;
    end
  end

  function automatic bit [63:0] op(bit [2:0] opcode, int qubit_a, int qubit_b = 0, bit basis_a = 0,
                                   bit basis_b = 0, int tile = 0);
    next_tag++;
    return make_instr(opcode, qubit_a[6:0], qubit_b[6:0], basis_a, basis_b, tile[7:0], next_tag[23:0]);
  endfunction

  task automatic send(input bit [63:0] instr);
    instr_queue.push_back(instr);
  endtask

  task automatic wait_sent(input int limit = 20000);
    int waited = 0;
    while ((instr_queue.size() > 0 || instr_valid) && waited < limit) begin
      @(posedge drive_clk);
      waited++;
    end
    if (waited >= limit) fail("instructions not accepted");
  endtask

  task automatic wait_drained(input int limit = 20000);
    int waited = 0;
    wait_sent(limit);
    while (model.pending_count() > 0 && waited < limit) begin
      @(posedge drive_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d operations never issued", model.pending_count()));
      foreach (model.state_of[tag])
        if (model.state_of[tag] == STATE_PENDING)
          $display("  pending tag %0d instruction %h", tag, model.instr_of[tag]);
    end
    core_cycles(8);
  endtask

  function automatic bit was_issued(int tag);
    return model.state_of.exists(tag) && model.state_of[tag] == STATE_ISSUED;
  endfunction

  task automatic wait_issued(input int tag, input int limit, output bit seen);
    int waited = 0;
    while (!was_issued(tag) && waited < limit) begin
      @(posedge drive_clk);
      waited++;
    end
    seen = was_issued(tag);
  endtask

  // core reset of the given length; the model follows at release
  task automatic pulse_core_reset(input int length);
    core_rst_n = 1'b0;
    repeat (length) @(posedge drive_clk);
    core_rst_n = 1'b1;
    model.power_up();
    instr_queue.delete();
  endtask

  task automatic pulse_cfg_reset(input int length);
    @(posedge cfg_drive);
    cfg_rst_n = 1'b0;
    repeat (length) @(posedge cfg_drive);
    cfg_rst_n = 1'b1;
    cfg_side_reset();
  endtask

  function automatic void cfg_side_reset();
    for (int t = 0; t < 256; t++) model.tile_code[t] = 2'd0;
    model.cfg_enable = 1'b0;
    model.disable_scheduler();
  endfunction

  task automatic wait_init();
    int waited = 0;
    while ((awaiting_init || !core_rst_n) && waited < 2000) begin
      @(posedge drive_clk);
      waited++;
    end
    if (waited >= 2000) fail("intake never became ready after core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Layouts

  function automatic void clear_layout();
    for (int t = 0; t < 256; t++) layout_code[t] = 2'd0;
    for (int q = 0; q < 128; q++) layout_patch[q] = '0;
  endfunction

  function automatic void place(int qubit, int row, int column, bit orientation);
    layout_patch[qubit] = {1'b1, orientation, 8'(16 * row + column)};
  endfunction

  // 64 patches on odd rows and columns, routing on even ones, four ports
  function automatic void lattice_layout();
    clear_layout();
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 8; j++)
        place(8 * i + j, 2 * i + 1, 2 * j + 1, (i + j) % 2);
    layout_code[0] = 2'd1;
    layout_code[15] = 2'd1;
    layout_code[128] = 2'd1;
    layout_code[240] = 2'd1;
  endfunction

  // 128 patches on the odd rows, each reached from the row to its north
  function automatic void full_layout();
    clear_layout();
    for (int q = 0; q < 128; q++) place(q, 2 * (q / 16) + 1, q % 16, 1'b0);
  endfunction

  // a defective wall with one gap, a walled-off patch and a corridor
  function automatic void directed_layout();
    clear_layout();
    for (int r = 0; r < 16; r++)
      if (r < 7 || r > 9) layout_code[16 * r + 8] = 2'd3;
    place(0, 8, 2, 1);
    place(1, 8, 13, 1);
    place(2, 7, 8, 0);
    place(3, 9, 8, 0);
    place(4, 2, 3, 0);
    place(5, 13, 5, 0);
    place(6, 4, 6, 0);
    place(7, 14, 3, 1);
    place(8, 14, 4, 1);
    place(9, 5, 12, 0);
    layout_code[76] = 2'd3;
    layout_code[108] = 2'd3;
    layout_code[91] = 2'd3;
    layout_code[93] = 2'd3;
    place(10, 11, 2, 1);
    place(11, 2, 14, 0);
    place(12, 11, 4, 0);
    place(13, 11, 7, 1);
    place(14, 4, 2, 0);
    place(15, 12, 5, 0);
    place(16, 14, 10, 1);
    place(17, 14, 14, 1);
    place(18, 14, 12, 0);
    place(19, 1, 10, 0);
    for (int c = 10; c <= 15; c++) begin
      if (c != 12) layout_code[208 + c] = 2'd3;
      layout_code[240 + c] = 2'd3;
    end
    layout_code[239] = 2'd3;
    layout_code[48] = 2'd1;
    layout_code[31] = 2'd1;
    layout_code[163] = 2'd2;
  endfunction

  // random defects, reserved tiles and ports, with patches on free tiles
  function automatic void random_layout(int qubits, int defect_percent);
    bit [255:0] used = '0;
    clear_layout();
    for (int t = 0; t < 256; t++) begin
      int pick = $urandom_range(99);
      if (pick < defect_percent) layout_code[t] = 2'd3;
      else if (pick < defect_percent + 3) layout_code[t] = 2'd2;
      else if (pick < defect_percent + 6) layout_code[t] = 2'd1;
    end
    for (int q = 0; q < qubits; q++) begin
      int t;
      do t = $urandom_range(255); while (used[t] || layout_code[t] != 2'd0);
      used[t] = 1'b1;
      layout_patch[q] = {1'b1, 1'($urandom_range(1)), 8'(t)};
    end
  endfunction

  // write the layout and enable; the ring is cleared unless asked not to
  task automatic load_layout(input bit clear_ring = 1'b1);
    for (int w = 0; w < 16; w++) begin
      bit [31:0] word = '0;
      for (int i = 0; i < 16; i++) word[2*i +: 2] = layout_code[16 * w + i];
      write_reg(REG_TILE_MAP + 12'(4 * w), word);
      model.write_tile_word(w, word);
    end
    for (int q = 0; q < 128; q++) begin
      write_reg(REG_PATCH + 12'(4 * q), {22'd0, layout_patch[q]});
      model.write_patch(q, layout_patch[q]);
    end
    if (clear_ring) begin
      write_reg(REG_COMMAND, 32'h1);
      model.ring_clear();
    end
    write_reg(REG_CONTROL, 32'h1);
    model.cfg_enable = 1'b1;
    model.enable();
  endtask

  // STATUS.idle waits for the release of recent move sources, so ticks keep running while one is due
  task automatic disable_and_wait_idle();
    bit [31:0] status;
    int polls = 0;
    int ticks = 0;
    write_reg(REG_CONTROL, 32'h0);
    model.cfg_enable = 1'b0;
    model.disable_scheduler();
    do begin
      bit releasing = model.move_pending();
      read_reg(REG_STATUS, status);
      polls++;

      // The model frees a source at the tick itself, ahead of the design, so a release that the model
      // still holds after the read was surely pending when STATUS was sampled.
      if (status[0] && releasing && model.move_pending())
        fail($sformatf("STATUS.idle set while %0d move sources wait for release", model.release_tile.size()));

      // poll twice without a tick, so a held idle bit is seen
      if (!status[0] && model.move_pending() && polls > 2) begin
        send_ticks(1);
        ticks++;
      end
    end while (!status[0] && polls < 200);
    if (!status[0]) fail("scheduler never became idle after disable");
    if (ticks > 0) $display("%0.1f ns: idle after %0d ticks that released move sources", $realtime, ticks);
  endtask

  task automatic enable_scheduler();
    write_reg(REG_CONTROL, 32'h1);
    model.cfg_enable = 1'b1;
    model.enable();
  endtask

  // both resets, then the layout
  task automatic bring_up(input bit clear_ring = 1'b1);
    $display("%0.1f ns: reset and load the layout", $realtime);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8) @(posedge drive_clk);
    @(posedge cfg_drive);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    model.power_up();
    cfg_side_reset();
    wait_init();
    load_layout(clear_ring);
  endtask

  // ---------------------------------------------------------------------------
  // Counters and status against the model

  string check_requests [$];
  int    checks_done;

  initial begin
    checks_done = 0;
    forever begin
      while (check_requests.size() == 0) @(posedge drive_clk);
      check_counters_body(check_requests[0]);
      void'(check_requests.pop_front());
      checks_done++;
    end
  end

  task automatic check_counters(input string where);
    int target = checks_done + check_requests.size() + 1;
    check_requests.push_back(where);
    while (checks_done < target) @(posedge drive_clk);
  endtask

  task automatic check_counters_body(input string where);
    bit [31:0] status;
    expect_reg(REG_ISSUED, model.count_issued, '1, {where, ": ISSUED"});
    expect_reg(REG_ACCEPTED, model.count_accepted, '1, {where, ": ACCEPTED"});
    expect_reg(REG_ILLEGAL, model.count_illegal, '1, {where, ": ILLEGAL"});
    expect_reg(REG_UNROUTABLE, model.count_unroutable, '1, {where, ": UNROUTABLE"});
    expect_reg(REG_LATE_ISSUE, model.count_late, '1, {where, ": LATE_ISSUE"});
    expect_reg(REG_TICKS, model.count_ticks, '1, {where, ": TICKS"});
    read_reg(REG_STATUS, status);
    if (model.running_known && status[1] != model.enabled) fail($sformatf("%s: STATUS.running %0d", where, status[1]));
    if (status[3] != model.sticky_unroutable || status[4] != model.sticky_late || status[5] != model.sticky_illegal)
      fail($sformatf("%s: STATUS error bits %b, expected %b%b%b", where, status[5:3],
                     model.sticky_illegal, model.sticky_late, model.sticky_unroutable));
    if (status[14:8] != 7'(model.head_slot()))
      fail($sformatf("%s: STATUS.head %0d, expected %0d", where, status[14:8], model.head_slot()));
    if (model.pending_count() == 0 && status[20:16] != 0)
      fail($sformatf("%s: window occupancy %0d with nothing pending", where, status[20:16]));
    begin
      bit [31:0] low, high;
      bit known = 1'b0;
      read_reg(REG_ERROR_LO, low);
      read_reg(REG_ERROR_HI, high);
      if (model.count_illegal + model.count_unroutable == 0) begin
        if ({high, low} != 0) fail($sformatf("%s: ERROR_INSTR %h with no error since the core reset", where, {high, low}));
      end else begin
        foreach (model.error_instrs[i]) if (model.error_instrs[i] == {high, low}) known = 1'b1;
        if (!known || (model.error_order_known && {high, low} != model.last_error_instr))
          fail($sformatf("%s: ERROR_INSTR %h, expected %h", where, {high, low}, model.last_error_instr));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // One operation with nothing else in flight, placed as the model predicts

  task automatic check_retry_count(input string what, input bit [31:0] previous, input int expected);
    bit [31:0] after;
    int counted;
    read_reg(REG_RETRIES, after);
    counted = after - previous;
    if (counted != expected)
      fail($sformatf("%s: %0d retries counted, expected %0d", what, counted, expected));
  endtask

  typedef struct {
    bit [63:0] instr;
    string     what;
    bit        check_retries;
    int        id;
  } op_request_t;

  op_request_t op_requests [$];
  bit          op_done [int];
  int          op_next_id;

  initial begin
    op_request_t request;
    op_next_id = 0;
    forever begin
      while (op_requests.size() == 0) @(posedge drive_clk);
      request = op_requests.pop_front();
      run_op_body(request.instr, request.what, request.check_retries);
      op_done[request.id] = 1'b1;
    end
  end

  task automatic run_op(input bit [63:0] instr, input string what, input bit check_retries = 1'b1);
    int id = op_next_id++;
    op_requests.push_back('{instr, what, check_retries, id});
    while (!op_done.exists(id)) @(posedge drive_clk);
    op_done.delete(id);
  endtask

  task automatic run_op_body(input bit [63:0] instr, input string what, input bit check_retries);
    longint slot;
    tiles_t path;
    int retries;
    int outcome;
    int tag = instr[23:0];
    bit [31:0] retries_before, retries_after, count;
    bit seen;
    int rounds = 0;
    int expected_retries;
    int waiting_kind;

    read_reg(REG_RETRIES, retries_before);
    outcome = model.predict(instr, -1, slot, path, retries);
    expected_retries = retries;
    $display("%0.1f ns: %s: tag %0d, predicted outcome %0d slot %0d retries %0d", $realtime, what, tag,
             outcome, slot, retries);
    send(instr);
    wait_sent();

    // horizon or pending move: tick until the operation can be placed
    // a return waits for the release of a move source, which can be up to 63 ticks away
    while ((outcome == OUTCOME_WAIT || outcome == OUTCOME_RETURN) && rounds < ((outcome == OUTCOME_RETURN) ? 66 : 6)) begin
      wait_issued(tag, 150 + 30 * retries, seen);
      if (seen) fail($sformatf("%s: issued before the tick it must wait for", what));
      if (outcome == OUTCOME_RETURN) begin
        read_reg(REG_UNROUTABLE, count);
        if (count != model.count_unroutable)
          fail($sformatf("%s: retired unroutable while a move is pending", what));
      end
      send_ticks(1);
      rounds++;
      waiting_kind = outcome;
      if (outcome == OUTCOME_WAIT) outcome = model.predict(instr, model.head + 63, slot, path, retries);
      else outcome = model.predict(instr, -1, slot, path, retries);
      expected_retries += retries;
      $display("%0.1f ns: %s: after tick, outcome %0d slot %0d", $realtime, what, outcome, slot);
      if (outcome == OUTCOME_ISSUE) begin
        wait_issued(tag, 600, seen);
        if (!seen) begin
          // The release of a move source may reach the patch map after the tick that frees it, so the design
          // can fail once more and place the operation after the next tick.
          send_ticks(1);
          outcome = model.predict(instr, (waiting_kind == OUTCOME_WAIT) ? model.head + 63 : -1, slot, path, retries);
          expected_retries += retries + 1;
          rounds++;
          wait_issued(tag, 600, seen);
        end
      end
    end

    case (outcome)
      OUTCOME_ISSUE: begin
        wait_issued(tag, 4000, seen);
        if (!seen) fail($sformatf("%s: tag %0d not issued", what, tag));
        else if (model.issue_slot_of[tag] != slot)
          fail($sformatf("%s: issued in slot %0d, first legal slot is %0d", what, model.issue_slot_of[tag], slot));
        if (seen && check_retries) check_retry_count(what, retries_before, expected_retries);
      end
      OUTCOME_ILLEGAL: begin
        core_cycles(200);
        if (was_issued(tag)) fail($sformatf("%s: illegal operation issued", what));
        expect_reg(REG_ILLEGAL, model.count_illegal, '1, {what, ": ILLEGAL"});
      end
      OUTCOME_UNROUTABLE: begin
        int polls = 0;
        do begin
          core_cycles(100);
          read_reg(REG_UNROUTABLE, count);
          polls++;
        end while (count == model.count_unroutable && polls < 60);
        if (count != model.count_unroutable + 1) fail($sformatf("%s: not retired unroutable", what));
        if (was_issued(tag)) fail($sformatf("%s: unroutable operation issued", what));
        else model.retire_unroutable(tag);
        if (check_retries) check_retry_count(what, retries_before, expected_retries);
      end
      default: fail($sformatf("%s: still waiting after %0d ticks", what, rounds));
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // sustained merges of about 20 tiles on 64 qubits, one tick every 32 cycles
  task automatic test_workload();
    int pair_a [$];
    int pair_b [$];
    bit [1:0] pair_basis [$];
    int warm = 40;
    int window = 240;
    int total = warm + window + 40;
    longint start_cycle, end_cycle;
    longint tile_sum = 0;
    bit [31:0] capability;
    bit [31:0] retries;

    bring_up();
    model.quiet = 1'b1;

    // pick pairs whose empty-ring path is 19 to 21 tiles
    for (int a = 0; a < 64; a++)
      for (int b = 0; b < 64; b++) begin
        bit [1:0] basis = 2'($urandom_range(3));
        tiles_t path;
        bit [63:0] probe = make_instr(OP_MERGE, 7'(a), 7'(b), basis[0], basis[1], 8'd0, 24'd0);
        if (a == b) continue;
        if (model.expected_path(probe, model.head + 2, '0, path)) begin
          int length = popcount(path);
          if (length >= 19 && length <= 21) begin
            pair_a.push_back(a);
            pair_b.push_back(b);
            pair_basis.push_back(basis);
          end
        end
      end
    $display("%0.1f ns: %0d qubit pairs with paths of 19 to 21 tiles", $realtime, pair_a.size());
    if (pair_a.size() < 100) fail("workload layout gives too few long pairs");

    // offer merges without a gap
    tick_period = 32;
    for (int i = 0; i < total; i++) begin
      int pick = $urandom_range(pair_a.size() - 1);
      send(op(OP_MERGE, pair_a[pick], pair_b[pick], pair_basis[pick][0], pair_basis[pick][1]));
    end

    // measure after warm-up
    while (issue_order.size() < warm && cycle < 200000) @(posedge drive_clk);
    start_cycle = issue_cycle_of[issue_order[warm - 1]];
    $display("%0.1f ns: warm-up done, measuring %0d operations", $realtime, window);
    while (issue_order.size() < warm + window && cycle < 400000) @(posedge drive_clk);
    if (issue_order.size() < warm + window) fail("workload stalled");
    else begin
      end_cycle = issue_cycle_of[issue_order[warm + window - 1]];
      for (int i = warm; i < warm + window; i++) tile_sum += popcount(model.issue_path_of[issue_order[i]]);
      read_reg(REG_CAPABILITY, capability);
      $display("FIGURE cycles_per_op %0.2f", real'(end_cycle - start_cycle) / window);
      $display("FIGURE engines %0d", capability[7:0]);
      $display("FIGURE path_tiles %0.2f", real'(tile_sum) / window);
      $display("FIGURE cycles %0d", end_cycle - start_cycle);
      if (capability[7:0] != ENGINES)
        fail($sformatf("CAPABILITY.engines reads %0d, the bench is built for %0d engines", capability[7:0], ENGINES));
    end
    read_reg(REG_RETRIES, retries);
    $display("workload: RETRIES %0d", retries);
    wait_drained(40000);
    tick_period = 0;
    core_cycles(40);
    check_counters("workload end");
  endtask

  // every register, response rules, strobes and channel order
  task automatic test_axi();
    bit [31:0] data;
    int resp;

    bring_up();

    $display("%0.1f ns: read-only and reset values", $realtime);
    expect_reg(REG_CAPABILITY, CAPABILITY_VALUE, '1, "CAPABILITY");
    expect_reg(REG_CONTROL, 32'h1, 32'h1, "CONTROL after enable");
    expect_reg(REG_COMMAND, 32'h0, '1, "COMMAND reads zero");
    check_counters("after bring-up");
    for (int w = 0; w < 16; w++) begin
      bit [31:0] word = '0;
      for (int i = 0; i < 16; i++) word[2*i +: 2] = layout_code[16 * w + i];
      expect_reg(REG_TILE_MAP + 12'(4 * w), word, '1, $sformatf("TILE_MAP[%0d]", w));
    end

    $display("%0.1f ns: address bits 1:0 and unused register bits", $realtime);
    expect_reg(REG_CAPABILITY + 12'h1, CAPABILITY_VALUE, '1, "CAPABILITY at offset 1");
    expect_reg(REG_CAPABILITY + 12'h3, CAPABILITY_VALUE, '1, "CAPABILITY at offset 3");
    write_reg(REG_CONTROL + 12'h2, 32'hFFFF_FFFF);
    expect_reg(REG_CONTROL, 32'h1, '1, "CONTROL after writing all ones");
    axi_read(REG_PATCH, data, resp);
    if (resp != RESP_SLVERR || data != 0) fail($sformatf("PATCH read while enabled: resp %0d data %h", resp, data));

    $display("%0.1f ns: unmapped addresses", $realtime);
    for (int i = 0; i < 7; i++) begin
      bit [11:0] unmapped [7] = '{12'h02C, 12'h038, 12'h0FC, 12'h140, 12'h3FC, 12'h600, 12'hFFC};
      bit [11:0] address = unmapped[i];
      axi_read(address, data, resp);
      if (resp != RESP_SLVERR || data != 0) fail($sformatf("read of unmapped %h: resp %0d data %h", address, resp, data));
      axi_write(address, 32'hFFFF_FFFF, resp);
      if (resp != RESP_SLVERR) fail($sformatf("write to unmapped %h: resp %0d", address, resp));
    end

    $display("%0.1f ns: writes refused while enabled", $realtime);
    axi_write(REG_TILE_MAP + 12'h8, 32'hFFFF_FFFF, resp);
    if (resp != RESP_SLVERR) fail($sformatf("tile-map write while enabled: resp %0d", resp));
    axi_write(REG_PATCH + 12'h10, 32'h0, resp);
    if (resp != RESP_SLVERR) fail($sformatf("patch write while enabled: resp %0d", resp));
    axi_write(REG_COMMAND, 32'h1, resp);
    if (resp != RESP_SLVERR) fail($sformatf("ring clear while enabled: resp %0d", resp));
    send(op(3'd7, 1, 2));
    wait_drained();
    core_cycles(50);
    axi_write(REG_COMMAND, 32'h3, resp);
    if (resp != RESP_SLVERR) fail($sformatf("ring clear with error clear while enabled: resp %0d", resp));
    expect_reg(REG_STATUS, 32'h20, 32'h20, "illegal bit kept after a refused ring clear");
    begin
      bit [31:0] word = '0;
      for (int i = 0; i < 16; i++) word[2*i +: 2] = layout_code[32 + i];
      expect_reg(REG_TILE_MAP + 12'h8, word, '1, "TILE_MAP[2] kept after refused write");
    end

    $display("%0.1f ns: traffic, then counters", $realtime);
    send(op(OP_MERGE, 4, 6, 0, 1));
    send(op(OP_SPLIT, 5));
    send(op(OP_MEASURE, 6));
    send(op(OP_INJECT, 8, 0, 1, 0, 48));
    send(op(OP_MERGE, 3, 3));
    wait_drained();
    send_ticks(5);
    check_counters("after traffic");

    $display("%0.1f ns: strobes and channel order while disabled", $realtime);
    disable_and_wait_idle();
    expect_reg(REG_CONTROL, 32'h0, 32'h1, "CONTROL after disable");
    for (int q = 0; q < 128; q += 9)
      expect_reg(REG_PATCH + 12'(4 * q), {22'd0, layout_patch[q]}, '1, $sformatf("PATCH[%0d]", q));
    expect_reg(REG_PATCH + 12'h10, {22'd0, layout_patch[4]}, '1, "PATCH[4] kept after refused write");
    for (int s = 0; s < 15; s++) begin
      axi_write(REG_TILE_MAP + 12'h3C, 32'h5555_5555, resp, 4'(s));
      if (resp != RESP_SLVERR) fail($sformatf("tile-map write with strobe %b: resp %0d", 4'(s), resp));
      axi_write(REG_PATCH + 12'h1FC, 32'h0000_02AA, resp, 4'(s));
      if (resp != RESP_SLVERR) fail($sformatf("patch write with strobe %b: resp %0d", 4'(s), resp));
    end
    begin
      bit [31:0] word = '0;
      for (int i = 0; i < 16; i++) word[2*i +: 2] = layout_code[240 + i];
      expect_reg(REG_TILE_MAP + 12'h3C, word, '1, "TILE_MAP[15] kept after partial strobes");
    end
    expect_reg(REG_PATCH + 12'h1FC, {22'd0, layout_patch[127]}, '1, "PATCH[127] kept after partial strobes");
    axi_write(REG_CONTROL, 32'h1, resp, 4'b1110);
    if (resp != RESP_SLVERR) fail("CONTROL write with partial strobe accepted");
    expect_reg(REG_CONTROL, 32'h0, 32'h1, "CONTROL kept after partial strobe");
    for (int order = 0; order < 3; order++) begin
      bit [31:0] value = 32'h1234_5678 ^ (order * 32'h0F0F_0F0F);
      axi_write(REG_TILE_MAP + 12'h3C, value, resp, 4'hF, order);
      if (resp != RESP_OKAY) fail($sformatf("tile-map write, channel order %0d: resp %0d", order, resp));
      expect_reg(REG_TILE_MAP + 12'h3C, value, '1, $sformatf("TILE_MAP[15], channel order %0d", order));
      axi_write(REG_PATCH + 12'h1FC, value, resp, 4'hF, order);
      if (resp != RESP_OKAY) fail($sformatf("patch write, channel order %0d: resp %0d", order, resp));
      expect_reg(REG_PATCH + 12'h1FC, value & 32'h3FF, '1, $sformatf("PATCH[127], channel order %0d", order));
    end
    begin
      bit [31:0] word = '0;
      for (int i = 0; i < 16; i++) word[2*i +: 2] = layout_code[240 + i];
      write_reg(REG_TILE_MAP + 12'h3C, word);
      write_reg(REG_PATCH + 12'h1FC, {22'd0, layout_patch[127]});
    end

    $display("%0.1f ns: every tile-map bit set and cleared", $realtime);
    for (int w = 0; w < 16; w++) begin
      bit [31:0] word = '0;
      for (int i = 0; i < 16; i++) word[2*i +: 2] = layout_code[16 * w + i];
      write_reg(REG_TILE_MAP + 12'(4 * w), ~word);
      expect_reg(REG_TILE_MAP + 12'(4 * w), ~word, '1, $sformatf("TILE_MAP[%0d] inverted", w));
      write_reg(REG_TILE_MAP + 12'(4 * w), word);
      expect_reg(REG_TILE_MAP + 12'(4 * w), word, '1, $sformatf("TILE_MAP[%0d] restored", w));
    end

    $display("%0.1f ns: writes to read-only registers get SLVERR and change nothing", $realtime);
    for (int a = 0; a <= 12'h034; a += 4) begin
      if (a == REG_CONTROL || a == REG_COMMAND || a == 12'h02C) continue;
      axi_write(12'(a), 32'hFFFF_FFFF, resp);
      if (resp != RESP_SLVERR) fail($sformatf("write to read-only %h: resp %0d", a, resp));
    end
    expect_reg(REG_CAPABILITY, CAPABILITY_VALUE, '1, "CAPABILITY after write");
    check_counters("after writes to read-only registers");

    $display("%0.1f ns: error clear and ring clear while disabled", $realtime);
    expect_reg(REG_STATUS, 32'h1, 32'h7, "STATUS idle and stopped");
    write_reg(REG_COMMAND, 32'h2);
    model.error_clear();
    write_reg(REG_COMMAND, 32'h1);
    model.ring_clear();
    expect_reg(REG_STATUS, 32'h4, 32'h4, "init_busy during ring clear");
    core_cycles(100);
    expect_reg(REG_STATUS, 32'h1, 32'h3F, "STATUS after ring clear");
    check_counters("after error clear");

    $display("%0.1f ns: back-to-back writes are acted on in order", $realtime);
    for (int i = 0; i < 6; i++) write_reg(REG_PATCH + 12'h1F8, 32'(i));
    expect_reg(REG_PATCH + 12'h1F8, 32'd5, '1, "last of back-to-back writes");
    model.write_patch(126, 10'd5);
    write_reg(REG_PATCH + 12'h1F8, 32'h0);
    model.write_patch(126, 10'd0);

    $display("%0.1f ns: random response delays", $realtime);
    axi_random_delay = 1'b1;
    for (int i = 0; i < 30; i++) begin
      int q = 64 + $urandom_range(60);
      bit [9:0] entry = 10'($urandom) & 10'h1FF;
      write_reg(REG_PATCH + 12'(4 * q), {22'd0, entry});
      model.write_patch(q, entry);
      expect_reg(REG_PATCH + 12'(4 * q), {22'd0, entry}, '1, "PATCH with random delays");
      expect_reg(REG_CAPABILITY, CAPABILITY_VALUE, '1, "CAPABILITY with random delays");
    end
    axi_random_delay = 1'b0;
    enable_scheduler();
    send(op(OP_MERGE, 1, 4, 1, 0));
    wait_drained();
    check_counters("after re-enable");

    test_idle_at_turn_on();
    test_rebuild_at_turn_on();
    test_dispatch_at_rebuild();
  endtask

  // ---------------------------------------------------------------------------
  // STATUS and dispatch in the first cycle of the enable copy

  // Two patches seven tiles apart on row 2 of an all-routing map
  function automatic void turn_on_layout();
    clear_layout();
    place(0, 2, 2, 1'b0);
    place(1, 2, 9, 1'b0);
  endfunction

  // Poll STATUS as bring-up does, until the copy is on and no rebuild runs
  task automatic wait_running(input string what);
    bit [31:0] status;
    int polls = 0;
    do begin
      read_reg(REG_STATUS, status);
      polls++;
    end while (!(status[1] && !status[2]) && polls < 40);
    if (!(status[1] && !status[2]))
      fail($sformatf("%s: STATUS %h after %0d polls, expected running 1 and init_busy 0", what, status, polls));
  endtask

  task automatic clear_enable();
    write_reg(REG_CONTROL, 32'h0);
    model.cfg_enable = 1'b0;
    model.disable_scheduler();
  endtask

  // A merge that the issue buffer holds while the copy waits to turn on, taken a set number of cycles after the
  // edge that takes the address of a STATUS read
  task automatic idle_round(input int offset, output bit [31:0] word, output bit reached);
    bit [63:0] merge = op(OP_MERGE, 0, 1);
    int tag = merge[23:0];
    bit [31:0] status;
    int waited = 0;
    bit seen;

    reached = 1'b0;
    ready_percent = 0;
    send(merge);
    while (!(issue_valid === 1'b1 && issue_header[23:0] == 24'(tag)) && waited < 1000) begin
      @(posedge drive_clk);
      waited++;
    end
    if (waited >= 1000) begin
      fail("idle at turn-on: case not reached, the merge was never offered");
      ready_percent = 100;
      return;
    end

    // enable again behind the offered merge
    clear_enable();
    enable_scheduler();
    read_reg(REG_STATUS, status);
    if (status[2:0] != 3'b000)
      fail($sformatf("idle at turn-on: STATUS reads %h while the merge is offered, expected idle 0, running 0 and init_busy 0",
                     status));

    // read STATUS with the transfer timed from its address edge
    status_taken.delete();
    status_watch = 1'b1;
    ready_after_status = offset;
    read_reg(REG_STATUS, word);
    status_watch = 1'b0;
    ready_after_status = -1;
    wait_issued(tag, 200, seen);
    ready_percent = 100;
    if (!seen) fail("idle at turn-on: merge not issued once issue_ready rose");
    else if (status_taken.size() != 1 || ready_raised_cycle != status_taken[0] + offset
             || issue_cycle_of[tag] != ready_raised_cycle + 1)
      fail($sformatf("idle at turn-on: case not reached, the merge was not taken at address edge + %0d", offset));
    else reached = 1'b1;
    if (word[0] && word[1])
      fail($sformatf("idle at turn-on: STATUS reads %h with the merge taken at address edge + %0d, expected idle 0 with running 1",
                     word, offset));
    wait_running("idle at turn-on: after the merge left");
  endtask

  // Issue buffer draining into a pending enable. The transfer moves one cycle later each round until the read
  // sees the copy still off, so the round before took its word in the first cycle of the copy. The read samples
  // on one phase of cfg_clk only, so a transfer at the address edge itself can miss that cycle.
  localparam int IDLE_OFFSETS = 6;

  task automatic test_idle_at_turn_on();
    bit [1:0] old_code [256];
    bit [9:0] old_patch [128];
    bit [31:0] word = '0;
    bit [31:0] at_turn_on;
    bit reached;
    int offset = 0;
    int errors_before = bench_errors + model.errors;

    $display("%0.1f ns: idle at turn-on: STATUS read while the issue buffer empties into a pending enable", $realtime);
    old_code = layout_code;
    old_patch = layout_patch;
    turn_on_layout();
    change_layout(old_code, old_patch);
    wait_running("idle at turn-on: after the layout");

    do begin
      at_turn_on = word;
      idle_round(offset, word, reached);
      $display("%0.1f ns: idle at turn-on: merge taken at address edge + %0d, STATUS %h", $realtime, offset, word);
      offset++;
    end while (reached && word[1] && offset < IDLE_OFFSETS);
    if (!reached) return;
    if (word[1] || offset == 1)
      fail($sformatf("idle at turn-on: case not reached, running %0d with the merge taken at address edge + %0d", word[1],
                     offset - 1));
    else if (bench_errors + model.errors == errors_before)
      $display("%0.1f ns: idle at turn-on: STATUS %h in the first cycle of the copy, pass", $realtime, at_turn_on);
  endtask

  // Enable during a rebuild that a cleared enable left running, after a PATCH write and reads. The STATUS reads
  // start a given number of cfg_clk cycles after the enable and run until two after the first with running 1.
  // Positions are core cycles from the address edge of the STATUS read that shows the first rebuild.
  localparam int TURN_ON_READS = 16;
  localparam int TURN_ON_DELAYS = 8;

  task automatic rebuild_round(input int patch_reads, input int delay, output longint off_at, output longint on_at);
    bit [31:0] status, data;
    bit [31:0] words [$];
    int resp;
    int first_on = -1;

    off_at = -1;
    on_at = -1;
    disable_and_wait_idle();
    status_taken.delete();
    status_watch = 1'b1;

    // leave a rebuild running
    write_reg(REG_PATCH, {22'd0, model.patch_entry[0]});
    model.write_patch(0, model.patch_entry[0]);
    enable_scheduler();
    clear_enable();
    read_reg(REG_STATUS, status);
    if (status[2:0] != 3'b101) begin
      if (!status[2]) fail($sformatf("rebuild at turn-on: case not reached, STATUS %h after the enable, expected init_busy",
                                     status));
      else fail($sformatf("rebuild at turn-on: STATUS reads %h with the enable cleared during the rebuild, expected idle 1, running 0 and init_busy 1",
                          status));
      status_watch = 1'b0;
      wait_running("rebuild at turn-on: after the rebuild");
      return;
    end

    // meet the rebuild with PATCH accesses
    axi_write(REG_PATCH + 12'h4, {22'd0, model.patch_entry[1]}, resp);
    if (resp != RESP_OKAY) fail($sformatf("rebuild at turn-on: PATCH[1] write during the rebuild: response %0d, expected OKAY",
                                          resp));
    else model.write_patch(1, model.patch_entry[1]);
    for (int q = 2; q < 2 + patch_reads; q++) begin
      axi_read(REG_PATCH + 12'(4 * q), data, resp);
      if (resp != RESP_OKAY || data != {22'd0, model.patch_entry[q]})
        fail($sformatf("rebuild at turn-on: PATCH[%0d] read during the rebuild: response %0d data %h, expected OKAY and %h",
                       q, resp, data, {22'd0, model.patch_entry[q]}));
    end

    // enable, then read STATUS back to back
    enable_scheduler();
    core_cycles(2 * delay);
    while (words.size() < TURN_ON_READS && (first_on < 0 || words.size() < first_on + 3)) begin
      read_reg(REG_STATUS, status);
      if (status[1] && first_on < 0) first_on = words.size();
      words.push_back(status);
    end
    status_watch = 1'b0;

    // A rebuild lasts about 130 cycles, so it covers these reads once the copy is on.
    foreach (words[i])
      if (words[i][1] && (words[i][0] || !words[i][2]))
        fail($sformatf("rebuild at turn-on: STATUS read %0d after the enable reads %h, expected idle 0 and init_busy 1 with running 1",
                       i + 1, words[i]));
    if (first_on > 0 && !words[0][1] && words[0][2] && status_taken.size() == words.size() + 1) begin
      off_at = status_taken[first_on] - status_taken[0];
      on_at = status_taken[first_on + 1] - status_taken[0];
    end
    wait_running("rebuild at turn-on: after the second rebuild");
  endtask

  task automatic test_rebuild_at_turn_on();
    int errors_before = bench_errors + model.errors;

    $display("%0.1f ns: rebuild at turn-on: STATUS reads back to back across an enable that meets a rebuild", $realtime);

    // Each PATCH read delays the rebuild by a cycle, so four and five reads put the turn-on at both phases of
    // cfg_clk. The delays step the reads by a cfg_clk cycle until the last read that shows the copy off and the
    // first that shows it on, over all rounds, lie one cfg_clk cycle apart.
    for (int patch_reads = 4; patch_reads <= 5; patch_reads++) begin
      longint last_off = -1;
      longint first_on = -1;
      int rounds = 0;
      while (rounds < TURN_ON_DELAYS && !(last_off >= 0 && first_on == last_off + 2)) begin
        longint off_at, on_at;
        rebuild_round(patch_reads, rounds, off_at, on_at);
        rounds++;
        if (off_at < 0) continue;
        if (off_at > last_off) last_off = off_at;
        if (first_on < 0 || on_at < first_on) first_on = on_at;
      end
      if (!(last_off >= 0 && first_on == last_off + 2))
        fail($sformatf("rebuild at turn-on: case not reached, with %0d PATCH reads the copy turned on between reads at %0d and %0d after %0d rounds",
                       patch_reads, last_off, first_on, rounds));
      else
        $display("%0.1f ns: rebuild at turn-on: %0d PATCH reads, copy turned on between reads at %0d and %0d, %0d rounds",
                 $realtime, patch_reads, last_off, first_on, rounds);
    end
    if (bench_errors + model.errors == errors_before)
      $display("%0.1f ns: rebuild at turn-on: idle 0 and init_busy 1 in every read with running 1, pass", $realtime);
  endtask

  // A merge waits in the window while an enable starts a rebuild and is cleared again. Qubit 1 then moves
  // from tile 0x29 to 0x39, after the sweep has read its entry, so the merge crosses tile 0x29 only if the next
  // enable rebuilds the map.
  task automatic test_dispatch_at_rebuild();
    bit [63:0] merge;
    bit [9:0] moved = {1'b1, 1'b0, 8'h39};
    bit [31:0] status, data;
    longint slot;
    tiles_t path;
    int retries;
    int resp;
    int polls = 0;
    bit seen;
    int errors_before = bench_errors + model.errors;

    $display("%0.1f ns: dispatch at rebuild: a merge waits in the window while an enable meets a rebuild", $realtime);
    disable_and_wait_idle();
    merge = op(OP_MERGE, 0, 1);
    send(merge);
    wait_sent();
    do begin
      read_reg(REG_STATUS, status);
      polls++;
    end while (status[20:16] != 1 && polls < 10);
    if (status[20:16] != 1) begin
      fail($sformatf("dispatch at rebuild: case not reached, STATUS %h, expected one window entry", status));
      return;
    end

    // leave a rebuild running
    write_reg(REG_PATCH, {22'd0, model.patch_entry[0]});
    model.write_patch(0, model.patch_entry[0]);
    enable_scheduler();
    clear_enable();
    read_reg(REG_STATUS, status);
    if (!status[2]) begin
      fail($sformatf("dispatch at rebuild: case not reached, STATUS %h after the enable, expected init_busy", status));
      return;
    end
    if (status[2:0] != 3'b101 || status[20:16] != 1)
      fail($sformatf("dispatch at rebuild: STATUS reads %h during the rebuild, expected idle 1, running 0, init_busy 1 and one window entry",
                     status));

    // move qubit 1 during the rebuild
    axi_write(REG_PATCH + 12'h4, {22'd0, moved}, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("dispatch at rebuild: PATCH[1] write during the rebuild: response %0d, expected OKAY", resp));
    else model.write_patch(1, moved);
    axi_read(REG_PATCH + 12'h4, data, resp);
    if (resp != RESP_OKAY || data != {22'd0, moved})
      fail($sformatf("dispatch at rebuild: PATCH[1] read after the write: response %0d data %h, expected OKAY and %h", resp,
                     data, {22'd0, moved}));
    read_reg(REG_STATUS, status);
    if (!status[2])
      fail($sformatf("dispatch at rebuild: case not reached, STATUS %h after the PATCH accesses, expected init_busy",
                     status));

    // enable and place the merge
    enable_scheduler();
    if (model.predict(merge, -1, slot, path, retries) != OUTCOME_ISSUE || retries != 0)
      fail("dispatch at rebuild: the model does not place the merge at once");
    else if (model.patch_entry[1] == moved && !path[8'h29])
      fail("dispatch at rebuild: the merge's path does not cross tile 0x29");
    wait_issued(merge[23:0], 2000, seen);
    if (!seen) fail("dispatch at rebuild: merge not issued after the next enable");
    else if (model.issue_slot_of[merge[23:0]] != slot)
      fail($sformatf("dispatch at rebuild: merge issued in slot %0d, expected %0d", model.issue_slot_of[merge[23:0]], slot));
    else if (bench_errors + model.errors == errors_before)
      $display("%0.1f ns: dispatch at rebuild: idle 1 during the rebuild, PATCH[1] moved, merge on tile 0x39, pass",
               $realtime);
    check_counters("after the turn-on cases");
  endtask

  // boundary sides, injects, moves, splits, measures and illegal operations
  task automatic test_sides();
    int qubits = 28;

    bring_up();
    $display("%0.1f ns: boundary sides on the directed layout", $realtime);
    for (int combination = 0; combination < 4; combination++) begin
      run_op(op(OP_MERGE, 0, 4, combination[0], combination[1]), $sformatf("merge 0-4 bases %b", 2'(combination)));
      run_op(op(OP_MERGE, 13, 10, combination[0], combination[1]), $sformatf("merge 13-10 bases %b", 2'(combination)));
      run_op(op(OP_MERGE, 7, 8, combination[0], combination[1]), $sformatf("merge 7-8 bases %b", 2'(combination)));
      run_op(op(OP_INJECT, 14, 0, combination[0], 0, 48), "inject 14 from port 48");
    end
    run_op(op(OP_SPLIT, 5), "split 5");
    run_op(op(OP_MEASURE, 6), "measure 6");
    run_op(op(OP_MEASURE, 6, 77, 1, 1, 200), "measure 6 with unused fields set");

    $display("%0.1f ns: illegal operations", $realtime);
    run_op(op(3'd5, 4, 5), "opcode 5");
    run_op(op(3'd6, 4, 5), "opcode 6");
    run_op(op(3'd7, 4, 5), "opcode 7");
    run_op(op(OP_MERGE, 4, 4), "merge of a qubit with itself");
    run_op(op(OP_MERGE, 4, 40), "merge with an invalid second qubit");
    run_op(op(OP_MERGE, 40, 4), "merge with an invalid first qubit");
    run_op(op(OP_INJECT, 41, 0, 0, 0, 48), "inject to an invalid qubit");
    run_op(op(OP_MOVE, 42, 0, 0, 0, 34), "move of an invalid qubit");
    run_op(op(OP_MOVE, 4, 0, 0, 0, 48), "move onto a port");
    run_op(op(OP_MOVE, 4, 0, 0, 0, 163), "move onto a reserved tile");
    run_op(op(OP_MOVE, 4, 0, 0, 0, 8), "move onto a defective tile");
    run_op(op(OP_MERGE, 4, 6, 1, 0), "merge on qubits of earlier illegal operations");
    check_counters("after illegal operations");
    write_reg(REG_COMMAND, 32'h2);
    model.error_clear();
    check_counters("after error clear");

    $display("%0.1f ns: random layouts, one operation at a time", $realtime);
    for (int layout = 0; layout < 3; layout++) begin
      disable_and_wait_idle();
      random_layout(qubits, 8 + 6 * layout);
      load_layout();
      for (int i = 0; i < 40; i++) begin
        int pick = $urandom_range(99);
        int a = $urandom_range(qubits - 1);
        int b = $urandom_range(qubits - 1);
        bit [1:0] basis = 2'($urandom_range(3));
        int tile = $urandom_range(255);
        if (pick < 55 && a != b) run_op(op(OP_MERGE, a, b, basis[0], basis[1]), "random merge");
        else if (pick < 70) begin
          int port = -1;
          for (int t = 0; t < 256; t++) if (layout_code[(tile + t) % 256] == 2'd1 && port < 0) port = (tile + t) % 256;
          if (port >= 0) run_op(op(OP_INJECT, a, 0, basis[0], 0, port), "random inject");
        end else if (pick < 82) begin
          int dest = -1;
          for (int t = 0; t < 256; t++) begin
            int candidate = (tile + t) % 256;
            if (dest < 0 && layout_code[candidate] == 2'd0 && !model.patch_map[candidate]) dest = candidate;
          end
          run_op(op(OP_MOVE, a, 0, 0, 0, dest), "random move");
        end else if (pick < 91) run_op(op(OP_SPLIT, a), "random split");
        else run_op(op(OP_MEASURE, a), "random measure");
        if ($urandom_range(3) == 0) send_ticks($urandom_range(1, 3));
      end
      $display("%0.1f ns: concurrent merges on random layout %0d", $realtime, layout);
      send_ticks(70);
      tick_period = 37;
      for (int i = 0; i < 40; i++) begin
        int a = $urandom_range(qubits - 1);
        int b = (a + 1 + $urandom_range(qubits - 2)) % qubits;
        bit [1:0] basis = 2'($urandom_range(3));
        bit [63:0] probe = make_instr(OP_MERGE, 7'(a), 7'(b), basis[0], basis[1], 8'd0, 24'd0);
        tiles_t path;

        // only merges that an empty row can route, so none is retired
        if (model.expected_path(probe, model.head + 1000, '0, path)) send(op(OP_MERGE, a, b, basis[0], basis[1]));
      end
      wait_drained(40000);
      tick_period = 0;

      // a search that sees no tick sets the lead back to 0, as the exact predictions assume
      send(op(OP_MEASURE, 0));
      wait_drained();
      send_ticks(70);
      check_counters($sformatf("random layout %0d", layout));
    end
  endtask

  // scoreboard, head distance and horizon
  task automatic test_slots();
    bit [31:0] retries_before;
    bit seen;
    int tag;

    bring_up();

    $display("%0.1f ns: R1, a qubit idle for more than 128 ticks", $realtime);
    run_op(op(OP_MERGE, 4, 6), "merge 4-6 before the idle time");
    send_ticks(135);
    run_op(op(OP_MERGE, 5, 10), "merge 5-10 during the idle time");
    send_ticks(60);
    run_op(op(OP_MERGE, 4, 6), "merge 4-6 after 195 idle ticks");
    send_ticks(130);
    run_op(op(OP_SPLIT, 4), "split 4 after 130 more ticks");

    $display("%0.1f ns: S4 and S5, chain of splits to the horizon", $realtime);
    for (int i = 0; i < 62; i++) run_op(op(OP_SPLIT, 14), $sformatf("split 14 number %0d", i));
    run_op(op(OP_MEASURE, 14), "measure 14 past the horizon waits for a tick");
    send_ticks(70);

    $display("%0.1f ns: R7, fill the gap tile in every slot, then retry at the horizon", $realtime);
    for (int i = 0; i < 62; i++) run_op(op(OP_MERGE, 2, 3), $sformatf("merge 2-3 number %0d", i));
    run_op(op(OP_MERGE, 0, 1), "merge 0-1 through the filled gap");
    test_parked_engines();
    send_ticks(70);
    check_counters("after the horizon cases");
    test_retry_engines();

    $display("%0.1f ns: R8, inject collisions on one port", $realtime);
    run_op(op(OP_INJECT, 14, 0, 0, 0, 48), "first inject from port 48");
    run_op(op(OP_INJECT, 4, 0, 0, 0, 48), "second inject collides on the port");
    run_op(op(OP_INJECT, 6, 0, 1, 0, 48), "third inject collides twice");
    send_ticks(70);

    test_parked_wake();

    $display("%0.1f ns: R8, adjacent merge in a full ring after core reset", $realtime);
    pulse_core_reset(6);
    wait_init();
    disable_and_wait_idle();
    enable_scheduler();
    run_op(op(OP_MERGE, 7, 8), "adjacent merge collides in every slot");
    run_op(op(OP_MERGE, 0, 4, 1, 0), "merge with no free row waits");
    send_ticks(70);
    check_counters("after the full ring");

    // Each qubit q gets a slot far ahead through a merge that its neighbour's chain pushes, while its own
    // tile stays free in the earlier slots. An operation that reads or keeps a stale entry then lands
    // early, which the model's earliest-slot check catches.
    // Every new search passes the slots that the other engines search, so the entries drift outwards, and
    // with five engines they reach the horizon before the sweep ends. Ticks are therefore sent for the
    // operations that wait there.
    $display("%0.1f ns: every scoreboard entry written through qubit_a and read through both operands", $realtime);
    disable_and_wait_idle();
    full_layout();
    load_layout();
    horizon_tick_count = 0;
    horizon_ticks = 1'b1;
    for (int phase = 0; phase < 4; phase++) begin
      for (int q = phase; q < 128; q += 4) begin
        int neighbour = q ^ 1;
        repeat (3) send(op(OP_SPLIT, neighbour));
        send(op(OP_MERGE, q, neighbour));
        send(op(OP_MERGE, q ^ 2, q));
        send(op(OP_MEASURE, q));
      end
      wait_drained();
      send_ticks(3);
    end

    $display("%0.1f ns: every scoreboard entry written through qubit_b", $realtime);
    for (int phase = 0; phase < 2; phase++) begin
      for (int q = phase; q < 128; q += 2) begin
        repeat (3) send(op(OP_SPLIT, q ^ 1));
        send(op(OP_MERGE, q ^ 1, q));
        send(op(OP_MEASURE, q));
      end
      wait_drained();
      send_ticks(3);
    end

    $display("%0.1f ns: a tick leaves every entry that is still ahead of the head", $realtime);
    for (int q = 0; q < 128; q++) repeat (3) send(op(OP_SPLIT, q));
    wait_drained();
    send_ticks(1);
    for (int q = 0; q < 128; q++) send(op(OP_MEASURE, q));
    wait_drained();
    horizon_ticks = 1'b0;
    if (horizon_tick_count > 0)
      $display("%0.1f ns: ticks sent for operations that waited at the horizon: %0d", $realtime, horizon_tick_count);
    check_counters("after the scoreboard sweep");

    // the unused qubit_b field of a split must leave that qubit's entry alone
    $display("%0.1f ns: splits with the unused qubit_b field naming the next qubit", $realtime);
    send_ticks(70);
    for (int q = 0; q < 128; q++)
      run_op(op(OP_SPLIT, q, (q + 1) % 128, 1, 1, 255), $sformatf("split %0d naming qubit %0d", q, (q + 1) % 128));
    send_ticks(70);
    check_counters("after the unused-field splits");

    // Each qubit as qubit_b of a merge with its neighbour, one at a time at an exact slot, at two heads
    // 32 slots apart so that every entry is read through both ports with bit 5 of its slot clear
    $display("%0.1f ns: every scoreboard entry read through qubit_b at an exact slot", $realtime);
    for (int pass = 0; pass < 2; pass++) begin
      send_ticks(pass == 0 ? 4 : 32);
      for (int q = 0; q < 128; q++) begin
        bit [63:0] instr = op(OP_MERGE, q ^ 1, q);
        longint slot;
        tiles_t path;
        int retries;
        bit seen;
        if (model.predict(instr, -1, slot, path, retries) != OUTCOME_ISSUE) fail($sformatf("merge %0d-%0d has no slot", q ^ 1, q));
        send(instr);
        wait_issued(instr[23:0], 400, seen);
        if (!seen || model.issue_slot_of[int'(instr[23:0])] != slot)
          fail($sformatf("merge %0d-%0d in slot %0d, expected %0d", q ^ 1, q, model.issue_slot_of[int'(instr[23:0])], slot));
      end
    end
    send_ticks(70);
    check_counters("after the reads through qubit_b");
  endtask

  // After a core reset a measure fails in every fully occupied row and parks at the horizon. One tick
  // wakes it, at offsets from before its last retry to after it has parked. A parked retry starts again
  // a fixed time after the tick, so the last offsets must give the same latency to the issue.
  localparam int PARK_OFFSET = 440;

  task automatic test_parked_wake();
    longint latency [$];
    bit seen;

    $display("%0.1f ns: a measure parked at the horizon, woken by a tick at each offset", $realtime);
    for (int offset = PARK_OFFSET - 2; offset <= PARK_OFFSET + 4; offset++) begin
      bit [63:0] instr = op(OP_MEASURE, 6);
      int tag = instr[23:0];
      longint head_before;
      pulse_core_reset(4);
      wait_init();
      disable_and_wait_idle();
      enable_scheduler();
      head_before = model.head;
      send(instr);
      wait_sent();
      while (cycle < accept_cycle_of[tag] + offset) @(posedge drive_clk);
      tick_requests = 1;
      wait_issued(tag, 3000, seen);
      if (!seen) fail($sformatf("offset %0d: parked measure not issued after the tick", offset));
      else begin
        if (model.issue_slot_of[tag] != head_before + 64)
          fail($sformatf("offset %0d: parked measure in slot %0d, expected %0d", offset, model.issue_slot_of[tag],
                         head_before + 64));
        latency.push_back(issue_cycle_of[tag] - last_tick_cycle);
        $display("%0.1f ns: tick %0d cycles after the transfer, issue %0d cycles after the tick", $realtime,
                 last_tick_cycle - accept_cycle_of[tag], latency[$]);
      end
      while (tick_requests > 0 || tick) @(posedge drive_clk);
    end
    for (int i = latency.size() - 4; i < latency.size() - 1; i++)
      if (i >= 0 && latency[i] != latency[latency.size() - 1])
        fail($sformatf("parked retry issued %0d cycles after its tick, another %0d", latency[i],
                       latency[latency.size() - 1]));

  endtask

  // Two merges keep engines 0 and 1 busy while a merge through the gap fails in engine 2 in every slot
  // whose gap tile is taken. Each retry moves to the slot after its own failed one.
  task automatic test_retry_engines();
    bit [63:0] west [2];
    bit [63:0] through;
    longint head_before;
    longint expected;
    tiles_t path;
    int retries;

    $display("%0.1f ns: retries of a merge through the gap in engine 2", $realtime);
    send_ticks(70);
    send(op(OP_MEASURE, 6));
    wait_drained();
    for (int i = 0; i < 8; i++) begin
      send(op(OP_MERGE, 2, 3));
      wait_drained();
    end
    head_before = model.head;
    west[0] = op(OP_MERGE, 4, 5, 0, 0);
    west[1] = op(OP_MERGE, 14, 7, 0, 1);
    through = op(OP_MERGE, 0, 1, 0, 0);
    foreach (west[i])
      if (!model.expected_path(west[i], head_before + 2 + i, '0, path) || popcount(path) < 10)
        fail($sformatf("merge %h is not a long west merge", west[i]));
    if (model.predict(through, head_before + 4, expected, path, retries) != OUTCOME_ISSUE)
      fail("the merge through the gap has no slot");
    send(west[0]);
    send(west[1]);
    send(through);
    wait_drained();
    if (model.issue_slot_of[int'(through[23:0])] != expected)
      fail($sformatf("merge through the gap in slot %0d, expected %0d after %0d retries",
                     model.issue_slot_of[int'(through[23:0])], expected, retries));
    check_counters("after the retries in engine 2");
  endtask

  // The gap tile is taken in every slot up to the horizon. Merges 0-1 and 4-11 cross it in turn, each
  // behind k west merges so that it runs in engine k, and wait at the horizon. Once the west merges are
  // done, a tick 300 or 301 cycles after the transfer wakes the waiting merge alone, and both offsets
  // must give the same latency to the issue.
  task automatic test_parked_engines();
    bit [63:0] west [$];
    bit [63:0] pairs [2];
    int qubits [8] = '{5, 6, 7, 8, 10, 12, 13, 14};
    longint latency [2][2];
    bit seen;

    $display("%0.1f ns: a merge waiting at the horizon in engines 1 to %0d", $realtime, ENGINES - 1);
    pairs[0] = make_instr(OP_MERGE, 7'd0, 7'd1, 1'b0, 1'b0, 8'd0, 24'd0);
    pairs[1] = make_instr(OP_MERGE, 7'd4, 7'd11, 1'b0, 1'b0, 8'd0, 24'd0);
    for (int a = 0; a < 8 && west.size() < ENGINES - 1; a++)
      for (int b = 0; b < 8 && west.size() < ENGINES - 1; b++) begin
        bit [63:0] probe = make_instr(OP_MERGE, 7'(qubits[a]), 7'(qubits[b]), 1'b0, 1'b0, 8'd0, 24'd0);
        tiles_t path;
        bit used = 1'b0;
        foreach (west[i])
          if (west[i][60:54] == qubits[a] || west[i][53:47] == qubits[a] || west[i][60:54] == qubits[b] ||
              west[i][53:47] == qubits[b]) used = 1'b1;
        if (a == b || used) continue;
        if (model.expected_path(probe, model.head + 2, '0, path) && popcount(path) >= 10 && !path[136])
          west.push_back(probe);
      end
    if (west.size() < ENGINES - 1) fail("directed layout gives too few long west merges");

    // first use of merge 4-11 retries through every slot
    begin
      bit [63:0] first = pairs[1];
      bit [31:0] retries_before, retries;
      int polls = 0;
      first[23:0] = 24'(++next_tag);
      read_reg(REG_RETRIES, retries_before);
      send(first);
      do begin
        core_cycles(100);
        read_reg(REG_RETRIES, retries);
        polls++;
      end while (retries < retries_before + 62 && polls < 100);
      send_ticks(1);
      wait_issued(first[23:0], 1000, seen);
      if (!seen) fail("merge 4-11 through the filled gap not issued after the tick");
    end

    for (int engine = 1; engine < ENGINES && engine <= west.size(); engine++) begin
      for (int offset = 0; offset < 2; offset++)
        foreach (pairs[p]) begin
          bit [63:0] waiting = pairs[p];
          waiting[23:0] = 24'(++next_tag);
          for (int i = 0; i < engine; i++) begin
            bit [63:0] busy = west[i];
            busy[23:0] = 24'(++next_tag);
            send(busy);
          end
          send(waiting);
          wait_sent();
          while (cycle < accept_cycle_of[int'(waiting[23:0])] + 300 + offset) @(posedge drive_clk);
          tick_requests = 1;
          wait_issued(waiting[23:0], 1000, seen);
          if (!seen) fail($sformatf("engine %0d: waiting merge not issued after the tick", engine));
          else latency[p][offset] = issue_cycle_of[int'(waiting[23:0])] - last_tick_cycle;
          while (tick_requests > 0 || tick) @(posedge drive_clk);
          wait_drained();
        end
      $display("%0.1f ns: engine %0d: waiting merges issued %0d, %0d and %0d, %0d cycles after the tick", $realtime,
               engine, latency[0][0], latency[0][1], latency[1][0], latency[1][1]);
      foreach (pairs[p])
        if (latency[p][0] != latency[p][1])
          fail($sformatf("engine %0d: waiting merge issued %0d cycles after one tick, %0d after another", engine,
                         latency[p][0], latency[p][1]));
    end
  endtask

  // R2: a tick in every cycle of a search and commit, and late issue
  task automatic test_commit_tick();
    longint accept_cycle, latency;
    bit seen;
    int tag;
    bit [31:0] status;
    bit [31:0] retries_before, retries_after;
    int sent_back = 0;

    bring_up();

    $display("%0.1f ns: latency of one merge with no tick", $realtime);
    begin
      bit [63:0] instr = op(OP_MERGE, 0, 36, 0, 1);
      tag = instr[23:0];
      send(instr);
      accept_cycle = cycle;
      wait_issued(tag, 3000, seen);
      latency = issue_cycle_of[tag] - accept_cycle;
      $display("%0.1f ns: instruction to issue %0d cycles", $realtime, latency);
    end
    send_ticks(3);
    test_retry_lead();

    // A merge that the tick sends back retries once. Its retry is prepared from the lead that its own result
    // sets, so it starts at L = 3 from the new head, which is H + 4. The first offset that sends it back puts
    // the tick in the launch cycle, after the start was prepared. The search does not count that tick, so
    // this one retry may start at L = 2, in H + 3.
    $display("%0.1f ns: a tick at each offset across the search and commit", $realtime);
    read_reg(REG_RETRIES, retries_before);
    for (int offset = 0; offset <= latency + 3; offset++) begin
      bit [63:0] instr = op(OP_MERGE, 0, 36, 0, 1);
      longint head_before = model.head;
      tag = instr[23:0];
      send(instr);
      accept_cycle = cycle;
      while (cycle < accept_cycle + offset) @(posedge drive_clk);
      tick_requests = 1;
      wait_issued(tag, 3000, seen);
      read_reg(REG_RETRIES, retries_after);
      if (!seen) fail($sformatf("offset %0d: merge not issued", offset));
      else if (retries_after == retries_before) begin
        if (model.issue_slot_of[tag] != head_before + 2 && model.issue_slot_of[tag] != head_before + 3)
          fail($sformatf("offset %0d: slot %0d, expected %0d or %0d", offset, model.issue_slot_of[tag],
                         head_before + 2, head_before + 3));
      end else if (retries_after == retries_before + 1) begin
        sent_back++;
        $display("%0.1f ns: offset %0d: sent back once, retry in slot H + %0d", $realtime, offset,
                 model.issue_slot_of[tag] - head_before);
        if (!(sent_back == 1 && model.issue_slot_of[tag] == head_before + 3) && model.issue_slot_of[tag] != head_before + 4)
          fail($sformatf("offset %0d: sent back once, retry in slot %0d, expected %0d", offset,
                         model.issue_slot_of[tag], head_before + 4));
      end else fail($sformatf("offset %0d: %0d retries, expected at most 1", offset, retries_after - retries_before));
      retries_before = retries_after;
      while (tick_requests > 0 || tick) @(posedge drive_clk);
      send_ticks(1);
    end
    $display("%0.1f ns: tick sweep sent %0d merges back", $realtime, sent_back);
    if (sent_back == 0) fail("tick sweep sent no merge back");
    check_counters("after the tick sweep");

    $display("%0.1f ns: ticks %0d cycles apart at each offset across the search and commit", $realtime,
             MIN_TICK_SPACING);
    for (int offset = latency - 3 * MIN_TICK_SPACING; offset <= latency + 3; offset++) begin
      bit [63:0] instr = op(OP_MERGE, 0, 36, 0, 1);
      longint head_before = model.head;
      tag = instr[23:0];
      send(instr);
      accept_cycle = cycle;
      while (cycle < accept_cycle + offset) @(posedge drive_clk);
      tick_requests = 3;
      wait_issued(tag, 3000, seen);
      if (!seen) fail($sformatf("burst offset %0d: merge not issued", offset));
      else if (model.issue_slot_of[tag] < head_before + 2 || model.issue_slot_of[tag] > head_before + 5)
        fail($sformatf("burst offset %0d: slot %0d, expected %0d to %0d", offset, model.issue_slot_of[tag],
                       head_before + 2, head_before + 5));
      while (tick_requests > 0 || tick) @(posedge drive_clk);
      send_ticks(2);
    end
    check_counters("after the tick bursts");

    $display("%0.1f ns: a row cleared by the sweep serves the horizon slot", $realtime);
    send_ticks(3);
    for (int i = 0; i < 61; i++) run_op(op(OP_SPLIT, 0), $sformatf("split 0 number %0d", i));
    run_op(op(OP_MERGE, 0, 36, 0, 1), "merge 0-36 in the horizon slot");
    send_ticks(66);

    $display("%0.1f ns: one transfer per operation, issue_ready high and toggling", $realtime);
    begin
      bit [31:0] issued_before;
      read_reg(REG_ISSUED, issued_before);
      run_op(op(OP_MERGE, 3, 60, 1, 1), "merge 3-60 with issue_ready high");
      expect_reg(REG_ISSUED, issued_before + 1, '1, "ISSUED after one merge");
      ready_percent = -1;
      for (int i = 0; i < 12; i++) send(op(OP_MERGE, i, 63 - i, 1'(i), 1'(i + 1)));
      wait_drained();
      ready_percent = 100;
      expect_reg(REG_ISSUED, issued_before + 13, '1, "ISSUED with issue_ready toggling");
    end

    $display("%0.1f ns: issue_ready low across one tick is not late", $realtime);
    ready_percent = 0;
    begin
      bit [63:0] instr = op(OP_MERGE, 9, 20, 1, 0);
      tag = instr[23:0];
      send(instr);
      wait_sent();
      core_cycles(latency + 20);
      send_ticks(1);
      core_cycles(20);
      ready_percent = 100;
      wait_issued(tag, 100, seen);
      if (!seen) fail("operation not issued when issue_ready returned");
    end
    check_counters("after one tick of back-pressure");

    $display("%0.1f ns: issue_ready low until the slot is the head", $realtime);
    late_allowed = 1'b1;
    ready_percent = 0;
    begin
      bit [63:0] first = op(OP_MERGE, 9, 20, 1, 0);
      bit [63:0] second = op(OP_MERGE, 27, 45, 0, 0);
      send(first);
      send(second);
      wait_sent();
      core_cycles(2 * latency + 20);
      send_ticks(2);
      core_cycles(20);
      ready_percent = 100;
      wait_drained();
    end
    begin
      int late_before = model.count_late;
      bit [63:0] lone = op(OP_MERGE, 9, 20, 1, 0);
      $display("%0.1f ns: issue_ready low until the head passes the slot of a lone operation", $realtime);
      ready_percent = 0;
      send(lone);
      wait_sent();
      core_cycles(latency + 20);
      send_ticks(10);
      ready_percent = 100;
      wait_drained();
      if (model.count_late != late_before + 1) fail("bench did not make the lone operation late");
      check_counters("after a lone late issue");
    end
    late_allowed = 1'b0;
    if (model.count_late == 0) fail("bench did not make a late issue");
    check_counters("after late issue");
    read_reg(REG_STATUS, status);
    if (!status[4]) fail("late-issue bit not set");
    write_reg(REG_COMMAND, 32'h2);
    model.error_clear();
    check_counters("after error clear");

    $display("%0.1f ns: random issue_ready with ticks", $realtime);
    ready_percent = 70;
    tick_period = 37;
    for (int i = 0; i < 60; i++) begin
      int a = $urandom_range(63);
      int b = (a + 1 + $urandom_range(62)) % 64;
      send(op(OP_MERGE, a, b, 1'($urandom_range(1)), 1'($urandom_range(1))));
    end
    wait_drained();
    tick_period = 0;
    ready_percent = 100;
    core_cycles(50);
    check_counters("after random back-pressure");

    test_burst();
    test_horizon_retry();
    test_reset_at_result(latency, reset_offset);
  endtask

  // Merges of 10 or more tiles on the lattice, sorted by length, on distinct qubits
  function automatic void long_merges(input int count, input bit [63:0] skip, output bit [63:0] merges [$],
                                     input int longest = 26);
    bit used [64];
    merges.delete();
    foreach (used[q]) used[q] = skip[q];
    for (int length = longest; length >= 10 && merges.size() < count; length--)
      for (int a = 0; a < 64 && merges.size() < count; a++)
        for (int b = 0; b < 64 && merges.size() < count; b++)
          for (int basis = 0; basis < 4; basis++) begin
            bit [63:0] probe = make_instr(OP_MERGE, 7'(a), 7'(b), basis[0], basis[1], 8'd0, 24'd0);
            tiles_t path;
            if (a == b || used[a] || used[b]) continue;
            if (model.expected_path(probe, model.head + 2, '0, path) && popcount(path) == length) begin
              merges.push_front(probe);
              used[a] = 1'b1;
              used[b] = 1'b1;
              break;
            end
          end
  endfunction

  // ---------------------------------------------------------------------------
  // Retries prepared in the cycle of a commit result

  // Let the scoreboard fall back to H + 2 and end with a search that sees no tick, so the lead is 0
  task automatic settle_lead();
    send_ticks(8);
    send(op(OP_MEASURE, 40));
    wait_drained();
  endtask

  // Pulse tick once, at the given cycle
  task automatic tick_at(input longint when);
    while (cycle < when) @(posedge drive_clk);
    tick_requests = 1;
    while (tick_requests > 0 || tick) @(posedge drive_clk);
  endtask

  // Send a merge alone and tick at the given cycles after its transfer
  task automatic merge_with_ticks(input bit [63:0] instr, input int offsets [$], output longint slot,
                                  output int retries, output longint latency);
    int tag = instr[23:0];
    longint head_before = model.head;
    bit [31:0] count_before, count_after;
    bit seen;
    read_reg(REG_RETRIES, count_before);
    send(instr);
    wait_sent();
    foreach (offsets[i]) tick_at(accept_cycle_of[tag] + offsets[i]);
    wait_issued(tag, 3000, seen);
    if (!seen) fail($sformatf("merge %h not issued", instr));
    read_reg(REG_RETRIES, count_after);
    slot = model.issue_slot_of[tag] - head_before;
    retries = count_after - count_before;
    latency = issue_cycle_of[tag] - accept_cycle_of[tag];
  endtask

  int reset_offset;

  task automatic test_retry_lead();
    bit [63:0] probe = op(OP_MERGE, 0, 36, 0, 1);
    longint slot, latency, base;
    int retries;
    int none [$];
    int last;
    longint slot_of [$];
    int retries_of [$];
    longint latency_of [$];

    // Measure merge 0-36 with no tick
    settle_lead();
    merge_with_ticks(probe, none, slot, retries, base);
    $display("%0.1f ns: merge 0-36 issued %0d cycles after its transfer with no tick", $realtime, base);

    // A tick in the middle of the search sends it back and raises the lead to 1. Its retry starts at L = 3 from
    // the new head, so a second tick in the middle of the retry leaves it at distance 2 and it commits in H + 4
    // after 1 retry. Release 1.0 started the retry at L = 2, which the second tick sent back once more, and
    // gave H + 5 after 2 retries.
    $display("%0.1f ns: lead raised by a search that commit sends back", $realtime);
    settle_lead();
    merge_with_ticks(op(OP_MERGE, 0, 36, 0, 1), '{base / 2, base + base / 2 - 6}, slot, retries, latency);
    $display("%0.1f ns: ticks at %0d and %0d cycles: slot H + %0d after %0d retries", $realtime, base / 2,
             base + base / 2 - 6, slot, retries);
    if (slot != 4 || retries != 1)
      fail($sformatf("lead raised by a returned search: slot H + %0d after %0d retries, expected H + 4 after 1 (1.0: H + 5 after 2)",
                     slot, retries));
    else $display("%0.1f ns: lead raised by a returned search: H + 4 after 1 retry, one fewer than 1.0, pass", $realtime);

    // A tick in the cycle of the commit result moves the result one cycle later and counts as seen, so the
    // retry starts at L = 3. It is the last tick offset that sends the merge back, and its issue comes one
    // cycle later than that of the offset before.
    $display("%0.1f ns: a tick at the end of the search and in the cycle of the commit result", $realtime);
    for (int offset = base - 16; offset <= base - 1; offset++) begin
      settle_lead();
      merge_with_ticks(op(OP_MERGE, 0, 36, 0, 1), '{offset}, slot, retries, latency);
      $display("%0.1f ns: tick at %0d cycles: slot H + %0d after %0d retries, issue after %0d cycles", $realtime,
               offset, slot, retries, latency);
      slot_of.push_back(slot);
      retries_of.push_back(retries);
      latency_of.push_back(latency);
    end
    last = -1;
    foreach (retries_of[i]) if (retries_of[i] != 0) last = i;
    if (last < 1 || last == retries_of.size() - 1 || retries_of[last - 1] != 1)
      fail("tick at the commit result: the sweep does not end the sent-back offsets inside its range");
    else begin
      if (latency_of[last] != latency_of[last - 1] + 1)
        fail($sformatf("tick at the commit result: issue after %0d cycles, expected %0d", latency_of[last],
                       latency_of[last - 1] + 1));
      if (retries_of[last] != 1 || slot_of[last] != 4)
        fail($sformatf("tick at the commit result: slot H + %0d after %0d retries, expected H + 4 after 1",
                       slot_of[last], retries_of[last]));
      else $display("%0.1f ns: tick at the commit result: retry in H + 4, pass", $realtime);
    end
    foreach (retries_of[i])
      if ((retries_of[i] == 1 && slot_of[i] != 4) || (retries_of[i] == 0 && slot_of[i] != 2) || retries_of[i] > 1)
        fail($sformatf("tick at %0d cycles: slot H + %0d after %0d retries", base - 16 + i, slot_of[i], retries_of[i]));

    reset_offset = base - 16 + last;
    test_launch_tick();
    test_deferred_result(base, base - 16 + last);
    test_new_at_result(base, base - 16 + last);
    test_lead_pair(1'b0);
    test_lead_pair(1'b1);
    send_ticks(8);
    check_counters("after the retries at the commit result");
  endtask

  // ---------------------------------------------------------------------------
  // Lead rules around the commit result

  function automatic int lead_after(int ticks);
    return (2 + ticks < LEAD_LIMIT) ? 2 + ticks : LEAD_LIMIT;
  endfunction

  // Send a split on qubit 50 with no tick and return its distance from the head, which is L
  task automatic probe_lead(output longint distance);
    bit [63:0] probe = op(OP_SPLIT, 50);
    longint head_before = model.head;
    bit seen;
    send(probe);
    wait_issued(probe[23:0], 1000, seen);
    if (!seen) fail("lead probe not issued");
    distance = model.issue_slot_of[int'(probe[23:0])] - head_before;
    wait_drained();
  endtask

  // A split on qubit 0 leaves sb[0] at H + 3, so the next merge 0-36 starts one slot further out than L
  task automatic hold_qubit_zero();
    send(op(OP_SPLIT, 0));
    wait_drained();
  endtask

  // The first tick offset that sends merge 0-36 back puts the tick in its launch cycle. The slot was chosen
  // against the head before that tick, which the search counts, so the retry starts at L = 3 in H + 4.
  // One cycle later the tick is the first one the search sees, and the retry starts at L = 3 in H + 4 too.
  task automatic test_launch_tick();
    longint slot, latency;
    int retries;
    int launch = -1;
    longint slot_next;
    int retries_next;

    $display("%0.1f ns: a tick in the launch cycle of a search", $realtime);
    for (int offset = 0; offset <= 20 && launch < 0; offset++) begin
      settle_lead();
      merge_with_ticks(op(OP_MERGE, 0, 36, 0, 1), '{offset}, slot, retries, latency);
      $display("%0.1f ns: launch tick: tick at %0d cycles: slot H + %0d after %0d retries", $realtime, offset, slot,
               retries);
      if (retries != 0) launch = offset;
      else if (slot != 3) fail($sformatf("launch tick: tick at %0d cycles: slot H + %0d, expected H + 3", offset, slot));
    end
    if (launch < 1) begin
      fail("launch tick: no tick offset from 1 to 20 cycles sends the merge back");
      return;
    end
    settle_lead();
    merge_with_ticks(op(OP_MERGE, 0, 36, 0, 1), '{launch + 1}, slot_next, retries_next, latency);
    $display("%0.1f ns: launch tick: tick at %0d cycles: slot H + %0d after %0d retries", $realtime, launch + 1,
             slot_next, retries_next);
    if (slot != 4 || retries != 1)
      fail($sformatf("launch tick: tick in the launch cycle (%0d cycles): H + %0d after %0d retries, expected H + 4 after 1",
                     launch, slot, retries));
    else $display("%0.1f ns: launch tick: tick in the launch cycle counted, H + 4 after 1 retry, pass", $realtime);
    if (slot_next != 4 || retries_next != 1)
      fail($sformatf("launch tick: tick one cycle after launch: H + %0d after %0d retries, expected H + 4 after 1",
                     slot_next, retries_next));
    else $display("%0.1f ns: launch tick: tick one cycle after launch counted, H + 4 after 1 retry, pass", $realtime);
  endtask

  // Merge 0-36 starts in H + 3 and a tick falls where commit would resolve. Commit waits a cycle, writes the
  // slot at distance 2 and counts the tick, so the lead is 1 and the next new search starts at L = 3.
  task automatic test_deferred_result(input longint base, input int deferred);
    longint slot, latency, distance;
    int retries;
    int none [$];

    $display("%0.1f ns: a tick in the result cycle of a search that commits", $realtime);
    settle_lead();
    hold_qubit_zero();
    merge_with_ticks(op(OP_MERGE, 0, 36, 0, 1), '{deferred}, slot, retries, latency);
    probe_lead(distance);
    $display("%0.1f ns: deferred result: slot H + %0d after %0d retries, issue after %0d cycles, next search at H + %0d",
             $realtime, slot, retries, latency, distance);
    if (slot != 3 || retries != 0 || latency != base + 1 || distance != 3)
      fail($sformatf("deferred result: H + %0d after %0d retries in %0d cycles, next search H + %0d, expected H + 3 after 0 in %0d, next H + 3",
                     slot, retries, latency, distance, base + 1));
    else $display("%0.1f ns: deferred result: result one cycle later, tick counted, next search at L = 3, pass", $realtime);

    // the same search with no tick leaves the lead at 0
    settle_lead();
    hold_qubit_zero();
    merge_with_ticks(op(OP_MERGE, 0, 36, 0, 1), none, slot, retries, latency);
    probe_lead(distance);
    if (slot != 3 || retries != 0 || distance != 2)
      fail($sformatf("no tick: H + %0d after %0d retries, next search H + %0d, expected H + 3 after 0, next H + 2",
                     slot, retries, distance));
    else $display("%0.1f ns: no tick: next search at L = 2, pass", $realtime);
  endtask

  // Merge 0-36 starts in H + 3, sees one tick and commits, which raises the lead from 0 to 1. A split sent
  // at each offset around the result starts at H + 4 while the merge holds H + 3, then at H + 3 once, when
  // it is prepared in the result cycle and takes the lead before the update, and at H + 4 from the new lead.
  task automatic test_new_at_result(input longint base, input int deferred);
    longint distance_of [$];
    int first = deferred - 10;
    int found = -1;
    int count = 0;

    $display("%0.1f ns: a new search prepared in the cycle of a commit result", $realtime);
    for (int offset = first; offset <= deferred + 4; offset++) begin
      bit [63:0] merge = op(OP_MERGE, 0, 36, 0, 1);
      bit [63:0] split = op(OP_SPLIT, 50);
      longint head_before;
      longint accept;
      bit seen_merge, seen_split;
      settle_lead();
      hold_qubit_zero();
      head_before = model.head;
      send(merge);
      wait_sent();
      accept = accept_cycle_of[int'(merge[23:0])];
      fork
        tick_at(accept + base / 2);
        begin
          while (cycle < accept + offset) @(posedge drive_clk);
          send(split);
        end
      join
      wait_issued(merge[23:0], 2000, seen_merge);
      wait_issued(split[23:0], 2000, seen_split);
      if (!seen_merge || !seen_split) fail($sformatf("result cycle: offset %0d: merge or split not issued", offset));
      distance_of.push_back(model.issue_slot_of[int'(split[23:0])] - head_before);
      $display("%0.1f ns: result cycle: split sent at %0d cycles: merge in H + %0d, split in H + %0d", $realtime,
               offset, model.issue_slot_of[int'(merge[23:0])] - head_before, distance_of[$]);
      if (model.issue_slot_of[int'(merge[23:0])] != head_before + 3)
        fail($sformatf("result cycle: offset %0d: merge in H + %0d, expected H + 3", offset,
                       model.issue_slot_of[int'(merge[23:0])] - head_before));
      wait_drained();
    end
    foreach (distance_of[i])
      if (distance_of[i] == 3) begin
        found = i;
        count++;
      end else if (distance_of[i] != 4)
        fail($sformatf("result cycle: split sent at %0d cycles in H + %0d, expected H + 3 or H + 4", first + i,
                       distance_of[i]));
    if (count != 1 || found == 0 || found == distance_of.size() - 1)
      fail($sformatf("result cycle: %0d offsets with the split in H + 3, expected exactly 1 inside the sweep", count));
    else $display("%0.1f ns: result cycle: split prepared in the result cycle in H + 3 (old lead 0), the next in H + %0d (new lead 1), pass",
                  $realtime, distance_of[found + 1]);
  endtask

  // A core reset at each cycle around the result of a merge that commit sends back after raising the lead.
  // The merge is never issued, RETRIES restarts at 0 and the first new search starts at L = 2.
  task automatic test_reset_at_result(input longint base, input int deferred);
    int passed = 0;

    $display("%0.1f ns: a core reset around the result of a returned search", $realtime);
    for (int offset = deferred - 3; offset <= deferred + 3; offset++) begin
      bit [63:0] merge = op(OP_MERGE, 0, 36, 0, 1);
      int tag = merge[23:0];
      bit [63:0] probe;
      longint accept, head_before;
      bit [31:0] retries_reset, retries_after;
      int issued_at_reset;
      bit stale = 1'b0;
      bit seen;
      settle_lead();
      send(merge);
      wait_sent();
      accept = accept_cycle_of[tag];
      tick_at(accept + base / 2);
      while (cycle < accept + offset) @(posedge drive_clk);
      issued_at_reset = issue_order.size();
      pulse_core_reset(1);
      wait_init();
      disable_and_wait_idle();
      write_reg(REG_COMMAND, 32'h1);
      model.ring_clear();
      enable_scheduler();
      read_reg(REG_RETRIES, retries_reset);
      probe = op(OP_MERGE, 0, 36, 0, 1);
      head_before = model.head;
      send(probe);
      wait_issued(probe[23:0], 2000, seen);
      read_reg(REG_RETRIES, retries_after);
      for (int i = issued_at_reset; i < issue_order.size(); i++) if (issue_order[i] == tag) stale = 1'b1;
      $display("%0.1f ns: reset at result: reset at %0d cycles: RETRIES %0d after reset, next merge in H + %0d after %0d retries%s",
               $realtime, offset, retries_reset, seen ? model.issue_slot_of[int'(probe[23:0])] - head_before : -1,
               retries_after - retries_reset, stale ? ", stale merge issued" : "");
      if (stale || !seen || retries_reset != 0 || retries_after != 0 ||
          model.issue_slot_of[int'(probe[23:0])] != head_before + 2)
        fail($sformatf("reset at result: reset at %0d cycles: expected no stale issue, RETRIES 0 and H + 2 after 0 retries",
                       offset));
      else passed++;
      send_ticks(4);
    end
    if (passed == 7) $display("%0.1f ns: reset at result: 7 reset cycles, pass", $realtime);
    check_counters("after the resets at the commit result");
  endtask

  // Merge A starts at H + 2. One tick later merge B starts at H + 3, and two more ticks follow while both
  // search. A saw 3 ticks and B 2, and commit sends both back. Each retry takes L from the lead of its own
  // result: A starts at L = 5 and B at L = 4 from the final head, in either order of the results. When A
  // resolves first, B's result lowers the lead from 3 to 2. Release 1.0 gave A H + 2 and B H + 5. With a
  // shorter B the two results follow each other in back-to-back commits.
  task automatic test_lead_pair(input bit back_to_back);
    bit [63:0] merges [$];
    bit [63:0] skip = '0;
    bit [63:0] first, second;
    longint accept, head_after;
    longint slot_first, slot_second;
    bit seen;
    bit [31:0] count_before, count_after;

    $display("%0.1f ns: two returned searches, %s", $realtime,
             back_to_back ? "results in back-to-back commits" : "the second result lowers the lead");
    skip[40] = 1'b1;
    long_merges(1, skip, merges);
    first = merges[0];
    skip[first[60:54]] = 1'b1;
    skip[first[53:47]] = 1'b1;
    long_merges(1, skip, merges, back_to_back ? 16 : 26);
    second = merges[0];
    first[23:0] = 24'(++next_tag);
    second[23:0] = 24'(++next_tag);
    settle_lead();
    read_reg(REG_RETRIES, count_before);
    send(first);
    wait_sent();
    accept = accept_cycle_of[int'(first[23:0])];
    tick_at(accept + 14);
    send(second);
    tick_at(accept + 34);
    tick_at(accept + 44);
    head_after = model.head;
    wait_issued(first[23:0], 3000, seen);
    wait_issued(second[23:0], 3000, seen);
    read_reg(REG_RETRIES, count_after);
    slot_first = model.issue_slot_of[int'(first[23:0])] - head_after;
    slot_second = model.issue_slot_of[int'(second[23:0])] - head_after;
    $display("%0.1f ns: A in H + %0d, B in H + %0d after %0d retries, expected H + 5, H + 4 after 2", $realtime,
             slot_first, slot_second, count_after - count_before);
    if (slot_first != 5 || slot_second != 4 || count_after - count_before != 2)
      fail($sformatf("two returned searches: A in H + %0d, B in H + %0d after %0d retries, expected H + 5, H + 4 after 2",
                     slot_first, slot_second, count_after - count_before));
    else $display("%0.1f ns: two returned searches: pass", $realtime);
  endtask

  // After a core reset every row is occupied, so a measure fails in each and parks at the horizon. A tick
  // frees the row at distance 63, and the parked retry takes it after 62 retries.
  task automatic test_horizon_retry();
    bit [63:0] instr = op(OP_MEASURE, 6);
    int tag = instr[23:0];
    longint head_before;
    bit [31:0] count_before, count_after;
    bit seen;

    $display("%0.1f ns: a retry at the horizon, distance 63", $realtime);
    send_ticks(70);
    pulse_core_reset(4);
    wait_init();
    disable_and_wait_idle();
    enable_scheduler();
    head_before = model.head;
    read_reg(REG_RETRIES, count_before);
    send(instr);
    wait_sent();
    while (cycle < accept_cycle_of[tag] + PARK_OFFSET + 40) @(posedge drive_clk);
    read_reg(REG_RETRIES, count_after);
    if (was_issued(tag) || count_after - count_before != 62)
      fail($sformatf("horizon: %0d retries before the tick, expected 62 and no issue", count_after - count_before));
    send_ticks(1);
    wait_issued(tag, 1000, seen);
    read_reg(REG_RETRIES, count_after);
    $display("%0.1f ns: horizon: slot H + %0d after %0d retries, expected H + 64 after 62", $realtime,
             model.issue_slot_of[tag] - head_before, count_after - count_before);
    if (!seen || model.issue_slot_of[tag] != head_before + 64 || count_after - count_before != 62)
      fail($sformatf("horizon: slot H + %0d after %0d retries, expected H + 64 after 62",
                     model.issue_slot_of[tag] - head_before, count_after - count_before));
    else $display("%0.1f ns: horizon: pass", $realtime);
    send_ticks(66);
    check_counters("after the retry at the horizon");
  endtask

  // Concurrent searches take the first slots that no other search holds, so one merge for each engine, sent
  // together, lands in H + 2 to H + N + 1 in order. The first is the shortest, and one merge more takes its
  // engine while the others still search. Its qubit holds it to H + N + 1 or to one of H + 3 to H + N, so it
  // passes from one to N - 1 of their slots and lands in H + N + 2.
  task automatic test_burst();
    bit [63:0] merges [$];
    bit [63:0] first [$];
    bit [63:0] held;
    longint head_before;
    bit [63:0] skip = '0;
    int held_distance [$];

    held_distance.push_back(ENGINES + 1);
    for (int distance = 3; distance <= ENGINES; distance++) held_distance.push_back(distance);
    foreach (held_distance[variant]) begin
      $display("%0.1f ns: %s concurrent merges and a %s held to H + %0d", $realtime, count_word(ENGINES),
               ordinal_word(ENGINES + 1), held_distance[variant]);
      send_ticks((variant == 0) ? 70 : 8);
      skip = '0;
      skip[40] = 1'b1;
      skip[41] = 1'b1;
      long_merges(1, skip, first, 16);
      foreach (first[i]) begin
        skip[first[i][60:54]] = 1'b1;
        skip[first[i][53:47]] = 1'b1;
      end
      long_merges(ENGINES - 1, skip, merges);
      merges.push_front(first[0]);
      if (first.size() < 1 || merges.size() < ENGINES) fail("lattice gives too few long merges");

      // a search that sees no tick sets the lead back to 0, then splits hold qubit 40
      send(op(OP_MEASURE, 40));
      wait_drained();
      while (model.earliest_of(40) < model.head + held_distance[variant]) begin
        send(op(OP_SPLIT, 40));
        wait_drained();
      end
      head_before = model.head;
      foreach (merges[i]) begin
        merges[i][23:0] = 24'(++next_tag);
        send(merges[i]);
      end
      held = op(OP_MERGE, 40, 41, 0, 1);
      send(held);
      wait_drained();
      foreach (merges[i])
        if (model.issue_slot_of[int'(merges[i][23:0])] != head_before + 2 + i)
          fail($sformatf("merge %0d of the burst in slot %0d, expected %0d", i,
                         model.issue_slot_of[int'(merges[i][23:0])], head_before + 2 + i));
      if (model.issue_slot_of[int'(held[23:0])] != head_before + ENGINES + 2)
        fail($sformatf("merge held to H + %0d behind the burst in slot %0d, expected %0d", held_distance[variant],
                       model.issue_slot_of[int'(held[23:0])], head_before + ENGINES + 2));
    end
    check_counters("after the bursts");

    // Disable while the later merges wait for an engine, so each returns to the window and issues after enable
    $display("%0.1f ns: disable while merges wait for an engine", $realtime);
    send_ticks(70);
    long_merges(2 * ENGINES, '0, merges);
    foreach (merges[i]) begin
      merges[i][23:0] = 24'(++next_tag);
      send(merges[i]);
    end
    core_cycles(20);
    disable_and_wait_idle();
    $display("%0.1f ns: %0d merges still pending after the disable", $realtime, model.pending_count());
    enable_scheduler();
    wait_drained();
    check_counters("after the disable in a burst");

    // N ticks at the minimum spacing while N merges search, one in each engine, so every commit finds its
    // slot at the head or behind it. Every search saw the N ticks, so each retry starts at L = 2 + N, the
    // first resolved in H + 2 + N and the others after it in order. In the second round the merge in the
    // last engine is the shortest and resolves first.
    for (int round = 0; round < 2; round++) begin
      int first_resolved = (round == 0) ? 0 : ENGINES - 1;
      int rank = 0;
      $display("%0.1f ns: %s ticks across %s concurrent searches, engine %0d resolved first", $realtime,
               count_word(ENGINES), count_word(ENGINES), first_resolved);
      send_ticks(70);
      send(op(OP_MEASURE, 40));
      wait_drained();
      if (round == 0) long_merges(ENGINES, '0, merges);
      else begin
        bit [63:0] skip = '0;
        long_merges(ENGINES - 1, '0, merges);
        foreach (merges[i]) begin
          skip[merges[i][60:54]] = 1'b1;
          skip[merges[i][53:47]] = 1'b1;
        end
        long_merges(1, skip, first, 14);
        merges.push_back(first[0]);
      end
      foreach (merges[i]) begin
        merges[i][23:0] = 24'(++next_tag);
        send(merges[i]);
      end
      // the ticks start after the last launch, which comes about four cycles per engine after the transfers
      core_cycles(4 * ENGINES + 4);
      tick_requests = ENGINES;
      wait_drained();
      foreach (merges[i]) begin
        longint distance = model.issue_slot_of[int'(merges[i][23:0])] - model.head;
        longint expected = lead_after(ENGINES);
        if (i != first_resolved) begin
          rank++;
          expected = lead_after(ENGINES) + rank;
        end
        $display("%0.1f ns: merge %0d of the burst in slot H + %0d", $realtime, i, distance);
        if (distance != expected)
          fail($sformatf("merge %0d retried after %0d ticks in slot H + %0d, expected H + %0d", i, ENGINES, distance,
                         expected));
      end
    end
    check_counters("after ticks across a burst");

    // An inject from its own patch's tile behind k long merges, so it runs in engine k
    $display("%0.1f ns: injects from the patch's own tile in every engine", $realtime);
    for (int k = 0; k < ENGINES; k++) begin
      bit [63:0] inject = op(OP_INJECT, 50, 0, 1'(k), 0, model.patch_entry[50][7:0]);
      bit [63:0] skip = '0;
      skip[50] = 1'b1;
      send_ticks(8);
      long_merges(k, skip, merges);
      foreach (merges[i]) begin
        merges[i][23:0] = 24'(++next_tag);
        send(merges[i]);
      end
      send(inject);
      wait_drained();
      if (popcount(model.issue_path_of[int'(inject[23:0])]) != 1)
        fail($sformatf("inject from its own tile behind %0d merges has a path of %0d tiles", k,
                       popcount(model.issue_path_of[int'(inject[23:0])])));
    end
    check_counters("after the injects from the own tile");
  endtask

  // R3 and S2: walled-off qubit, pending moves
  task automatic test_unroutable();
    bit [31:0] count;
    bit seen;

    bring_up();

    $display("%0.1f ns: R3, merge with a walled-off qubit", $realtime);
    run_op(op(OP_MERGE, 9, 11, 0, 0), "merge 9-11, qubit 9 walled off");
    expect_reg(REG_STATUS, 32'h8, 32'h8, "unroutable bit");
    check_counters("after the first unroutable merge");
    run_op(op(OP_SPLIT, 9), "split 9 after the unroutable merge");
    run_op(op(OP_MERGE, 11, 19, 0, 0), "merge 11-19 after the unroutable merge");

    $display("%0.1f ns: R3, unroutable merges among independent traffic", $realtime);
    for (int i = 0; i < 20; i++) begin
      send(op(OP_MERGE, 9, 11, i % 2, 0));
      send(op(OP_MERGE, 4, 6, 0, i % 2));
      send(op(OP_MERGE, 5, 10, 1, 0));
    end
    begin
      int polls = 0;
      wait_sent(40000);
      do begin
        core_cycles(200);
        read_reg(REG_UNROUTABLE, count);
        polls++;
      end while (count < model.count_unroutable + 20 && polls < 100);
      for (int tag = next_tag - 59; tag <= next_tag; tag += 3) model.retire_unroutable(tag);
      wait_drained(20000);
    end
    check_counters("after mixed unroutable traffic");

    $display("%0.1f ns: R3, retries on occupied rows, then retirement on the first empty row", $realtime);
    send_ticks(70);
    for (int i = 0; i < 4; i++) run_op(op(OP_SPLIT, 11), $sformatf("split 11 number %0d", i));
    send_ticks(1);
    for (int i = 0; i < 4; i++) run_op(op(OP_MEASURE, 19), $sformatf("measure 19 number %0d", i));
    run_op(op(OP_MERGE, 9, 4, 0, 0), "merge 9-4 across the occupied rows");
    send_ticks(70);

    $display("%0.1f ns: S2, a pending move holds back unroutable retirement", $realtime);
    run_op(op(OP_MOVE, 18, 0, 0, 0, 220), "move 18 out of the corridor");
    run_op(op(OP_MERGE, 16, 17, 0, 0), "merge 16-17 waits for the vacated tile");
    run_op(op(OP_MOVE, 12, 0, 0, 0, 181), "move 12 east by one tile");
    run_op(op(OP_MERGE, 9, 19, 0, 0), "merge 9-19 while the move is pending");
    send_ticks(70);
    check_counters("after pending moves");
    write_reg(REG_COMMAND, 32'h2);
    model.error_clear();
    check_counters("after error clear");

    $display("%0.1f ns: S2, a walled-off merge in each window entry behind a move still in the window", $realtime);
    for (int entry = 0; entry < 16; entry++) return_in_entry(entry, (entry == 15) ? 14 : 15);
    return_in_entry(5, 10);
    move_behind_move(7);
    send_ticks(70);
    check_counters("after the returns from every entry");
  endtask

  // While the scheduler is stopped a long merge 0-1 and splits of qubit 0 fill the window from entry 0,
  // with a quick split of qubit 10 in the given entry and a move of qubit 0 in another. Once the split
  // has left, the walled-off merge 9-11 takes its entry, fails on an empty row and waits in the window
  // for a tick, because the move is older. It is retired only after the move issued and its source
  // was released. While it waits it must not fail again.
  task automatic return_in_entry(input int entry, input int move_entry);
    bit [63:0] split = op(OP_SPLIT, 10);
    bit [63:0] move = op(OP_MOVE, 0, 0, 0, 0, (model.patch_entry[0][7:0] == 8'd130) ? 114 : 130);
    bit [63:0] walled;
    bit [31:0] retries_before, retries_after, count;
    bit seen;

    fill_window(entry, split, move_entry, move);
    enable_scheduler();
    wait_issued(split[23:0], 400, seen);
    if (!seen) fail($sformatf("entry %0d: the split did not leave the window", entry));
    walled = op(OP_MERGE, 9, 11, 0, 0);
    send(walled);
    core_cycles(60);
    read_reg(REG_RETRIES, retries_before);
    wait_issued(move[23:0], 4000, seen);
    if (!seen) fail($sformatf("entry %0d: the move in entry %0d was not issued", entry, move_entry));
    read_reg(REG_UNROUTABLE, count);
    if (count != model.count_unroutable)
      fail($sformatf("entry %0d: walled-off merge retired while the move in entry %0d was pending", entry, move_entry));
    read_reg(REG_RETRIES, retries_after);
    if (retries_after != retries_before)
      fail($sformatf("entry %0d: walled-off merge failed %0d more times before any tick", entry,
                     retries_after - retries_before));

    // tick until the source of the move is released and the merge is retired
    for (int polls = 0; polls < 80 && count == model.count_unroutable; polls++) begin
      send_ticks(1);
      read_reg(REG_UNROUTABLE, count);
    end
    if (count != model.count_unroutable + 1) fail($sformatf("entry %0d: walled-off merge never retired", entry));
    model.retire_unroutable(walled[23:0]);
    wait_drained();
  endtask

  // fill the window while the scheduler is stopped, with two operations in given entries
  task automatic fill_window(input int entry, input bit [63:0] first, input int other_entry, input bit [63:0] second);
    bit [31:0] status;
    int count = ((entry > other_entry) ? entry : other_entry) + 1;
    int polls = 0;
    disable_and_wait_idle();
    for (int i = 0; i < count; i++) begin
      if (i == entry) send(first);
      else if (i == other_entry) send(second);
      else if (i == 0 || (i == 1 && entry == 0)) send(op(OP_MERGE, 0, 1, 0, 0));
      else send(op(OP_SPLIT, 0));
    end
    wait_sent();
    do begin
      read_reg(REG_STATUS, status);
      polls++;
    end while (status[20:16] != count && polls < 50);
    if (status[20:16] != count) fail($sformatf("window holds %0d entries, expected %0d", status[20:16], count));
  endtask

  // A younger move onto the tile that the move in the given entry takes waits for it, and is illegal
  task automatic move_behind_move(input int entry);
    int destination = (model.patch_entry[0][7:0] == 8'd130) ? 114 : 130;
    bit [63:0] move = op(OP_MOVE, 0, 0, 0, 0, destination);
    bit [63:0] onto = op(OP_MOVE, 10, 0, 0, 0, destination);
    fill_window(entry, move, entry + 1, onto);
    enable_scheduler();
    tick_period = 40;
    wait_drained();
    tick_period = 0;
    if (model.state_of[int'(onto[23:0])] != STATE_ILLEGAL)
      fail($sformatf("bench expected the move behind the move in entry %0d to be illegal", entry));
    check_counters("after a move behind a move");
  endtask

  // R6, S1 and S6
  task automatic test_moves();
    bit seen;
    int tag;
    int crossing;
    tiles_t path;

    bring_up();

    $display("%0.1f ns: S6, patch map rebuilt after patch writes", $realtime);
    disable_and_wait_idle();
    write_reg(REG_PATCH + 12'(4 * 12), {22'd0, 2'b10, 8'd180});
    model.write_patch(12, {2'b10, 8'd180});
    write_reg(REG_PATCH + 12'(4 * 15), {22'd0, 2'b10, 8'd197});
    model.write_patch(15, {2'b10, 8'd197});
    write_reg(REG_PATCH + 12'(4 * 6), {22'd0, 2'b10, 8'd181});
    model.write_patch(6, {2'b10, 8'd181});
    enable_scheduler();
    run_op(op(OP_MERGE, 10, 13, 0, 0), "merge 10-13 around qubits 12 and 6");
    disable_and_wait_idle();
    write_reg(REG_PATCH + 12'(4 * 6), {22'd0, 2'b10, 8'd70});
    model.write_patch(6, {2'b10, 8'd70});
    enable_scheduler();
    run_op(op(OP_MERGE, 10, 13, 0, 0), "merge 10-13 after qubit 6 went back");

    $display("%0.1f ns: S6, patch map kept through disable and enable", $realtime);
    for (int i = 0; i < 20; i++) run_op(op(OP_SPLIT, 12), $sformatf("split 12 number %0d", i));
    run_op(op(OP_MOVE, 12, 0, 0, 0, 179), "move 12 west by one tile, twenty slots ahead");
    send_ticks(21);
    run_op(op(OP_MERGE, 10, 13, 0, 0), "merge 10-13 while the old tile is still held");
    if (!model.move_pending()) fail("bench lost the pending release of tile 180");
    disable_and_wait_idle();
    if (model.move_pending()) fail("idle wait ended before the release of tile 180");
    enable_scheduler();
    run_op(op(OP_MERGE, 10, 13, 0, 0), "merge 10-13 around the moved patch after the old tile is released");

    $display("%0.1f ns: R6, a move then merges across both tiles", $realtime);
    run_op(op(OP_MOVE, 12, 0, 0, 0, 180), "move 12 back to tile 180");
    send_ticks(3);
    run_op(op(OP_MOVE, 12, 0, 0, 0, 181), "move 12 along row 11");
    run_op(op(OP_MERGE, 10, 13, 0, 0), "merge 10-13 across both tiles of the move");
    disable_and_wait_idle();
    expect_reg(REG_PATCH + 12'(4 * 12), {22'd0, 2'b10, 8'd181}, '1, "PATCH[12] after the move");
    enable_scheduler();
    send_ticks(3);
    run_op(op(OP_MERGE, 10, 13, 0, 0), "merge 10-13 after the source is released");

    $display("%0.1f ns: R6, two chained moves onto one tile", $realtime);
    run_op(op(OP_MOVE, 12, 0, 0, 0, 165), "move 12 from 181 to 165");
    run_op(op(OP_MOVE, 15, 0, 0, 0, 181), "move 15 onto the tile that 12 leaves");
    send_ticks(3);
    run_op(op(OP_MERGE, 12, 15, 0, 1), "merge of both moved qubits");
    run_op(op(OP_MERGE, 5, 12, 0, 0), "merge with a moved qubit as second operand");
    run_op(op(OP_MERGE, 15, 4, 1, 0), "merge with a moved qubit as first operand");
    send_ticks(70);

    $display("%0.1f ns: S1, a move behind a later committed path", $realtime);
    for (int i = 0; i < 8; i++) run_op(op(OP_SPLIT, 10), $sformatf("split 10 number %0d", i));
    begin
      bit [63:0] merge = op(OP_MERGE, 10, 13, 0, 0);
      run_op(merge, "merge 10-13 eight slots ahead");
      path = model.issue_path_of[int'(merge[23:0])] & ~model.own_tiles(merge);
      crossing = -1;
      for (int t = 0; t < 256; t++) if (path[t] && crossing < 0) crossing = t;
    end
    run_op(op(OP_MOVE, 4, 0, 0, 0, crossing), $sformatf("move 4 onto tile %0d of that path", crossing));
    send_ticks(70);

    $display("%0.1f ns: S1, a merge searched while a move commits on its path", $realtime);
    for (int i = 0; i < 4; i++) begin
      send(op(OP_MERGE, 0, 6, 1, 0));
      send(op(OP_MOVE, 14, 0, 0, 0, (i % 2) ? 66 : 82));
      wait_drained();
      send_ticks(4);
    end
    send_ticks(70);
    check_counters("after the move cases");

    $display("%0.1f ns: S1, a move marks a tile on the path of a merge that is still searching", $realtime);
    begin
      bit [63:0] merge, move;
      bit [31:0] retries_before, retries_after;
      find_race(merge, move);
      if (merge == '0) fail("no merge and move on the directed layout make the race");
      else begin
        read_reg(REG_RETRIES, retries_before);
        send(merge);
        send(move);
        wait_drained();
        read_reg(REG_RETRIES, retries_after);
        if (retries_after == retries_before) fail("the merge committed without meeting the moved patch");
      end
      send_ticks(70);
    end

    $display("%0.1f ns: F1, a move onto a standing patch is illegal and holds back no later move", $realtime);
    run_op(op(OP_MOVE, 7, 0, 0, 0, 228), "move 7 onto qubit 8 on tile 228");
    begin
      bit [63:0] onto = op(OP_MOVE, 7, 0, 0, 0, 228);
      bit [63:0] merge = op(OP_MERGE, 4, 6, 0, 0);
      bit [63:0] later_move = op(OP_MOVE, 14, 0, 0, 0, 82);
      send(onto);
      send(merge);
      send(later_move);
      tick_period = 40;
      wait_drained();
      tick_period = 0;
      if (model.state_of[int'(onto[23:0])] != STATE_ILLEGAL) fail("bench expected the move onto tile 228 to be illegal");
      if (!was_issued(later_move[23:0])) fail("move 14 held back by an illegal move");
      check_counters("after a move onto a standing patch");
    end

    $display("%0.1f ns: F1, moves onto the tile that an older move in the window takes or leaves", $realtime);
    begin
      bit [63:0] first = op(OP_MOVE, 5, 0, 0, 0, 212);
      bit [63:0] onto = op(OP_MOVE, 4, 0, 0, 0, 212);
      bit [63:0] behind = op(OP_MOVE, 15, 0, 0, 0, 213);
      send_ticks(70);
      send(first);
      send(onto);
      send(behind);
      tick_period = 40;
      wait_drained();
      tick_period = 0;
      if (model.state_of[int'(onto[23:0])] != STATE_ILLEGAL) fail("bench expected the second move onto tile 212 to be illegal");
      if (!was_issued(behind[23:0])) fail("move 15 onto the tile that qubit 5 left was not issued");
      check_counters("after moves behind a move");
    end

    $display("%0.1f ns: S6, patch map rebuilt after a core reset", $realtime);
    send_ticks(70);
    core_cycles(8);
    pulse_core_reset(4);
    wait_init();
    disable_and_wait_idle();
    write_reg(REG_COMMAND, 32'h1);
    model.ring_clear();
    enable_scheduler();
    run_op(op(OP_MOVE, 14, 0, 0, 0, 82), "move 14 onto its own tile after the core reset");
    run_op(op(OP_MOVE, 14, 0, 0, 0, 66), "move 14 back to tile 66 after the core reset");
    check_counters("after the core reset");

    $display("%0.1f ns: S1, moves that mark a tile of a merge path after the merge loaded its free map", $realtime);
    begin
      int race_tiles [$] = '{131, 138};
      foreach (race_tiles[i]) race_at(race_tiles[i]);
    end
    check_counters("after the races at single tiles");
  endtask

  // The merge is older and takes H + 2, the move takes H + 3 and commits first. Their rows never overlap,
  // so only the patch-map check at commit can stop the merge.
  task automatic race_at(input int tile);
    bit [63:0] merge, move;
    bit [31:0] retries_before, retries_after;
    longint head_before;
    bit seen;

    send_ticks(4);
    find_race_at(tile, merge, move);
    if (merge == '0) begin
      fail($sformatf("no merge and move make the race at tile %0d", tile));
      return;
    end
    head_before = model.head;
    read_reg(REG_RETRIES, retries_before);
    send(merge);
    send(move);
    wait_drained();
    read_reg(REG_RETRIES, retries_after);
    if (!was_issued(move[23:0]) || model.issue_slot_of[int'(move[23:0])] != head_before + 3)
      fail($sformatf("race at tile %0d: the move did not commit in H + 3 beside the searching merge", tile));
    if (!was_issued(merge[23:0]) || model.issue_slot_of[int'(merge[23:0])] == head_before + 2 ||
        retries_after == retries_before)
      fail($sformatf("race at tile %0d: the merge committed in H + 2 across the moved patch", tile));
    $display("%0.1f ns: race at tile %0d: move in slot %0d, merge retried into slot %0d", $realtime, tile,
             model.issue_slot_of[int'(move[23:0])], model.issue_slot_of[int'(merge[23:0])]);
  endtask

  // A merge of at least 12 tiles that crosses the tile, and a move onto it at least 7 tiles shorter
  function automatic void find_race_at(int tile, output bit [63:0] merge, output bit [63:0] move);
    merge = '0;
    move = '0;
    for (int a = 0; a < 20; a++)
      for (int b = 0; b < 20; b++)
        for (int basis = 0; basis < 4; basis++) begin
          bit [63:0] probe = make_instr(OP_MERGE, 7'(a), 7'(b), basis[0], basis[1], 8'd0, 24'd0);
          tiles_t path;
          if (a == b || !model.patch_entry[a][9] || !model.patch_entry[b][9]) continue;
          if (!model.expected_path(probe, model.head + 2, '0, path) || popcount(path) < 12) continue;
          if (!path[tile] || model.own_tiles(probe)[tile]) continue;
          for (int m = 0; m < 20; m++) begin
            bit [63:0] shift = make_instr(OP_MOVE, 7'(m), 7'd0, 1'b0, 1'b0, 8'(tile), 24'd0);
            tiles_t short_path;
            if (m == a || m == b || model.is_illegal(shift)) continue;
            if (!model.expected_path(shift, model.head + 3, '0, short_path) || popcount(short_path) + 7 > popcount(path))
              continue;
            merge = op(OP_MERGE, a, b, basis[0], basis[1]);
            move = op(OP_MOVE, m, 0, 0, 0, tile);
            return;
          end
        end
  endfunction

  // A long merge and a one-step move onto a tile of its path. The move is younger and finishes first.
  function automatic void find_race(output bit [63:0] merge, output bit [63:0] move);
    merge = '0;
    move = '0;
    for (int a = 0; a < 20; a++)
      for (int b = 0; b < 20; b++)
        for (int basis = 0; basis < 4; basis++) begin
          bit [63:0] probe = make_instr(OP_MERGE, 7'(a), 7'(b), basis[0], basis[1], 8'd0, 24'd0);
          tiles_t path, crossed;
          if (a == b || !model.patch_entry[a][9] || !model.patch_entry[b][9]) continue;
          if (!model.expected_path(probe, model.head + 2, '0, path) || popcount(path) < 14) continue;
          crossed = path & ~model.own_tiles(probe);
          for (int t = 0; t < 256; t++) begin
            if (!crossed[t]) continue;
            for (int m = 0; m < 20; m++) begin
              int from = model.patch_entry[m][7:0];
              bit near = 1'b0;
              if (m == a || m == b || !model.patch_entry[m][9]) continue;
              for (int side = 0; side < 4; side++) if (neighbour(from, side) == t) near = 1'b1;
              if (near) begin
                merge = op(OP_MERGE, a, b, basis[0], basis[1]);
                move = op(OP_MOVE, m, 0, 0, 0, t);
                return;
              end
            end
          end
        end
  endfunction

  // random traffic on the lattice, or on the west half of the directed layout
  task automatic offer_traffic(input int count, input bit lattice);
    int west [8] = '{4, 5, 6, 7, 8, 10, 13, 14};
    for (int i = 0; i < count; i++) begin
      int a = lattice ? $urandom_range(63) : west[$urandom_range(7)];
      int b = lattice ? (a + 1 + $urandom_range(62)) % 64 : west[$urandom_range(7)];
      int pick = $urandom_range(9);
      if (pick < 6 && a != b) send(op(OP_MERGE, a, b, 1'($urandom_range(1)), 1'($urandom_range(1))));
      else if (pick == 6) send(op(OP_SPLIT, a));
      else if (pick == 7) send(op(OP_MEASURE, a));
      else if (pick == 8) send(op(OP_INJECT, a, 0, 1'($urandom_range(1)), 0, lattice ? 15 : 48));
      else send(op(3'd5 + 3'($urandom_range(2)), a, b));
    end
  endtask

  // R4: cfg_rst_n alone
  task automatic test_cfg_reset();
    bit [31:0] data;
    int resp;

    bring_up();

    $display("%0.1f ns: R4, cfg reset alone in mid-traffic", $realtime);
    tick_period = 29;
    for (int i = 0; i < 30; i++) begin
      send(op(OP_MERGE, 0, 1, 0, 0));
      send(op(OP_MERGE, 2, 3, 0, 0));
      send(op(OP_INJECT, 4, 0, i % 2, 0, 48));
      send(op(OP_MERGE, 6, 10, 1, 0));
    end
    core_cycles(400);
    axi_write(REG_TILE_MAP, 32'h0, resp);
    if (resp != RESP_SLVERR) fail($sformatf("tile-map write while enabled: resp %0d", resp));
    pulse_cfg_reset(2);

    // first cycle after the reset
    read_reg(REG_TILE_MAP + 12'h20, data);
    if (data != 0) fail($sformatf("TILE_MAP[8] %h after cfg reset", data));
    expect_reg(REG_CONTROL, 32'h0, 32'h1, "CONTROL after cfg reset");
    core_cycles(600);
    tick_period = 0;
    core_cycles(40);
    check_counters("after cfg reset, scheduler stopped");
    $display("%0.1f ns: %0d operations still waiting", $realtime, model.pending_count());
    begin
      bit [31:0] status;
      int polls = 0;
      do begin
        read_reg(REG_STATUS, status);
        polls++;
      end while (!status[0] && polls < 200);
      if (!status[0]) fail("scheduler not idle after cfg reset");
    end

    // reload and finish
    load_layout(1'b0);
    tick_period = 29;
    wait_drained(40000);
    tick_period = 0;
    core_cycles(40);
    check_counters("after reload");

    $display("%0.1f ns: cfg reset at its minimum length in each cycle of a core register read", $realtime);
    for (int offset = 0; offset < 24; offset++) begin
      bit [31:0] value;
      send_ticks(1);
      fork
        axi_read(REG_TICKS, value, resp);
        begin
          core_cycles(offset);
          cfg_rst_n = 1'b0;
          repeat (2) @(posedge cfg_drive);
          cfg_rst_n = 1'b1;
        end
      join
      cfg_side_reset();
      if (resp == RESP_OKAY && value != model.count_ticks)
        fail($sformatf("offset %0d: TICKS read %0d, expected %0d", offset, value, model.count_ticks));
      expect_reg(REG_TICKS, model.count_ticks, '1, $sformatf("offset %0d: TICKS after cfg reset", offset));
    end

    $display("%0.1f ns: cfg reset in each cycle of a patch write", $realtime);
    for (int offset = 0; offset < 24; offset++) begin
      bit [31:0] value = 32'h100 + offset;
      fork
        axi_write(REG_PATCH + 12'h180, value, resp);
        begin
          core_cycles(offset);
          cfg_rst_n = 1'b0;
          repeat (2) @(posedge cfg_drive);
          cfg_rst_n = 1'b1;
        end
      join
      cfg_side_reset();
      read_reg(REG_PATCH + 12'h180, data);
      if (resp == RESP_OKAY && data != value)
        fail($sformatf("offset %0d: patch write answered OKAY but reads %h", offset, data));
      if (data != value && data != value - 1 && !(offset == 0 && data == 0))
        fail($sformatf("offset %0d: patch entry %h after an interrupted write of %h", offset, data, value));
      if (data != value) write_reg(REG_PATCH + 12'h180, value);
    end
    write_reg(REG_PATCH + 12'h180, 32'h0);

    $display("%0.1f ns: cfg reset alone at its minimum length, then traffic", $realtime);
    load_layout(1'b0);
    offer_traffic(20, 1'b0);
    wait_drained();
    check_counters("after the cfg reset cases");
  endtask

  // R5: core_rst_n alone
  task automatic test_core_reset();
    bit [31:0] data;
    int resp;
    bit [63:0] early;
    bit seen;

    lattice_layout();
    bring_up();

    $display("%0.1f ns: R5, core reset alone in mid-traffic, no ring clear", $realtime);
    tick_period = 23;
    offer_traffic(60, 1'b1);
    core_cycles(700);
    @(posedge cfg_drive);

    // an instruction and a core register read in the first cycle after the reset
    early = op(OP_MERGE, 9, 20, 1, 0);
    core_rst_n = 1'b0;
    tick_period = 0;
    core_cycles(4);
    core_rst_n = 1'b1;
    model.power_up();
    instr_queue.delete();
    instr_queue.push_back(early);
    fork
      begin
        expect_reg(REG_CONTROL, 32'h1, 32'h1, "CONTROL kept through core reset");
        write_reg(REG_CONTROL, 32'h0);
        model.cfg_enable = 1'b0;
        model.disable_scheduler();
        read_reg(REG_TICKS, data);
        if (data != 0) fail($sformatf("TICKS %0d after core reset", data));
        if (last_ar_cycle < init_end_cycle - 2 || awaiting_init)
          fail($sformatf("core register read accepted %0d cycles after core reset, during ring initialisation",
                         last_ar_cycle - core_release_cycle));
        $display("%0.1f ns: core register read accepted %0d cycles after core reset, intake ready after %0d",
                 $realtime, last_ar_cycle - core_release_cycle, init_end_cycle - core_release_cycle);
      end
      wait_init();
    join
    disable_and_wait_idle();
    enable_scheduler();
    check_counters("after core reset");
    tick_period = 23;
    offer_traffic(60, 1'b1);
    wait_drained(60000);
    tick_period = 0;
    core_cycles(40);
    check_counters("after traffic behind the reset");

    $display("%0.1f ns: a tile-map write during initialisation is held", $realtime);
    disable_and_wait_idle();
    core_cycles(8);
    fork
      pulse_core_reset(4);
      begin
        bit [31:0] word = '0;
        core_cycles(6);

        // CONTROL lives on cfg_clk, so its write is answered during initialisation
        write_reg(REG_CONTROL, 32'h0);
        if (!awaiting_init) fail("CONTROL write held until the initialisation ended");
        for (int i = 0; i < 16; i++) word[2*i +: 2] = layout_code[16 * 6 + i];
        write_reg(REG_TILE_MAP + 12'h18, word);
        if (last_aw_cycle < init_end_cycle - 2 || awaiting_init)
          fail($sformatf("tile-map write accepted %0d cycles after core reset, during initialisation",
                         last_aw_cycle - core_release_cycle));
      end
    join
    wait_init();
    expect_reg(REG_STATUS, 32'h1, '1, "STATUS after initialisation, scheduler disabled");
    enable_scheduler();

    $display("%0.1f ns: R5, core reset alone, then ring clear", $realtime);
    tick_period = 23;
    offer_traffic(40, 1'b1);
    core_cycles(500);
    tick_period = 0;
    core_cycles(8);
    pulse_core_reset(4);
    wait_init();
    disable_and_wait_idle();
    write_reg(REG_COMMAND, 32'h1);
    model.ring_clear();
    enable_scheduler();
    offer_traffic(30, 1'b1);
    tick_period = 23;
    wait_drained(40000);
    tick_period = 0;
    core_cycles(40);
    check_counters("after ring clear");

    $display("%0.1f ns: core reset at its minimum length in each cycle of a core register read", $realtime);
    disable_and_wait_idle();
    for (int offset = 0; offset < 24; offset++) begin
      bit [31:0] value;
      int ticks_before;
      send_ticks(2);
      ticks_before = model.count_ticks;
      fork
        axi_read(REG_TICKS, value, resp);
        begin
          core_cycles(offset);
          core_rst_n = 1'b0;
          core_cycles(4);
          core_rst_n = 1'b1;
          model.power_up();
        end
      join
      wait_init();
      if (resp != RESP_OKAY) fail($sformatf("offset %0d: read response %0d", offset, resp));
      if (value != ticks_before && value != 0)
        fail($sformatf("offset %0d: TICKS read %0d, expected %0d or 0", offset, value, ticks_before));
      expect_reg(REG_TICKS, 0, '1, $sformatf("offset %0d: TICKS after core reset", offset));
    end

    $display("%0.1f ns: core reset in each cycle of a patch write", $realtime);
    for (int offset = 0; offset < 24; offset++) begin
      bit [31:0] value = 32'h1 + offset;
      fork
        axi_write(REG_PATCH + 12'h184, value, resp);
        begin
          core_cycles(offset);
          core_rst_n = 1'b0;
          core_cycles(4);
          core_rst_n = 1'b1;
          model.power_up();
        end
      join
      wait_init();
      if (resp != RESP_OKAY) fail($sformatf("offset %0d: patch write response %0d", offset, resp));
      read_reg(REG_PATCH + 12'h184, data);
      if (data != value) fail($sformatf("offset %0d: patch entry %h, expected %h", offset, data, value));
    end
    write_reg(REG_PATCH + 12'h184, 32'h0);
    model.write_patch(97, 10'd0);

    $display("%0.1f ns: traffic after the interrupted transfers", $realtime);
    disable_and_wait_idle();
    write_reg(REG_COMMAND, 32'h1);
    model.ring_clear();
    enable_scheduler();
    offer_traffic(20, 1'b1);
    wait_drained();
    check_counters("after the core reset cases");

    test_move_at_reset();
    test_tick_at_release();
  endtask

  // A move that has not crossed the issue port when a core reset comes is dropped with the issue buffer. Its
  // patch stays on the old tile in the patch table, in the map that initialisation rebuilds and for every later
  // operation. On the lattice each move goes one tile west, onto a routing column.
  task automatic test_move_at_reset();
    bit [63:0] move;
    int waited = 0;

    $display("%0.1f ns: move at reset: a core reset while a move is offered and issue_ready is low", $realtime);
    ready_percent = 0;
    move = op(OP_MOVE, 5, 0, 0, 0, model.patch_entry[5][7:0] - 1);
    send(move);
    while (!(issue_valid === 1'b1 && issue_header[23:0] == move[23:0]) && waited < 2000) begin
      @(posedge drive_clk);
      waited++;
    end
    if (waited >= 2000) fail("move at reset: case not reached, the move of qubit 5 was never offered");
    core_rst_n = 1'b0;
    core_cycles(4);
    core_rst_n = 1'b1;
    ready_percent = 100;
    model.power_up();
    instr_queue.delete();
    check_after_reset("move at reset: offered move", 5);

    $display("%0.1f ns: move at reset: core_rst_n first sampled low at the edge at which commit pushes a move",
             $realtime);
    move_into_reset(19, 21, 0, move);
    check_after_reset("move at reset: move at its push", 21);

    $display("%0.1f ns: move at reset: core_rst_n first sampled low at the edge that takes a move", $realtime);
    move_into_reset(35, 37, 1, move);
    check_after_reset("move at reset: move taken at the reset", 37);
  endtask

  // Time a move of one qubit one tile west, then move another the same way with core_rst_n first sampled low
  // at the given number of edges after the edge at which commit pushes it. The timing move follows a core reset,
  // a ring clear, an inject and a measure in every case, and the second move follows it, so both are pushed at
  // the same cycle after their transfer. With issue_ready high the bench first sees a push at its transfer.
  task automatic move_into_reset(input int timed, input int qubit, input int offset, output bit [63:0] move);
    bit [63:0] probe = op(OP_MOVE, timed, 0, 0, 0, model.patch_entry[timed][7:0] - 1);
    longint push, accept, reset_cycle;
    bit seen;

    // time the push
    send(probe);
    wait_issued(probe[23:0], 1000, seen);
    if (!seen) begin
      fail($sformatf("move at reset: the timing move of qubit %0d was not issued", timed));
      return;
    end
    push = issue_cycle_of[int'(probe[23:0])] - accept_cycle_of[int'(probe[23:0])];

    // the same move of the other qubit, into the reset
    move = op(OP_MOVE, qubit, 0, 0, 0, model.patch_entry[qubit][7:0] - 1);
    send(move);
    wait_sent();
    accept = accept_cycle_of[int'(move[23:0])];
    reset_cycle = accept + push - 2 + offset;
    while (cycle < reset_cycle) @(posedge drive_clk);
    if (cycle != reset_cycle)
      fail($sformatf("move at reset: stimulus error, reset driven at %0d cycles after the transfer, %0d wanted",
                     cycle - accept, reset_cycle - accept));
    core_rst_n = 1'b0;
    core_cycles(4);
    core_rst_n = 1'b1;
    model.power_up();
    instr_queue.delete();
    $display("%0.1f ns: move at reset: push %0d cycles after the transfer, reset first sampled %0d edges after it, move of qubit %0d %s",
             $realtime, push, offset, qubit, was_issued(move[23:0]) ?
             $sformatf("taken %0d cycles after the transfer", issue_cycle_of[int'(move[23:0])] - accept) : "never offered");

    // Check the edge: a reset at the push leaves nothing offered, and one an edge later takes the move
    if (offset == 0 && was_issued(move[23:0]))
      fail($sformatf("move at reset: case not reached, the move of qubit %0d was offered before the reset", qubit));
    if (offset == 1 && !(was_issued(move[23:0]) && issue_cycle_of[int'(move[23:0])] == accept + push))
      fail($sformatf("move at reset: case not reached, the move of qubit %0d was not taken at the edge that first samples the reset low",
                     qubit));
  endtask

  // After a core reset: the patch table entry, the rebuilt map and a measure of the qubit, against the model
  task automatic check_after_reset(input string what, input int qubit);
    int tile = model.patch_entry[qubit][7:0];
    int errors_before = bench_errors + model.errors;
    bit [31:0] data;
    bit [63:0] probe;
    bit [63:0] measure;
    tiles_t expected;
    tiles_t alone = '0;
    bit seen;

    wait_init();
    disable_and_wait_idle();
    read_reg(REG_PATCH + 12'(4 * qubit), data);
    if (data != {22'd0, model.patch_entry[qubit]})
      fail($sformatf("%s: PATCH[%0d] reads %h after the core reset, expected %h", what, qubit, data,
                     {22'd0, model.patch_entry[qubit]}));
    write_reg(REG_COMMAND, 32'h1);
    model.ring_clear();
    enable_scheduler();

    // an inject into a neighbour that would cut across the tile if the rebuilt map had left it out
    probe = crossing_inject(tile, expected);
    if (probe == '0) fail($sformatf("%s: no inject on the lattice cuts across tile %0d", what, tile));
    else begin
      probe[23:0] = 24'(++next_tag);
      send(probe);
      wait_issued(probe[23:0], 1000, seen);
      if (!seen) fail($sformatf("%s: the inject from tile %0d into qubit %0d was not issued", what, probe[44:37],
                                probe[60:54]));
      else if (model.issue_path_of[int'(probe[23:0])] != expected)
        fail($sformatf("%s: the inject from tile %0d into qubit %0d took tiles%s, expected%s with qubit %0d on tile %0d",
                       what, probe[44:37], probe[60:54], tiles_list(model.issue_path_of[int'(probe[23:0])]),
                       tiles_list(expected), qubit, tile));
    end

    // a measure on the table's tile
    measure = op(OP_MEASURE, qubit);
    alone[tile] = 1'b1;
    send(measure);
    wait_issued(measure[23:0], 1000, seen);
    if (!seen) fail($sformatf("%s: the measure of qubit %0d was not issued", what, qubit));
    else if (model.issue_path_of[int'(measure[23:0])] != alone)
      fail($sformatf("%s: measure of qubit %0d on tiles%s, expected tile %0d alone", what, qubit,
                     tiles_list(model.issue_path_of[int'(measure[23:0])]), tile));
    if (bench_errors + model.errors == errors_before)
      $display("%0.1f ns: %s: PATCH[%0d], the patch map and a measure keep qubit %0d on tile %0d, pass", $realtime,
               what, qubit, qubit, tile);
  endtask

  // An inject from a free neighbour of the tile into a patch near it, whose path is shorter across the tile. The
  // ring is empty, so its path is the same in every slot.
  function automatic bit [63:0] crossing_inject(input int tile, output tiles_t path);
    tiles_t across = '0;
    across[tile] = 1'b1;
    for (int q = 0; q < 128; q++) begin
      int target = model.patch_entry[q][7:0];
      int rows = target / 16 - tile / 16;
      int columns = target % 16 - tile % 16;
      if (!model.patch_entry[q][9] || target == tile || rows * rows + columns * columns > 8) continue;
      for (int side = 0; side < 4; side++) begin
        int source = neighbour(tile, side);
        if (source < 0 || !model.routable[source] || model.patch_map[source]) continue;
        for (int basis = 0; basis < 2; basis++) begin
          bit [63:0] probe = make_instr(OP_INJECT, 7'(q), 7'd0, 1'(basis), 1'b0, 8'(source), 24'd0);
          tiles_t shortcut;
          if (model.expected_path(probe, model.head + 2, '0, path) &&
              model.expected_path(probe, model.head + 2, across, shortcut) && shortcut[tile] &&
              popcount(shortcut) < popcount(path))
            return probe;
        end
      end
    end
    path = '0;
    return '0;
  endfunction

  // A tick sampled at the first edge that samples core_rst_n high is counted and advances the head
  task automatic test_tick_at_release();
    bit [31:0] ticks, status;

    $display("%0.1f ns: tick at release: a tick at the first edge that samples core_rst_n high", $realtime);
    core_cycles(8);
    core_rst_n = 1'b0;
    core_cycles(4);

    // Release after the tick driver has run at this edge, so that it ends the pulse at the next one
    #(period_ns / 8.0);
    core_rst_n = 1'b1;
    tick = 1'b1;
    model.power_up();
    instr_queue.delete();
    wait_init();
    if (last_tick_cycle != core_release_cycle + 1 || model.count_ticks != 1)
      fail("tick at release: stimulus error, the tick was not sampled at the first edge with core_rst_n high");
    read_reg(REG_TICKS, ticks);
    read_reg(REG_STATUS, status);
    if (ticks != model.count_ticks || status[14:8] != 7'(model.head_slot()))
      fail($sformatf("tick at release: TICKS %0d and STATUS.head %0d after the initialisation, expected %0d and %0d",
                     ticks, status[14:8], model.count_ticks, model.head_slot()));
    else $display("%0.1f ns: tick at release: TICKS %0d and STATUS.head %0d, pass", $realtime, ticks, status[14:8]);
  endtask

  // both resets at their minimum length, alone and together, from random states
  task automatic test_reset_random();
    bit [31:0] data;
    int resp;

    // random inputs from time zero while both resets are low
    hold_checks = 1'b0;
    drive_ports = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    for (int i = 0; i < 4; i++) begin
      @(posedge drive_clk);
      instr_valid = 1'($urandom);
      instr_data = {$urandom, $urandom};
      tick = 1'($urandom);
      issue_ready = 1'($urandom);
      s_axi_awvalid = 1'($urandom);
      s_axi_awaddr = 12'($urandom);
      s_axi_wvalid = 1'($urandom);
      s_axi_wdata = $urandom;
      s_axi_arvalid = 1'($urandom);
      s_axi_araddr = 12'($urandom);
      s_axi_bready = 1'($urandom);
      s_axi_rready = 1'($urandom);
    end
    @(posedge cfg_drive);
    instr_valid = 1'b0;
    tick = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    issue_ready = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    model.power_up();
    cfg_side_reset();
    drive_ports = 1'b1;
    wait_init();
    hold_checks = 1'b1;
    check_counters("after both resets from a random start");
    expect_reg(REG_CONTROL, 32'h0, 32'h1, "CONTROL after reset");
    expect_reg(REG_TILE_MAP, 32'h0, '1, "TILE_MAP[0] after reset");
    lattice_layout();
    load_layout();

    for (int round = 0; round < 6; round++) begin
      int kind = round % 3;
      int phase = $urandom_range(1);
      $display("%0.1f ns: round %0d, %s reset at minimum length", $realtime, round,
               kind == 0 ? "core" : kind == 1 ? "cfg" : "both");
      tick_period = 19 + round;
      offer_traffic(30, 1'b1);
      core_cycles(300 + $urandom_range(200));
      tick_period = 0;
      core_cycles(6);
      if (phase) @(posedge cfg_drive);
      else begin
        @(posedge cfg_drive);
        @(posedge drive_clk);
      end

      // reset with random instruction and tick inputs
      if (kind != 1) core_rst_n = 1'b0;
      if (kind != 0) cfg_rst_n = 1'b0;
      drive_ports = (kind == 1);
      for (int i = 0; i < 4; i++) begin
        @(posedge drive_clk);
        if (kind != 1) begin
          instr_data = {$urandom, $urandom};
          instr_valid = (i >= 1) ? 1'($urandom) : 1'b0;
        end
      end
      if (kind != 1) instr_valid = 1'b0;
      drive_ports = 1'b1;
      if (kind != 1) begin
        core_rst_n = 1'b1;
        model.power_up();
        instr_queue.delete();
      end
      if (kind != 0) begin
        cfg_rst_n = 1'b1;
        cfg_side_reset();
      end
      if (kind != 1) begin
        wait_init();
        check_counters("after core reset");
      end else begin
        core_cycles(600);
        check_counters("after cfg reset");
      end
      if (kind != 0) expect_reg(REG_CONTROL, 32'h0, 32'h1, "CONTROL after cfg reset");
      if (kind == 1) begin
        bit [31:0] status;
        int polls = 0;
        do begin
          read_reg(REG_STATUS, status);
          polls++;
        end while (!status[0] && polls < 200);
      end else disable_and_wait_idle();
      load_layout();
      wait_drained(40000);
      core_cycles(20);
      check_counters($sformatf("round %0d", round));
    end
  endtask

  // Every tile blocked in turn beside a short inject, in every engine. Each site blocks tile t, by the tile
  // map or by a patch, and injects from the free tile X beside t into the patch T on a side of t across
  // which T may be entered. The path must go round t to the far side of T, and an engine that takes t as
  // free gives the three tiles X, t, T instead.
  task automatic test_floods();
    bit [1:0] old_code [256];
    bit [9:0] old_patch [128];
    bit [63:0] sites [$];

    bring_up();
    $display("%0.1f ns: floods beside blocked tiles", $realtime);
    for (int frame = 0; frame < 16; frame++) begin
      int row_offset = frame / 4;
      int column_offset = frame % 4;

      // lay out 16 sites 4 tiles apart
      old_code = layout_code;
      old_patch = layout_patch;
      clear_layout();
      sites.delete();
      for (int site = 0; site < 16; site++) begin
        int r = 4 * (site / 4) + row_offset;
        int c = 4 * (site % 4) + column_offset;
        int blocked = 16 * r + c;
        int target = (r < 8) ? blocked + 16 : blocked - 16;
        int source = (c < 8) ? blocked + 1 : blocked - 1;
        if ((site + frame) % 2 == 0) layout_code[blocked] = 2'd3;
        else place(16 + site, r, c, 1'b0);
        place(site, target / 16, target % 16, 1'b0);
        sites.push_back(make_instr(OP_INJECT, 7'(site), 7'd0, 1'b0, 1'b0, 8'(source), 24'd0));
      end
      disable_and_wait_idle();
      send_ticks(6);
      write_layout_changes(old_code, old_patch);
      write_reg(REG_COMMAND, 32'h1);
      model.ring_clear();
      enable_scheduler();
      foreach (sites[i]) begin
        tiles_t path;
        if (!model.expected_path(sites[i], model.head + 2, '0, path) || popcount(path) < 5)
          fail($sformatf("frame %0d site %0d: the inject does not need a detour", frame, i));
      end

      run_in_every_engine(sites);
    end
    check_counters("after the floods");

    // Straight paths along every row and column, and round each corner, cross every tile
    $display("%0.1f ns: straight floods across every tile", $realtime);
    for (int frame = 0; frame < 3; frame++) begin
      old_code = layout_code;
      old_patch = layout_patch;
      clear_layout();
      sites.delete();
      for (int i = 0; i < 16 && frame < 2; i++) begin
        if (frame == 0) place(i, i, 15, 1'b1);
        else place(i, 15, i, 1'b0);
        sites.push_back(make_instr(OP_INJECT, 7'(i), 7'd0, 1'b0, 1'b0, 8'((frame == 0) ? 16 * i : i), 24'd0));
      end
      if (frame == 2) begin
        int corner_target [4] = '{16, 31, 224, 239};
        int corner_source [4] = '{1, 14, 241, 254};

        // With more engines than corners, straight injects along the middle rows fill the groups. A search of
        // two steps then ends before the last launch, which would take the freed engine, so the corner
        // injects start six tiles along the edge instead.
        if (ENGINES > 4) corner_source = '{6, 9, 246, 249};
        foreach (corner_target[i]) begin
          place(i, corner_target[i] / 16, corner_target[i] % 16, 1'b0);
          sites.push_back(make_instr(OP_INJECT, 7'(i), 7'd0, 1'b0, 1'b0, 8'(corner_source[i]), 24'd0));
        end
        for (int i = 4; i < ENGINES; i++) begin
          place(i, i + 3, 15, 1'b1);
          sites.push_back(make_instr(OP_INJECT, 7'(i), 7'd0, 1'b0, 1'b0, 8'(16 * (i + 3)), 24'd0));
        end
      end
      disable_and_wait_idle();
      send_ticks(6);
      write_layout_changes(old_code, old_patch);
      write_reg(REG_COMMAND, 32'h1);
      model.ring_clear();
      enable_scheduler();
      run_in_every_engine(sites);
    end
    check_counters("after the straight floods");

    // Every tile defective but one patch, so a move of that patch onto any tile is illegal
    $display("%0.1f ns: a move onto every tile of a defective map", $realtime);
    old_code = layout_code;
    old_patch = layout_patch;
    clear_layout();
    foreach (layout_code[t]) layout_code[t] = 2'd3;
    place(0, 0, 0, 1'b0);
    disable_and_wait_idle();
    write_layout_changes(old_code, old_patch);
    enable_scheduler();
    for (int t = 0; t < 256; t++) send(op(OP_MOVE, 0, 0, 0, 0, t));
    wait_sent();

    // the model rejects them on arrival, the design one move at a time
    begin
      bit [31:0] count;
      int polls = 0;
      do begin
        core_cycles(100);
        read_reg(REG_ILLEGAL, count);
        polls++;
      end while (count < model.count_illegal && polls < 100);
    end
    core_cycles(20);
    check_counters("after the moves onto defective tiles");

    // Qubit 0 steps east along row 8 and qubit 1 follows onto the tile it left, while the release of that
    // tile waits in the queue. An extra move after four pairs puts the release in every queue entry.
    $display("%0.1f ns: a move onto a released tile from every release-queue entry", $realtime);
    old_code = layout_code;
    old_patch = layout_patch;
    clear_layout();
    place(0, 8, 1, 1'b0);
    place(1, 8, 0, 1'b0);
    place(2, 0, 0, 1'b0);
    disable_and_wait_idle();
    write_layout_changes(old_code, old_patch);
    write_reg(REG_COMMAND, 32'h1);
    model.ring_clear();
    enable_scheduler();
    for (int pair = 0; pair < 8; pair++) begin
      bit [63:0] lead_move = op(OP_MOVE, 0, 0, 0, 0, 130 + pair);
      bit [63:0] follow = op(OP_MOVE, 1, 0, 0, 0, 129 + pair);
      bit seen;
      if (pair == 4) begin
        send(op(OP_MOVE, 2, 0, 0, 0, 1));
        wait_drained();
      end
      send(lead_move);
      wait_issued(lead_move[23:0], 400, seen);
      send(follow);
      core_cycles(30);
      while (model.move_pending()) send_ticks(1);
      wait_drained();
    end
    check_counters("after the moves onto released tiles");

    test_longest_search();
    test_move_at_furthest();
    test_last_candidate();
    end_if_failed();
    test_reverse_floods();
    end_if_failed();
    test_moves_onto_patches();
    end_if_failed();
    test_reads_at_rebuild();
    end_if_failed();
    test_read_at_rewrite();
    end_if_failed();

    // load the lattice for the rest
    old_code = layout_code;
    old_patch = layout_patch;
    lattice_layout();
    change_layout(old_code, old_patch);
    test_late_wrap();
    end_if_failed();
    test_ticks_alone();
    end_if_failed();
    test_candidate_sweep();
  endtask

  // A corridor that snakes over rows 0 to 6, walled by defects, so an inject from (0, 1) into the patch at
  // (6, 2) floods for 63 steps, the longest search the step store allows
  function automatic void snake_layout();
    clear_layout();
    for (int t = 16 * 7; t < 256; t++) layout_code[t] = 2'd3;
    for (int c = 0; c < 16; c++) begin
      if (c != 15) layout_code[16 + c] = 2'd3;
      if (c != 0) layout_code[48 + c] = 2'd3;
      if (c != 15) layout_code[80 + c] = 2'd3;
    end
    place(0, 6, 2, 1'b1);
  endfunction

  // At the specification's tick period for the longest search every search sees at most 3 ticks. Each
  // send-back then raises the lead by at least one, so the operation issues after at most 3 retries.
  localparam int LONGEST_TICK_PERIOD = 46;
  localparam int LONGEST_RETRY_BOUND = 3;

  task automatic test_longest_search();
    bit [1:0] old_code [256];
    bit [9:0] old_patch [128];
    tiles_t path;
    bit [63:0] probe = make_instr(OP_INJECT, 7'd0, 7'd0, 1'b0, 1'b0, 8'd1, 24'd0);
    int worst = 0;
    int passed = 0;

    $display("%0.1f ns: the longest search at a tick period of %0d cycles", $realtime, LONGEST_TICK_PERIOD);
    old_code = layout_code;
    old_patch = layout_patch;
    snake_layout();
    disable_and_wait_idle();
    send_ticks(6);
    write_layout_changes(old_code, old_patch);
    write_reg(REG_COMMAND, 32'h1);
    model.ring_clear();
    enable_scheduler();
    if (!model.expected_path(probe, model.head + 2, '0, path) || popcount(path) != 64) begin
      fail($sformatf("longest search: the snake gives a path of %0d tiles, expected 64", popcount(path)));
      return;
    end

    // the search alone with no tick
    begin
      bit [63:0] inject = probe;
      bit seen;
      inject[23:0] = 24'(++next_tag);
      send(inject);
      wait_sent();
      wait_issued(inject[23:0], 2000, seen);
      if (!seen) fail("longest search: not issued with no tick");
      else $display("%0.1f ns: longest search: 63 steps, issued %0d cycles after its transfer with no tick", $realtime,
                    issue_cycle_of[int'(inject[23:0])] - accept_cycle_of[int'(inject[23:0])]);
      wait_drained();
    end

    // periodic ticks at five phases of the transfer
    tick_period = LONGEST_TICK_PERIOD;
    for (int phase = 0; phase < 5; phase++) begin
      bit [63:0] inject = probe;
      bit [31:0] count_before, count_after;
      bit seen;
      inject[23:0] = 24'(++next_tag);
      while (tick_phase != (9 * phase) % LONGEST_TICK_PERIOD) @(posedge drive_clk);
      read_reg(REG_RETRIES, count_before);
      send(inject);
      wait_sent();
      wait_issued(inject[23:0], 3000, seen);
      read_reg(REG_RETRIES, count_after);
      $display("%0.1f ns: longest search: phase %0d: %s after %0d retries, expected at most %0d", $realtime, phase,
               seen ? "issued" : "not issued", count_after - count_before, LONGEST_RETRY_BOUND);
      if (!seen || count_after - count_before > LONGEST_RETRY_BOUND)
        fail($sformatf("longest search: phase %0d: %s after %0d retries, expected an issue after at most %0d", phase,
                       seen ? "issued" : "not issued", count_after - count_before, LONGEST_RETRY_BOUND));
      else passed++;
      if (count_after - count_before > worst) worst = count_after - count_before;
      wait_drained();
    end
    tick_period = 0;
    core_cycles(50);
    if (passed == 5)
      $display("%0.1f ns: longest search: issued at every phase, at most %0d retries, bound %0d, pass", $realtime, worst,
               LONGEST_RETRY_BOUND);
    check_counters("after the longest search");
  endtask

  // A move that commit sends back while a later slot is committed retries from F. Qubit 1 waits in the dead
  // end west of qubit 0 and is held at H + 63 by a chain of splits, and a ring clear then leaves F at H + 1,
  // so the move of qubit 0 along the snake starts in H + 2. The split of qubit 1 sent behind it commits in
  // H + 63 while the move floods, commit sends the move back, and its retry must start at F, the horizon
  // slot, with no tick and after exactly one retry. A retry from the slot after the failed one is sent back
  // once for every slot up to F, and one that finds F out of range waits for a tick.
  localparam int FURTHEST_DISTANCE = 63;
  localparam int FURTHEST_ISSUE_LIMIT = 600;

  task automatic test_move_at_furthest();
    bit [1:0] old_code [256];
    bit [9:0] old_patch [128];
    bit [63:0] move;
    bit [63:0] split;
    bit [31:0] retries_before, retries_after;
    longint head_before;
    longint move_slot, split_slot;
    tiles_t path;
    int missing;
    bit seen;

    $display("%0.1f ns: move retry at F: a move sent back behind a split committed in H + %0d", $realtime,
             FURTHEST_DISTANCE);

    // let qubit 0 fall back to H + 2, and place qubit 1 in the dead end west of it
    send_ticks(8);
    old_code = layout_code;
    old_patch = layout_patch;
    place(1, 6, 0, 1'b0);
    disable_and_wait_idle();
    write_layout_changes(old_code, old_patch);
    enable_scheduler();

    // hold qubit 1 at H + 63, behind a first split that sets L back to 2
    send(op(OP_SPLIT, 1));
    wait_drained();
    missing = model.head + FURTHEST_DISTANCE - model.earliest_of(1);
    repeat (missing) send(op(OP_SPLIT, 1));
    wait_drained();
    head_before = model.head;
    if (model.earliest_of(1) != head_before + FURTHEST_DISTANCE) begin
      fail($sformatf("move retry at F: case not reached, qubit 1 free from H + %0d", model.earliest_of(1) - head_before));
      return;
    end

    // clear the ring, which leaves the scoreboard as it is
    disable_and_wait_idle();
    write_reg(REG_COMMAND, 32'h1);
    model.ring_clear();
    enable_scheduler();

    // the move, then the split that commits behind its slot
    move = op(OP_MOVE, 0, 0, 0, 0, 1);
    if (!model.expected_path(move, model.head + 2, '0, path) || popcount(path) != 64) begin
      fail($sformatf("move retry at F: the move along the snake has a path of %0d tiles, expected 64", popcount(path)));
      return;
    end
    split = op(OP_SPLIT, 1);
    read_reg(REG_RETRIES, retries_before);
    send(move);
    send(split);
    wait_sent();
    wait_issued(move[23:0], FURTHEST_ISSUE_LIMIT, seen);
    read_reg(REG_RETRIES, retries_after);
    if (!seen) begin
      fail($sformatf("move retry at F: move not issued %0d cycles after its transfer with no tick, RETRIES rose by %0d",
                     FURTHEST_ISSUE_LIMIT, retries_after - retries_before));
      return;
    end
    move_slot = model.issue_slot_of[int'(move[23:0])] - head_before;
    split_slot = was_issued(split[23:0]) ? model.issue_slot_of[int'(split[23:0])] - head_before : -1;
    $display("%0.1f ns: move retry at F: split in H + %0d, move in H + %0d after %0d retries, %0d cycles after its transfer",
             $realtime, split_slot, move_slot, retries_after - retries_before,
             issue_cycle_of[int'(move[23:0])] - accept_cycle_of[int'(move[23:0])]);
    if (model.head != head_before)
      fail($sformatf("move retry at F: case not reached, %0d ticks before the move issued", model.head - head_before));
    if (split_slot != FURTHEST_DISTANCE)
      fail($sformatf("move retry at F: case not reached, split in H + %0d, expected H + %0d", split_slot,
                     FURTHEST_DISTANCE));
    if (move_slot != FURTHEST_DISTANCE || retries_after - retries_before != 1)
      fail($sformatf("move retry at F: move in H + %0d after %0d retries, expected F, H + %0d, after exactly 1",
                     move_slot, retries_after - retries_before, FURTHEST_DISTANCE));
    else $display("%0.1f ns: move retry at F: retry started at F, pass", $realtime);

    // let the head pass the move's slot, which releases its source tile
    send_ticks(FURTHEST_DISTANCE + 7);
    check_counters("after the move retry at F");
  endtask

  // A retry in the last engine whose next slots every other engine searches takes its last candidate. The
  // N - 1 longest west merges of the directed layout are held to H + 3 to H + N + 1 by splits of their first
  // qubits, and the walled-off merge 9-11 sent behind them launches in the last engine in H + 2, whose row
  // holds a split. Its flood fails at once, its retry passes the N - 1 searched slots into H + N + 2, and the
  // empty row there retires it after one retry. A retry that found no free candidate would wait, and then
  // fail again on the rows that the merges and splits fill.
  // The candidates are prepared from the engine's old slot until the launch, so a burst of the same merges
  // and merge 0-1 first leaves an old slot behind the head in every engine.
  localparam int LAST_CANDIDATE_POLLS = 40;

  task automatic test_last_candidate();
    bit [1:0] old_code [256];
    bit [9:0] old_patch [128];
    int west [10] = '{4, 5, 6, 7, 8, 10, 12, 13, 14, 15};
    bit [63:0] skip = '1;
    bit [63:0] merges [$];
    bit [63:0] walled;
    bit [31:0] retries_before, retries_after, unroutable;
    longint head_before;
    int polls = 0;
    bit placed = 1'b1;

    $display("%0.1f ns: last candidate: a retry in engine %0d behind %0d searched slots", $realtime, ENGINES - 1,
             ENGINES - 1);

    // the directed layout on an empty ring, with every entry back at H + 2
    send_ticks(70);
    old_code = layout_code;
    old_patch = layout_patch;
    directed_layout();
    disable_and_wait_idle();
    write_layout_changes(old_code, old_patch);
    write_reg(REG_COMMAND, 32'h1);
    model.ring_clear();
    enable_scheduler();
    foreach (west[i]) skip[west[i]] = 1'b0;
    long_merges(ENGINES - 1, skip, merges);
    if (merges.size() < ENGINES - 1) begin
      fail($sformatf("last candidate: the directed layout gives %0d long west merges, %0d needed", merges.size(),
                     ENGINES - 1));
      return;
    end

    // leave a slot behind the head in every engine
    foreach (merges[i]) begin
      bit [63:0] early = merges[i];
      early[23:0] = 24'(++next_tag);
      send(early);
    end
    send(op(OP_MERGE, 0, 1, 0, 0));
    wait_drained();
    send_ticks(ENGINES + 4);

    // Hold merge i to H + 3 + i, behind a measure that sees no tick. Each split is sent alone, because
    // concurrent splits would pass each other's slots.
    send(op(OP_MEASURE, 19));
    wait_drained();
    head_before = model.head;
    foreach (merges[i])
      repeat (i + 1) begin
        send(op(OP_SPLIT, merges[i][60:54]));
        wait_drained();
      end
    foreach (merges[i])
      if (model.earliest_of(merges[i][60:54]) != head_before + 3 + i) placed = 1'b0;
    if (!placed || model.head != head_before) begin
      fail("last candidate: case not reached, the splits did not hold the merges to their slots");
      return;
    end

    // the merges, then the walled-off merge in the last engine
    read_reg(REG_RETRIES, retries_before);
    foreach (merges[i]) begin
      merges[i][23:0] = 24'(++next_tag);
      send(merges[i]);
    end
    walled = op(OP_MERGE, 9, 11, 0, 0);
    send(walled);
    wait_sent();
    do begin
      core_cycles(50);
      read_reg(REG_UNROUTABLE, unroutable);
      polls++;
    end while (unroutable == model.count_unroutable && polls < LAST_CANDIDATE_POLLS);
    read_reg(REG_RETRIES, retries_after);
    if (unroutable != model.count_unroutable + 1) begin
      fail($sformatf("last candidate: merge 9-11 not retired after %0d polls, RETRIES rose by %0d", polls,
                     retries_after - retries_before));
      return;
    end
    model.retire_unroutable(walled[23:0]);
    wait_drained();
    $display("%0.1f ns: last candidate: merge 9-11 retired after %0d retries, %0d polls", $realtime,
             retries_after - retries_before, polls);
    foreach (merges[i])
      if (!was_issued(merges[i][23:0]) || model.issue_slot_of[int'(merges[i][23:0])] != head_before + 3 + i)
        fail($sformatf("last candidate: case not reached, merge %0d in slot %0d, expected H + %0d", i,
                       model.issue_slot_of[int'(merges[i][23:0])], 3 + i));
    if (model.head != head_before)
      fail($sformatf("last candidate: case not reached, %0d ticks during the case", model.head - head_before));
    if (retries_after - retries_before != 1)
      fail($sformatf("last candidate: RETRIES rose by %0d, exactly 1 expected with the retry in H + %0d",
                     retries_after - retries_before, ENGINES + 2));
    else $display("%0.1f ns: last candidate: retry in the last candidate, pass", $realtime);
    send_ticks(8);
    check_counters("after the last candidate");
  endtask

  // ---------------------------------------------------------------------------
  // Flood directions, patch map, patch-table reads, late count, tick counts and retry candidates

  // End the run at the first failed case. The cases below judge the counters against the model, so after
  // a failure they would only wait out their limits.
  task automatic end_if_failed();
    if (bench_errors + model.errors > 0) finish_run();
  endtask

  // Load the layout that replaces old_code and old_patch, on an empty ring
  task automatic change_layout(input bit [1:0] old_code [256], input bit [9:0] old_patch [128]);
    disable_and_wait_idle();
    send_ticks(6);
    write_layout_changes(old_code, old_patch);
    write_reg(REG_COMMAND, 32'h1);
    model.ring_clear();
    enable_scheduler();
  endtask

  // Straight injects to the west along every row and to the north along every column. With the straight
  // floods above, every tile is entered from each of its neighbours in every engine.
  task automatic test_reverse_floods();
    bit [1:0] old_code [256];
    bit [9:0] old_patch [128];
    bit [63:0] sites [$];

    $display("%0.1f ns: reverse floods: straight injects to the west and to the north across every tile", $realtime);
    for (int frame = 0; frame < 2; frame++) begin
      old_code = layout_code;
      old_patch = layout_patch;
      clear_layout();
      sites.delete();
      for (int i = 0; i < 16; i++) begin
        if (frame == 0) place(i, i, 0, 1'b1);
        else place(i, 0, i, 1'b0);
        sites.push_back(make_instr(OP_INJECT, 7'(i), 7'd0, 1'b0, 1'b0, 8'((frame == 0) ? 16 * i + 15 : 240 + i),
                                   24'd0));
      end
      change_layout(old_code, old_patch);
      foreach (sites[i]) begin
        tiles_t path;
        if (!model.expected_path(sites[i], model.head + 2, '0, path) || popcount(path) != 16)
          fail($sformatf("reverse floods: frame %0d site %0d is not a straight path of 16 tiles", frame, i));
      end
      run_in_every_engine(sites);
    end
    check_counters("after the reverse floods");
  endtask

  // A move onto the tile of each of 128 patches is illegal. The patches fill the odd rows, and then the even
  // rows numbered from the south, so that the rebuild sweep sets a patch's bit before it sets the bits of
  // later patches in the same column.
  localparam int PATCH_MOVE_POLLS = 100;

  task automatic test_moves_onto_patches();
    bit [1:0] old_code [256];
    bit [9:0] old_patch [128];

    for (int parity = 0; parity < 2; parity++) begin
      string rows = parity ? "even" : "odd";
      bit [31:0] count;
      int polls = 0;

      $display("%0.1f ns: patch map: a move onto each of 128 patches on the %s rows", $realtime, rows);
      old_code = layout_code;
      old_patch = layout_patch;
      clear_layout();
      for (int q = 0; q < 128; q++) place(q, parity ? 14 - 2 * (q / 16) : 2 * (q / 16) + 1, q % 16, 1'b0);
      change_layout(old_code, old_patch);
      for (int q = 0; q < 128; q++) send(op(OP_MOVE, 0, 0, 0, 0, layout_patch[q][7:0]));
      wait_sent();

      // wait for the design, which rejects one move at a time
      do begin
        core_cycles(100);
        read_reg(REG_ILLEGAL, count);
        polls++;
      end while (count < model.count_illegal && polls < PATCH_MOVE_POLLS);
      core_cycles(20);
      $display("%0.1f ns: patch map: %s rows: ILLEGAL %0d, expected %0d", $realtime, rows, count, model.count_illegal);
      check_counters($sformatf("after the moves onto the patches of the %s rows", rows));
    end
  endtask

  // Clearing CONTROL.enable while the rebuild that the enable started still runs leaves the scheduler idle, so
  // PATCH reads are answered during the sweep. On the 128 patches that the moves above leave on the even rows,
  // a move onto each patch must still be illegal after the next enable, which does not rebuild the map again.
  localparam int REBUILD_READS = 8;

  task automatic test_reads_at_rebuild();
    bit [31:0] status, count, data;
    int resp;
    int polls = 0;
    int wrong = 0;

    $display("%0.1f ns: reads at rebuild: PATCH reads while the rebuild at enable runs", $realtime);
    disable_and_wait_idle();
    write_reg(REG_PATCH + 12'(4 * 64), {22'd0, layout_patch[64]});
    model.write_patch(64, layout_patch[64]);
    enable_scheduler();
    write_reg(REG_CONTROL, 32'h0);
    model.cfg_enable = 1'b0;
    model.disable_scheduler();

    // reads back to back, from a STATUS that shows the rebuild running with the scheduler idle
    read_reg(REG_STATUS, status);
    if (!(status[0] && status[2])) begin
      fail($sformatf("reads at rebuild: case not reached, STATUS %h before the reads, expected idle and init_busy",
                     status));
      return;
    end
    for (int i = 0; i < REBUILD_READS; i++) begin
      int q = (37 * i + 5) % 128;
      axi_read(REG_PATCH + 12'(4 * q), data, resp);
      if (resp != RESP_OKAY || data != {22'd0, model.patch_entry[q]}) begin
        fail($sformatf("reads at rebuild: PATCH[%0d] read during the rebuild: response %0d data %h, expected OKAY and %h",
                       q, resp, data, {22'd0, model.patch_entry[q]}));
        wrong++;
      end
    end
    read_reg(REG_STATUS, status);
    $display("%0.1f ns: reads at rebuild: %0d PATCH reads, %0d wrong, rebuild %s after them", $realtime, REBUILD_READS,
             wrong, status[2] ? "still running" : "ended");

    // enable without a PATCH write since, then a move onto every patch
    enable_scheduler();
    for (int q = 0; q < 128; q++) send(op(OP_MOVE, 0, 0, 0, 0, layout_patch[q][7:0]));
    wait_sent();
    do begin
      core_cycles(100);
      read_reg(REG_ILLEGAL, count);
      polls++;
    end while (count < model.count_illegal && polls < PATCH_MOVE_POLLS);
    core_cycles(20);
    if (count != model.count_illegal)
      fail($sformatf("reads at rebuild: ILLEGAL %0d, expected %0d, so %0d moves onto patches were not rejected", count,
                     model.count_illegal, model.count_illegal - count));
    else $display("%0.1f ns: reads at rebuild: ILLEGAL %0d, every move onto a patch rejected, pass", $realtime, count);
    check_counters("after the moves behind the reads at the rebuild");
  endtask

  // Illegal injects stream through dispatch, one patch-table read every four cycles, while a move commits
  // and rewrites its entry. The stream starts at a later offset from the move each time, so that some read
  // falls in the cycle of the rewrite. That read must wait, because a read in a write cycle returns the
  // moved qubit's old entry, which is valid and would launch the inject.
  localparam int REWRITE_OFFSETS = 12;
  localparam int REWRITE_STREAM = 12;

  task automatic test_read_at_rewrite();
    bit [1:0] old_code [256];
    bit [9:0] old_patch [128];
    bit [31:0] count;
    int polls = 0;

    $display("%0.1f ns: read at rewrite: %0d illegal injects behind each of %0d moves", $realtime, REWRITE_STREAM,
             REWRITE_OFFSETS);
    old_code = layout_code;
    old_patch = layout_patch;
    clear_layout();
    place(0, 8, 0, 1'b0);
    change_layout(old_code, old_patch);

    // step qubit 0 east along row 8, one tile per offset
    for (int offset = 0; offset < REWRITE_OFFSETS; offset++) begin
      send(op(OP_MOVE, 0, 0, 0, 0, 129 + offset));
      core_cycles(offset);
      for (int i = 0; i < REWRITE_STREAM; i++) send(op(OP_INJECT, 64 + i, 0, 0, 0, 255));
      wait_drained();
      core_cycles(4 * REWRITE_STREAM);
      while (model.move_pending()) send_ticks(1);
    end

    do begin
      read_reg(REG_ILLEGAL, count);
      polls++;
    end while (count < model.count_illegal && polls < 10);
    $display("%0.1f ns: read at rewrite: ILLEGAL %0d, expected %0d", $realtime, count, model.count_illegal);
    check_counters("after the reads at the rewrites");
  endtask

  // Two merges wait in the issue buffer, one at the port and one behind it, while the head passes their
  // slots and, 128 ticks later, comes round to the same slot numbers. Each is one late issue.
  localparam int WRAP_TICKS = 140;
  localparam int WRAP_POLLS = 20;

  task automatic test_late_wrap();
    int late_before = model.count_late;
    int polls = 0;
    bit [31:0] pushed_before, pushed;
    bit [63:0] first = op(OP_MERGE, 9, 20, 1, 0);
    bit [63:0] second = op(OP_MERGE, 27, 45, 0, 0);

    $display("%0.1f ns: late wrap: two buffered merges held for %0d ticks", $realtime, WRAP_TICKS);
    late_allowed = 1'b1;
    ready_percent = 0;
    read_reg(REG_ISSUED, pushed_before);
    send(first);
    send(second);
    wait_sent();

    // tick once both are in the buffer, which ISSUED counts
    do begin
      core_cycles(50);
      read_reg(REG_ISSUED, pushed);
      polls++;
    end while (pushed != pushed_before + 2 && polls < WRAP_POLLS);
    if (pushed != pushed_before + 2) fail($sformatf("late wrap: %0d merges pushed, expected 2", pushed - pushed_before));
    send_ticks(WRAP_TICKS);
    ready_percent = 100;
    wait_drained();
    late_allowed = 1'b0;
    $display("%0.1f ns: late wrap: %0d late issues, expected 2", $realtime, model.count_late - late_before);
    if (model.count_late != late_before + 2) fail("late wrap: the bench did not make both merges late");
    check_counters("after the late merges held past a head wrap");
    write_reg(REG_COMMAND, 32'h2);
    model.error_clear();
  endtask

  // A long merge alone in engine k sees two ticks and commits, so it sets the lead to 4. Merges of 10 or 11
  // tiles hold engines 0 to k - 1 until it launches and commit before the ticks, which come at least
  // ALONE_LAUNCH cycles after its transfer. Splits of its first qubit hold it out to H + 6, so that the
  // ticks do not send it back.
  localparam int ALONE_TICKS = 2;
  localparam int ALONE_BUSY_TILES = 11;
  localparam int ALONE_LAUNCH = 16;

  task automatic test_ticks_alone();
    bit [63:0] skip = '0;
    bit [63:0] long_one [$];
    bit [63:0] busy [$];

    $display("%0.1f ns: ticks alone: a merge in each engine sees %0d ticks while the other engines are free",
             $realtime, ALONE_TICKS);
    skip[50] = 1'b1;
    skip[62] = 1'b1;
    skip[63] = 1'b1;
    long_merges(1, skip, long_one);
    if (long_one.size() < 1) begin
      fail("ticks alone: the lattice gives no long merge");
      return;
    end
    skip[long_one[0][60:54]] = 1'b1;
    skip[long_one[0][53:47]] = 1'b1;
    long_merges(ENGINES - 1, skip, busy, ALONE_BUSY_TILES);
    if (busy.size() < ENGINES - 1) begin
      fail($sformatf("ticks alone: the lattice gives %0d short merges, %0d needed", busy.size(), ENGINES - 1));
      return;
    end

    for (int engine = 0; engine < ENGINES; engine++) begin
      bit [63:0] merge = long_one[0];
      bit [63:0] ahead [$];
      bit [31:0] retries_before, retries_after;
      longint head_before, distance;
      bit seen;

      // hold the merge's first qubit, with no tick
      send_ticks(8);
      repeat (4) send(op(OP_SPLIT, merge[60:54]));
      wait_drained();
      head_before = model.head;
      read_reg(REG_RETRIES, retries_before);

      // send the short merges and the long one, and tick once the short ones are issued
      for (int k = 0; k < engine; k++) begin
        bit [63:0] short_merge = busy[k];
        short_merge[23:0] = 24'(++next_tag);
        ahead.push_back(short_merge);
        send(short_merge);
      end
      merge[23:0] = 24'(++next_tag);
      send(merge);
      wait_sent();
      foreach (ahead[k]) begin
        wait_issued(ahead[k][23:0], 400, seen);
        if (!seen) fail($sformatf("ticks alone: engine %0d: merge %0d ahead not issued", engine, k));
      end
      while (cycle < accept_cycle_of[int'(merge[23:0])] + ALONE_LAUNCH) @(posedge drive_clk);
      tick_requests = ALONE_TICKS;
      while (tick_requests > 0 || tick) @(posedge drive_clk);
      wait_issued(merge[23:0], 1000, seen);
      read_reg(REG_RETRIES, retries_after);
      if (!seen || retries_after != retries_before) begin
        fail($sformatf("ticks alone: engine %0d: case not reached, the long merge %s after %0d retries", engine,
                       seen ? "issued" : "not issued", retries_after - retries_before));
        continue;
      end

      // probe the lead that the merge set
      probe_lead(distance);
      $display("%0.1f ns: ticks alone: engine %0d: merge in H + %0d, next search at H + %0d, expected H + %0d",
               $realtime, engine, model.issue_slot_of[int'(merge[23:0])] - head_before, distance,
               lead_after(ALONE_TICKS));
      if (distance != lead_after(ALONE_TICKS))
        fail($sformatf("ticks alone: engine %0d: next search at H + %0d, expected H + %0d after %0d ticks", engine,
                       distance, lead_after(ALONE_TICKS), ALONE_TICKS));
    end
    check_counters("after the ticks seen alone");
  endtask

  // An inject of the given length into a patch that skip leaves free
  function automatic bit [63:0] short_inject(input bit [63:0] skip, input int length);
    for (int q = 0; q < 64; q++)
      for (int t = 0; t < 256 && !skip[q]; t++) begin
        bit [63:0] probe = make_instr(OP_INJECT, 7'(q), 7'd0, 1'b0, 1'b0, 8'(t), 24'd0);
        tiles_t path;
        if (layout_code[t] == 2'd0 && !model.patch_map[t] && model.expected_path(probe, model.head + 2, '0, path) &&
            popcount(path) == length)
          return probe;
      end
    return '0;
  endfunction

  // A retry in engine j takes its last candidate while the other engines search its first N - 1, for every
  // engine j and every rotation of the others over those slots. Splits of their first qubits hold the long
  // merges to H + 3 to H + N + 1, and merge 63-62 launches in engine j in H + 2, where an inject from tile
  // 239 has taken the only exit of qubit 63. Unless j is the last engine, an inject of 6 tiles ahead of it
  // keeps engine j busy until the later merges have launched. Merge 63-62 fails at once, and its retry must
  // pass the searched slots and issue in H + N + 2 after exactly one retry.
  // The retry is judged by its slot, because the mutant runs leave out the slot assertion of dispatch. The
  // first pass puts H + 3 at 0 modulo 16 and the second at 12, so that bits 2 and 3 of the compared slots
  // take both values.
  localparam int SWEEP_SHORT_TILES = 6;
  localparam int SWEEP_ISSUE_LIMIT = 400;

  task automatic test_candidate_sweep();
    bit [63:0] skip = '0;
    bit [63:0] held [$];
    bit [63:0] short_op;
    int passed = 0;
    int rounds = 0;

    skip[50] = 1'b1;
    skip[55] = 1'b1;
    skip[62] = 1'b1;
    skip[63] = 1'b1;
    long_merges(ENGINES - 1, skip, held);
    foreach (held[i]) begin
      skip[held[i][60:54]] = 1'b1;
      skip[held[i][53:47]] = 1'b1;
    end
    short_op = short_inject(skip, SWEEP_SHORT_TILES);
    if (held.size() < ENGINES - 1 || short_op == '0) begin
      fail("candidate sweep: the lattice gives too few merges");
      return;
    end

    $display("%0.1f ns: candidate sweep: a retry in each engine behind %0d searched slots in every order", $realtime,
             ENGINES - 1);
    for (int pass = 0; pass < 2 && passed == rounds; pass++)
      for (int engine = 0; engine < ENGINES && passed == rounds; engine++)
        for (int rotation = 0; rotation < ENGINES - 1 && passed == rounds; rotation++) begin
          bit ok;
          candidate_round(pass ? 12 : 0, engine, rotation, held, short_op, ok);
          rounds++;
          if (ok) passed++;
        end
    if (passed == rounds) $display("%0.1f ns: candidate sweep: %0d of %0d rounds pass", $realtime, passed, rounds);
    else $display("%0.1f ns: candidate sweep: %0d of %0d rounds pass, stopped at the first failed round", $realtime,
                  passed, rounds);
    check_counters("after the candidate sweep");
  endtask

  task automatic candidate_round(input int base, input int engine, input int rotation, input bit [63:0] held [$],
                                 input bit [63:0] short_op, output bit ok);
    bit [63:0] sent [$];
    bit [63:0] exit_taken;
    bit [63:0] retried;
    bit [63:0] ahead;
    int slot_of [$];
    int launches_after = ENGINES - 1 - engine;
    int ticks = ENGINES + 2;
    bit [31:0] retries_before, retries_after;
    longint head_before;
    bit seen;
    string what = $sformatf("candidate sweep: H + 3 at %0d modulo 16, engine %0d, rotation %0d", base, engine,
                            rotation);

    ok = 1'b0;

    // bring H + 3 to the pass's position, with every entry back at H + 2, and set L back to 2
    ticks += ((base - (model.head_slot() + ticks + 3)) % 16 + 16) % 16;
    send_ticks(ticks);
    send(op(OP_MEASURE, 50));
    wait_drained();
    head_before = model.head;

    // take the exit of qubit 63 in H + 2
    exit_taken = op(OP_INJECT, 55, 0, 1, 0, 239);
    send(exit_taken);
    wait_drained();
    if (model.issue_slot_of[int'(exit_taken[23:0])] != head_before + 2) begin
      fail($sformatf("%s: case not reached, the inject from tile 239 in H + %0d", what,
                     model.issue_slot_of[int'(exit_taken[23:0])] - head_before));
      return;
    end

    // hold the other engines' merges to their slots, one qubit at a time
    foreach (held[m]) begin
      slot_of.push_back(3 + (m + rotation) % (ENGINES - 1));
      repeat (slot_of[m] - 2) send(op(OP_SPLIT, held[m][60:54]));
      wait_drained();
    end
    foreach (held[m])
      if (model.earliest_of(held[m][60:54]) != head_before + slot_of[m]) begin
        fail($sformatf("%s: case not reached, merge %0d held to H + %0d", what, m,
                       model.earliest_of(held[m][60:54]) - head_before));
        return;
      end

    // send one operation per engine in launch order, then merge 63-62
    read_reg(REG_RETRIES, retries_before);
    for (int e = 0; e < ENGINES; e++) begin
      if (e == engine) begin
        if (launches_after == 0) continue;
        ahead = short_op;
        ahead[23:0] = 24'(++next_tag);
        send(ahead);
      end else begin
        bit [63:0] merge = held[(e < engine) ? e : e - 1];
        merge[23:0] = 24'(++next_tag);
        sent.push_back(merge);
        send(merge);
      end
    end
    retried = op(OP_MERGE, 63, 62, 0, 0);
    send(retried);
    wait_sent();
    wait_issued(retried[23:0], SWEEP_ISSUE_LIMIT, seen);
    wait_drained();
    read_reg(REG_RETRIES, retries_after);
    if (!seen) begin
      fail($sformatf("%s: merge 63-62 not issued, RETRIES rose by %0d", what, retries_after - retries_before));
      return;
    end

    // check the slots, then the retry count
    foreach (sent[m])
      if (!was_issued(sent[m][23:0]) || model.issue_slot_of[int'(sent[m][23:0])] != head_before + slot_of[m]) begin
        fail($sformatf("%s: case not reached, merge %0d in slot %0d, expected H + %0d", what, m,
                       model.issue_slot_of[int'(sent[m][23:0])], slot_of[m]));
        return;
      end
    if (launches_after > 0 && model.issue_slot_of[int'(ahead[23:0])] != head_before + 2) begin
      fail($sformatf("%s: case not reached, the operation ahead in H + %0d, expected H + 2", what,
                     model.issue_slot_of[int'(ahead[23:0])] - head_before));
      return;
    end
    if (model.head != head_before) begin
      fail($sformatf("%s: case not reached, %0d ticks during the round", what, model.head - head_before));
      return;
    end
    if (model.issue_slot_of[int'(retried[23:0])] != head_before + ENGINES + 2 || retries_after - retries_before != 1)
    begin
      fail($sformatf("%s: merge 63-62 in H + %0d after %0d retries, expected H + %0d after exactly 1", what,
                     model.issue_slot_of[int'(retried[23:0])] - head_before, retries_after - retries_before,
                     ENGINES + 2));
      return;
    end
    $display("%0.1f ns: %s: retry in H + %0d, pass", $realtime, what, ENGINES + 2);
    ok = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Lead at the minimum tick spacing

  // The snake over rows 0 to 6 behind the wall of row 7, and a patch at each end of rows 8 to 15
  function automatic void tick_lead_layout();
    snake_layout();
    for (int t = 16 * 8; t < 256; t++) layout_code[t] = 2'd0;
    for (int r = 8; r < 16; r++) begin
      place(r - 7, r, 0, 1'b0);
      place(r + 1, r, 15, 1'b0);
    end
  endfunction

  // Merge from the west patch of a row to the east patch four rows away, 20 tiles across the grid
  function automatic bit [63:0] edge_merge(int index);
    int row = index % 8;
    return make_instr(OP_MERGE, 7'(1 + row), 7'(9 + (row + 4) % 8), 1'b1, 1'b1, 8'd0, 24'd0);
  endfunction

  // Send one operation with nothing else in flight and no tick, and return its latency
  task automatic lone_latency(input bit [63:0] instr, output longint latency);
    int tag;
    bit seen;
    instr[23:0] = 24'(++next_tag);
    tag = instr[23:0];
    send(instr);
    wait_sent();
    wait_issued(tag, 2000, seen);
    latency = seen ? issue_cycle_of[tag] - accept_cycle_of[tag] : 0;
    if (!seen) fail($sformatf("tick lead: operation %h not issued with no tick", instr));
    wait_drained();
  endtask

  // The design registers tick at the pin and the issue port shows a commit a cycle after it, so a slot
  // committed at distance 2 reaches the bench at distance 1 when a tick came up to 2 cycles before the
  // transfer.
  localparam int TRANSFER_TICK_WINDOW = 2;

  function automatic void check_transfer_slot(string what, int tag);
    longint distance = model.issue_slot_of[tag] - model.head;
    longint since_tick = issue_cycle_of[tag] - last_tick_cycle;
    if (distance > 63 || distance < 1 || (distance == 1 && since_tick > TRANSFER_TICK_WINDOW))
      fail($sformatf("%s: tag %0d transferred in H + %0d, %0d cycles after a tick, expected 2 <= d <= 63", what, tag,
                     distance, since_tick));
  endfunction

  // Ticks at the minimum spacing while the longest search runs in one engine and merges of 20 tiles
  // stream through the others. A merge sees 6 or 7 ticks and sets L to 8 or 9 before each result of
  // the long search. The long search sees 17 or 18 ticks and is sent back, and its retry starts at the L of
  // its own result. That retry is sent back once more only when it sees one tick more than the search
  // before it, so the long search issues after at most 2 retries. A retry that took the L of the last merge
  // instead would be sent back for as long as the stream runs, and releases up to 3.2 stop L at 5.
  localparam int TICK_LEAD_RETRIES = 2;
  localparam int TICK_LEAD_ROUNDS = 8;
  localparam int TICK_LEAD_IN_FLIGHT = 8;
  localparam int TICK_LEAD_BESIDE = 6;
  localparam int TICK_LEAD_DRAIN = 2000;

  task automatic test_tick_lead();
    bit [63:0] probe = make_instr(OP_INJECT, 7'd0, 7'd0, 1'b0, 1'b0, 8'd1, 24'd0);
    tiles_t path;
    bit [31:0] status;
    int polls = 0;
    longint long_alone, merge_alone, split_alone, search, bound;

    tick_lead_layout();
    bring_up();

    // wait for the ring clear, which would add to the first latency
    do begin
      read_reg(REG_STATUS, status);
      polls++;
    end while (status[2] && polls < 100);
    if (status[2]) fail("tick lead: ring clear still busy");

    // check the layout
    if (!model.expected_path(probe, model.head + 2, '0, path) || popcount(path) != 64) begin
      fail($sformatf("tick lead: the snake gives a path of %0d tiles, expected 64", popcount(path)));
      return;
    end
    for (int i = 0; i < 8; i++)
      if (!model.expected_path(edge_merge(i), model.head + 2, '0, path) || popcount(path) != 20) begin
        fail($sformatf("tick lead: edge merge %0d has a path of %0d tiles, expected 20", i, popcount(path)));
        return;
      end

    // time each kind with no tick
    lone_latency(probe, long_alone);
    lone_latency(edge_merge(0), merge_alone);
    lone_latency(make_instr(OP_SPLIT, 7'd1, 7'd0, 1'b0, 1'b0, 8'd0, 24'd0), split_alone);
    $display("%0.1f ns: tick lead: with no tick the long search issues after %0d cycles, a merge after %0d, a split after %0d",
             $realtime, long_alone, merge_alone, split_alone);
    if (long_alone <= split_alone) begin
      fail("tick lead: the long search is no slower than a split");
      return;
    end

    // A split floods nothing, so the difference is one long search. RETRIES also counts the retries of the
    // merges, so the retries of the long search are judged from its latency, with half a search of margin.
    search = long_alone - split_alone;
    bound = long_alone + TICK_LEAD_RETRIES * search + search / 2;
    $display("%0.1f ns: tick lead: one long search takes %0d cycles, issue expected within %0d cycles", $realtime,
             search, bound);

    for (int round = 0; round < TICK_LEAD_ROUNDS; round++) tick_lead_round(probe, round, long_alone, search, bound);
    check_counters("after the tick lead rounds");
  endtask

  task automatic tick_lead_round(input bit [63:0] probe, input int round, input longint long_alone,
                                 input longint search, input longint bound);
    bit [63:0] inject = probe;
    int long_tag;
    int watched [$];
    int sent = 0;
    int left = 0;
    int beside = 0;
    longint accept, deadline, latency;
    bit [31:0] retries_before, retries_after;

    // a split with no tick sets L back to 2
    send(op(OP_SPLIT, 1));
    wait_drained();
    read_reg(REG_RETRIES, retries_before);

    // start the ticks, then the long search at a phase of the round
    tick_period = MIN_TICK_SPACING;
    while (tick_phase != round % MIN_TICK_SPACING) @(posedge drive_clk);
    inject[23:0] = 24'(++next_tag);
    long_tag = inject[23:0];
    send(inject);
    wait_sent();
    accept = accept_cycle_of[long_tag];
    deadline = accept + bound;
    watched.push_back(long_tag);
    $display("%0.1f ns: tick lead: round %0d, long search sent at tick phase %0d", $realtime, round,
             round % MIN_TICK_SPACING);

    // feed merges while the long search waits, and check each transfer against the head it meets
    while ((left > 0 || (!was_issued(long_tag) && cycle < deadline)) && cycle < deadline + TICK_LEAD_DRAIN) begin
      if (!was_issued(long_tag) && cycle < deadline &&
          model.pending_count() + instr_queue.size() < TICK_LEAD_IN_FLIGHT) begin
        bit [63:0] merge = edge_merge(sent);
        merge[23:0] = 24'(++next_tag);
        sent++;
        send(merge);
        watched.push_back(merge[23:0]);
        left++;
      end
      @(posedge drive_clk);
      for (int i = watched.size() - 1; i >= 0; i--)
        if (was_issued(watched[i])) begin
          check_transfer_slot($sformatf("tick lead: round %0d", round), watched[i]);
          if (watched[i] != long_tag) begin
            left--;
            if (!was_issued(long_tag)) beside++;
          end
          watched.delete(i);
        end
    end
    read_reg(REG_RETRIES, retries_after);

    // the long search
    if (!was_issued(long_tag))
      fail($sformatf("tick lead: round %0d: long search not issued within %0d cycles, so retried more than %0d times",
                     round, cycle - accept, TICK_LEAD_RETRIES));
    else begin
      latency = issue_cycle_of[long_tag] - accept;
      $display("%0.1f ns: tick lead: round %0d: long search issued %0d cycles after its transfer, retried about %0d times",
               $realtime, round, latency, (latency - long_alone + search / 2) / search);
      if (latency > bound)
        fail($sformatf("tick lead: round %0d: long search issued after %0d cycles, bound %0d, so retried more than %0d times",
                       round, latency, bound, TICK_LEAD_RETRIES));
    end

    // the stream
    $display("%0.1f ns: tick lead: round %0d: %0d merges sent, %0d committed beside the long search, %0d not committed, RETRIES rose by %0d",
             $realtime, round, sent, beside, left, retries_after - retries_before);
    if (left > 0)
      fail($sformatf("tick lead: round %0d: %0d of %0d merges not committed with ticks %0d cycles apart", round, left,
                     sent, MIN_TICK_SPACING));
    if (beside < TICK_LEAD_BESIDE)
      fail($sformatf("tick lead: round %0d: %0d merges committed beside the long search, expected at least %0d", round,
                     beside, TICK_LEAD_BESIDE));

    // stop the ticks and let the rest issue
    tick_period = 0;
    wait_drained();
    check_counters($sformatf("after tick lead round %0d", round));
  endtask

  // ---------------------------------------------------------------------------
  // Retries that launch on a tick

  typedef struct {
    bit [63:0] instr;
    int        steps;
    longint    latency;
    int        tick_offset;
    longint    launch;
    longint    period;
  } timed_search_t;

  localparam int TICK_LAUNCH_RETRIES = 2;
  localparam int TICK_LAUNCH_OLD_PERIOD = 46;

  // Inject into the snake's patch from the corridor tile that gives a search of the given steps
  function automatic bit [63:0] snake_inject(int steps);
    tiles_t path;
    for (int t = 0; t < 16 * 7; t++) begin
      bit [63:0] instr = make_instr(OP_INJECT, 7'd0, 7'd0, 1'b0, 1'b0, 8'(t), 24'd0);
      if (layout_code[t] == 2'd0 && model.expected_path(instr, model.head + 2, '0, path) &&
          popcount(path) == steps + 1)
        return instr;
    end
    return '0;
  endfunction

  // Let qubit 0 fall back to H + 2 and set L to 2 with a split that sees no tick
  task automatic settle_snake();
    tick_period = 0;
    send_ticks(8);
    send(op(OP_SPLIT, 1));
    wait_drained();
  endtask

  // Time an inject alone: its latency with no tick, the tick that falls in its launch cycle and its retry
  // period, which is the search time plus one cycle to the launch of the retry
  task automatic time_search(input int steps, output timed_search_t timed);
    bit [63:0] attempt;
    longint slot, retried;
    int retries;

    timed.steps = steps;
    timed.instr = snake_inject(steps);
    timed.launch = -1;
    timed.period = 0;
    if (timed.instr == '0) begin
      fail($sformatf("tick launch: no corridor tile gives a search of %0d steps", steps));
      return;
    end
    settle_snake();
    lone_latency(timed.instr, timed.latency);

    // the first tick offset that sends the search back is in its launch cycle
    for (int offset = 0; offset <= 20 && timed.launch < 0; offset++) begin
      attempt = timed.instr;
      attempt[23:0] = 24'(++next_tag);
      settle_snake();
      merge_with_ticks(attempt, '{offset}, slot, retries, retried);
      if (retries > 0) begin
        timed.tick_offset = offset;
        timed.launch = last_tick_cycle - accept_cycle_of[int'(attempt[23:0])];
      end
    end
    if (timed.launch < 0) begin
      fail($sformatf("tick launch: %0d steps: no tick offset from 0 to 20 cycles sends the search back", steps));
      return;
    end

    // one tick half way through the search sends it back once
    attempt = timed.instr;
    attempt[23:0] = 24'(++next_tag);
    settle_snake();
    merge_with_ticks(attempt, '{timed.tick_offset + int'(timed.latency - timed.launch) / 2}, slot, retries, retried);
    timed.period = retried - timed.latency;
    $display("%0.1f ns: tick launch: %0d steps: issued %0d cycles after the transfer with no tick, launch %0d cycles after it, retry period %0d cycles (D = %0d)",
             $realtime, steps, timed.latency, timed.launch, timed.period, timed.period - 1);
    if (retries != 1) begin
      fail($sformatf("tick launch: %0d steps: a tick half way through the search gave %0d retries, expected 1", steps,
                     retries));
      timed.period = 0;
    end
  endtask

  // Tick from the launch cycle of the first search on, every given number of cycles. When that divides the
  // retry period, a retry that is sent back launches on a tick as well.
  task automatic launch_on_tick(input timed_search_t timed, input int every);
    bit [63:0] attempt = timed.instr;
    int tag;
    bit [31:0] retries_before, retries_after;
    longint accept, first_tick, bound, distance;
    string what = $sformatf("tick launch: %0d steps, ticks %0d cycles apart", timed.steps, every);

    if (timed.launch < 0 || timed.period < every || every < MIN_TICK_SPACING) begin
      fail($sformatf("%s: not run, the search was not timed", what));
      return;
    end
    settle_snake();
    read_reg(REG_RETRIES, retries_before);

    // tick in the launch cycle, then periodically
    attempt[23:0] = 24'(++next_tag);
    tag = attempt[23:0];
    send(attempt);
    wait_sent();
    accept = accept_cycle_of[tag];
    tick_at(accept + timed.tick_offset);
    tick_period = every;
    first_tick = last_tick_cycle;
    if (first_tick - accept != timed.launch)
      fail($sformatf("%s: stimulus error: first tick %0d cycles after the transfer, launch at %0d", what,
                     first_tick - accept, timed.launch));

    // wait for the issue
    bound = timed.latency + TICK_LAUNCH_RETRIES * timed.period + timed.period / 2;
    while (!was_issued(tag) && cycle < accept + bound) @(posedge drive_clk);
    if (was_issued(tag)) begin
      distance = model.issue_slot_of[tag] - model.head;
      check_transfer_slot(what, tag);
    end
    read_reg(REG_RETRIES, retries_after);
    if (!was_issued(tag))
      fail($sformatf("%s: not issued within %0d cycles, RETRIES rose by %0d, so retried more than %0d times", what,
                     bound, retries_after - retries_before, TICK_LAUNCH_RETRIES));
    else begin
      $display("%0.1f ns: %s: issued in H + %0d after %0d retries, %0d cycles after the transfer", $realtime, what,
               distance, retries_after - retries_before, issue_cycle_of[tag] - accept);
      if (retries_after - retries_before > TICK_LAUNCH_RETRIES)
        fail($sformatf("%s: %0d retries, expected at most %0d", what, retries_after - retries_before,
                       TICK_LAUNCH_RETRIES));
      if (retries_after == retries_before)
        fail($sformatf("%s: stimulus error: the first search was not sent back", what));
      if ((last_tick_cycle - first_tick) % every != 0)
        fail($sformatf("%s: stimulus error: a tick off the period", what));
    end

    // stop the ticks and let it issue
    tick_period = 0;
    wait_drained();
  endtask

  // Take the period nearest the wanted one among those that divide the retry period of a search, the longer
  // search on a tie. A lone search of k steps retries every 2k + 11 cycles, an odd number, so neither 8 nor 46
  // divides it.
  task automatic launch_near(input timed_search_t searches [$], input int wanted);
    int chosen = -1;
    int every = 0;
    foreach (searches[i])
      for (int candidate = MIN_TICK_SPACING; candidate <= searches[i].period; candidate++)
        if (searches[i].period % candidate == 0 &&
            (chosen < 0 || (candidate - wanted) ** 2 < (every - wanted) ** 2)) begin
          chosen = i;
          every = candidate;
        end
    if (chosen < 0) begin
      fail($sformatf("tick launch: no timed search for a period near %0d cycles", wanted));
      return;
    end
    if (every != wanted)
      $display("%0.1f ns: tick launch: no retry period is a multiple of %0d cycles, the nearest divisor is %0d, of %0d steps",
               $realtime, wanted, every, searches[chosen].steps);
    launch_on_tick(searches[chosen], every);
  endtask

  task automatic test_tick_launch();
    timed_search_t searches [$];

    tick_lead_layout();
    bring_up();

    // time the longest searches
    for (int steps = 63; steps > 55; steps--) begin
      timed_search_t timed;
      time_search(steps, timed);
      searches.push_back(timed);
    end

    // one tick per retry period, then periods near 8 and 46 cycles
    launch_on_tick(searches[0], int'(searches[0].period));
    launch_near(searches, MIN_TICK_SPACING);
    launch_near(searches, TICK_LAUNCH_OLD_PERIOD);
    check_counters("after the launch ticks");
  endtask

  // Groups of one site for each engine sent together after the engines drained, so that each site starts
  // once in each engine. The sites are taken in blocks of one for each engine, each block rotated once for
  // every engine, or, where the engine count does not divide the number of sites, as a window that slides by
  // one site. Either way every site runs once for each engine, so no qubit is pushed further out than the
  // ticks between the layouts bring back.
  task automatic run_in_every_engine(input bit [63:0] sites [$]);
    if (sites.size() < ENGINES) begin
      fail($sformatf("%0d sites cannot keep %0d engines busy", sites.size(), ENGINES));
      return;
    end
    if (sites.size() % ENGINES == 0) begin
      for (int round = 0; round < ENGINES; round++)
        for (int group = 0; group < sites.size(); group += ENGINES)
          send_group(sites, group, round);
    end else begin
      for (int group = 0; group < sites.size(); group++) send_group(sites, group, 0);
    end
  endtask

  task automatic send_group(input bit [63:0] sites [$], input int first, input int round);
    for (int k = 0; k < ENGINES; k++) begin
      int index = (sites.size() % ENGINES == 0) ? first + (k + round) % ENGINES : (first + k) % sites.size();
      bit [63:0] instr = sites[index];
      instr[23:0] = 24'(++next_tag);
      send(instr);
    end
    wait_drained(3000);
  endtask

  // write only the tile-map words and patch entries that differ from the old layout
  task automatic write_layout_changes(input bit [1:0] old_code [256], input bit [9:0] old_patch [128]);
    for (int w = 0; w < 16; w++) begin
      bit [31:0] word = '0;
      bit changed = 1'b0;
      for (int i = 0; i < 16; i++) begin
        word[2*i +: 2] = layout_code[16 * w + i];
        if (layout_code[16 * w + i] != old_code[16 * w + i]) changed = 1'b1;
      end
      if (changed) begin
        write_reg(REG_TILE_MAP + 12'(4 * w), word);
        model.write_tile_word(w, word);
      end
    end
    for (int q = 0; q < 128; q++)
      if (layout_patch[q] != old_patch[q]) begin
        write_reg(REG_PATCH + 12'(4 * q), {22'd0, layout_patch[q]});
        model.write_patch(q, layout_patch[q]);
      end
  endtask

  // random back-pressure on both ports with every operation kind
  task automatic test_backpressure();
    directed_layout();
    bring_up();
    valid_percent = 60;
    ready_percent = 50;
    tick_period = 41;
    $display("%0.1f ns: mixed operations, random valid and ready", $realtime);
    for (int i = 0; i < 150; i++) begin
      int pick = $urandom_range(9);
      int west [8] = '{4, 5, 6, 7, 8, 10, 13, 14};
      int a = west[$urandom_range(7)];
      int b = west[$urandom_range(7)];
      if (pick < 5 && a != b) send(op(OP_MERGE, a, b, 1'($urandom_range(1)), 1'($urandom_range(1))));
      else if (pick == 5) send(op(OP_SPLIT, a));
      else if (pick == 6) send(op(OP_MEASURE, a));
      else if (pick == 7) send(op(OP_INJECT, a, 0, 1'($urandom_range(1)), 0, 48));
      else if (pick == 8) send(op(OP_MERGE, 2, 3));
      else send(op(3'd6, a, b));
    end
    wait_drained(80000);
    tick_period = 0;
    valid_percent = 100;
    ready_percent = 100;
    core_cycles(50);
    check_counters("after back-pressure");

    // Entries fill the window from index 0 while the scheduler is stopped. A chain of merges 7-8 holds
    // every entry but one, which has an independent split and must not wait for the chain. Entry 14 waits
    // on the chain through qubit 7 and entry 15 waits on entry 14 through qubit 5.
    $display("%0.1f ns: window dependencies with a full window", $realtime);
    for (int free_entry = 1; free_entry < 14; free_entry++) begin
      bit [63:0] entries [16];
      bit [31:0] status;
      int polls = 0;
      disable_and_wait_idle();
      for (int e = 0; e < 14; e++) entries[e] = (e == free_entry) ? op(OP_SPLIT, 10) : op(OP_MERGE, 7, 8, 1, 1);
      entries[14] = op(OP_MERGE, 5, 7, 0, 1);
      entries[15] = op(OP_MERGE, 15, 5, 0, 0);
      foreach (entries[e]) send(entries[e]);
      wait_sent();
      do begin
        read_reg(REG_STATUS, status);
        polls++;
      end while (status[20:16] != 16 && polls < 50);
      if (status[20:16] != 16) fail($sformatf("window holds %0d entries, expected 16", status[20:16]));
      enable_scheduler();
      wait_drained();
      for (int e = 1; e < 14; e++)
        if (e != free_entry && issue_cycle_of[int'(entries[free_entry][23:0])] > issue_cycle_of[int'(entries[e][23:0])])
          fail($sformatf("split in window entry %0d waited for the merge in entry %0d", free_entry, e));
      send_ticks(20);
    end
    check_counters("after the full-window cases");
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    model = new();
    cycle = 0;
    bench_errors = 0;
    late_allowed = 1'b0;
    hold_checks = 1'b1;
    valid_percent = 100;
    ready_percent = 100;
    tick_period = 0;
    tick_phase = 0;
    tick_requests = 0;
    tick_spacing = MIN_TICK_SPACING;
    last_tick_cycle = -MIN_TICK_SPACING;
    next_tag = 0;
    core_reset_edges = 0;
    cfg_reset_edges = 0;
    cfg_reset_count = 0;
    core_release_cycle = 0;
    init_end_cycle = 0;
    awaiting_init = 1'b1;
    min_init_cycles = 64;
    axi_random_delay = 1'b0;
    last_ar_cycle = 0;
    last_aw_cycle = 0;
    writes_open = 0;
    reads_open = 0;
    aw_taken = 0;
    w_taken = 0;
    b_taken = 0;
    ar_taken = 0;
    r_taken = 0;
    drive_ports = 1'b1;
    ports_live = 1'b0;
    test_started = 1'b0;
    instr_taken = 1'b0;
    held_valid = 1'b0;
    held_bvalid = 1'b0;
    held_rvalid = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    instr_valid = 1'b0;
    instr_data = '0;
    issue_ready = 1'b1;
    tick = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    axi_trace = $test$plusargs("axi_trace");
    horizon_ticks = 1'b0;
    horizon_tick_count = 0;
    status_watch = 1'b0;
    ready_after_status = -1;
    ready_countdown = -1;
    ready_raised_cycle = -1;
    void'($urandom(seed));
    $display("%0.1f ns: test %s, seed %0d, core_clk period %0.3f ns", $realtime, test_name, seed, period_ns);

    directed_layout();
    test_started = 1'b1;
  end

  // one process per test keeps each compiled routine small
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      lattice_layout();
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "axi") begin
      test_axi();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "sides") begin
      test_sides();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "slots") begin
      test_slots();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "commit_tick") begin
      lattice_layout();
      test_commit_tick();
      test_tick_lead();
      test_tick_launch();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "unroutable") begin
      test_unroutable();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "moves") begin
      test_moves();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "cfg_reset") begin
      test_cfg_reset();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_random") begin
      test_reset_random();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "floods") begin
      test_floods();
      finish_run();
    end
  end

  initial begin
    string known [12] = '{"workload", "axi", "sides", "slots", "commit_tick", "unroutable", "moves",
                          "cfg_reset", "core_reset", "reset_random", "backpressure", "floods"};
    bit found = 1'b0;
    wait (test_started);
    foreach (known[i]) if (known[i] == test_name) found = 1'b1;
    if (!found) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  task automatic finish_run();
    int total = bench_errors + model.errors;
    $display("%0.1f ns: %0d core cycles, %0d operations issued, %0d check failures", $realtime, cycle,
             model.count_issued, total);
    if (model.move_tolerance_used > 0)
      $display("%0.1f ns: %0d paths matched only with a just-released tile free", $realtime, model.move_tolerance_used);
    if (total == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d check failures", total);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit)) limit = 600000;
    wait (cycle >= limit);
    fail($sformatf("watchdog: run still going after %0d core cycles", limit));
    finish_run();
  end

endmodule
