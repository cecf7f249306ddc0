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

  localparam bit [31:0] CAPABILITY_VALUE = 32'h4080_1004;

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

  lss_scheduler dut (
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
    if (core_rst_n && held_valid && hold_checks) begin
      if (issue_valid !== 1'b1 || issue_header !== held_header || issue_path !== held_path)
        fail("issue port withdrew or changed an offer that was not taken");
    end
    if (issue_valid === 1'b1 && issue_ready && core_rst_n && ports_live) begin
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

  task automatic core_cycles(input int count);
    repeat (count) @(posedge drive_clk);
  endtask

  task automatic send_ticks(input int count);
    tick_requests += count;
    while (tick_requests > 0 || tick) @(posedge drive_clk);
    @(posedge drive_clk);
  endtask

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
    end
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
    $display("%0.1f ns: every scoreboard entry written through qubit_a and read through both operands", $realtime);
    disable_and_wait_idle();
    full_layout();
    load_layout();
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

    $display("%0.1f ns: a merge waiting at the horizon in engines 1 to 3", $realtime);
    pairs[0] = make_instr(OP_MERGE, 7'd0, 7'd1, 1'b0, 1'b0, 8'd0, 24'd0);
    pairs[1] = make_instr(OP_MERGE, 7'd4, 7'd11, 1'b0, 1'b0, 8'd0, 24'd0);
    for (int a = 0; a < 8 && west.size() < 3; a++)
      for (int b = 0; b < 8 && west.size() < 3; b++) begin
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
    if (west.size() < 3) fail("directed layout gives too few long west merges");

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

    for (int engine = 1; engine < 4; engine++) begin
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

    $display("%0.1f ns: a tick at each offset across the search and commit", $realtime);
    for (int offset = 0; offset <= latency + 3; offset++) begin
      bit [63:0] instr = op(OP_MERGE, 0, 36, 0, 1);
      longint head_before = model.head;
      tag = instr[23:0];
      send(instr);
      accept_cycle = cycle;
      while (cycle < accept_cycle + offset) @(posedge drive_clk);
      tick_requests = 1;
      wait_issued(tag, 3000, seen);
      if (!seen) fail($sformatf("offset %0d: merge not issued", offset));
      else if (model.issue_slot_of[tag] != head_before + 2 && model.issue_slot_of[tag] != head_before + 3)
        fail($sformatf("offset %0d: slot %0d, expected %0d or %0d", offset, model.issue_slot_of[tag],
                       head_before + 2, head_before + 3));
      while (tick_requests > 0 || tick) @(posedge drive_clk);
      send_ticks(1);
    end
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

  // Concurrent searches take the first slots that no other search holds, so four merges sent together
  // land in H + 2 to H + 5 in order. The first is the shortest, and a fifth merge takes its engine while
  // the others still search. Its qubit holds it to H + 5, H + 3 or H + 4, so it passes one, three or two
  // of their slots and lands in H + 6.
  task automatic test_burst();
    bit [63:0] merges [$];
    bit [63:0] first [$];
    bit [63:0] fifth;
    longint head_before;
    bit [63:0] skip = '0;
    int fifth_distance [3] = '{5, 3, 4};

    foreach (fifth_distance[variant]) begin
      $display("%0.1f ns: four concurrent merges and a fifth held to H + %0d", $realtime, fifth_distance[variant]);
      send_ticks((variant == 0) ? 70 : 8);
      skip = '0;
      skip[40] = 1'b1;
      skip[41] = 1'b1;
      long_merges(1, skip, first, 16);
      foreach (first[i]) begin
        skip[first[i][60:54]] = 1'b1;
        skip[first[i][53:47]] = 1'b1;
      end
      long_merges(3, skip, merges);
      merges.push_front(first[0]);
      if (first.size() < 1 || merges.size() < 4) fail("lattice gives too few long merges");

      // a search that sees no tick sets the lead back to 0, then splits hold qubit 40
      send(op(OP_MEASURE, 40));
      wait_drained();
      while (model.earliest_of(40) < model.head + fifth_distance[variant]) begin
        send(op(OP_SPLIT, 40));
        wait_drained();
      end
      head_before = model.head;
      foreach (merges[i]) begin
        merges[i][23:0] = 24'(++next_tag);
        send(merges[i]);
      end
      fifth = op(OP_MERGE, 40, 41, 0, 1);
      send(fifth);
      wait_drained();
      foreach (merges[i])
        if (model.issue_slot_of[int'(merges[i][23:0])] != head_before + 2 + i)
          fail($sformatf("merge %0d of the burst in slot %0d, expected %0d", i,
                         model.issue_slot_of[int'(merges[i][23:0])], head_before + 2 + i));
      if (model.issue_slot_of[int'(fifth[23:0])] != head_before + 6)
        fail($sformatf("merge held to H + %0d behind the burst in slot %0d, expected %0d", fifth_distance[variant],
                       model.issue_slot_of[int'(fifth[23:0])], head_before + 6));
    end
    check_counters("after the bursts");

    // Disable while the later merges wait for an engine, so each returns to the window and issues after enable
    $display("%0.1f ns: disable while merges wait for an engine", $realtime);
    send_ticks(70);
    long_merges(8, '0, merges);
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

    // Four ticks at the minimum spacing while four merges search, so every commit finds its slot at the
    // head or behind it. The retry of the first resolved search takes the lead before its own result and
    // starts at L = 2. The others follow a search that saw at least 3 ticks and start at L = 5. In the
    // second round the merge in engine 3 is the shortest and resolves first.
    for (int round = 0; round < 2; round++) begin
      int first_resolved = (round == 0) ? 0 : 3;
      int rank = 0;
      $display("%0.1f ns: four ticks across four concurrent searches, engine %0d resolved first", $realtime,
               first_resolved);
      send_ticks(70);
      send(op(OP_MEASURE, 40));
      wait_drained();
      if (round == 0) long_merges(4, '0, merges);
      else begin
        bit [63:0] skip = '0;
        long_merges(3, '0, merges);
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
      core_cycles(20);
      tick_requests = 4;
      wait_drained();
      foreach (merges[i]) begin
        longint distance = model.issue_slot_of[int'(merges[i][23:0])] - model.head;
        longint expected = 2;
        if (i != first_resolved) begin
          expected = 5 + rank;
          rank++;
        end
        $display("%0.1f ns: merge %0d of the burst in slot H + %0d", $realtime, i, distance);
        if (distance != expected)
          fail($sformatf("merge %0d retried after four ticks in slot H + %0d, expected H + %0d", i, distance, expected));
      end
    end
    check_counters("after ticks across a burst");

    // An inject from its own patch's tile behind k long merges, so it runs in engine k
    $display("%0.1f ns: injects from the patch's own tile in every engine", $realtime);
    for (int k = 0; k < 4; k++) begin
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
        foreach (corner_target[i]) begin
          place(i, corner_target[i] / 16, corner_target[i] % 16, 1'b0);
          sites.push_back(make_instr(OP_INJECT, 7'(i), 7'd0, 1'b0, 1'b0, 8'(corner_source[i]), 24'd0));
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
  endtask

  // Groups of four sent together after the engines drained, rotated so each starts once in each engine
  task automatic run_in_every_engine(input bit [63:0] sites [$]);
    for (int round = 0; round < 4; round++)
      for (int group = 0; group < sites.size(); group += 4) begin
        for (int k = 0; k < 4; k++) begin
          bit [63:0] instr = sites[group + (k + round) % 4];
          instr[23:0] = 24'(++next_tag);
          send(instr);
        end
        wait_drained(3000);
      end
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
