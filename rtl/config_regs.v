// Configuration registers

module config_regs #(
    parameter ENGINES = 4
) (
    input              cfg_clk,
    input              cfg_rst_n,
    input              cfg_port_rst_n,
    input              core_clk,
    input              core_rst_n,
    input              scan_en,
    input              s_axi_awvalid,
    output reg         s_axi_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [11:0]  s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input              s_axi_wvalid,
    output reg         s_axi_wready,
    input      [31:0]  s_axi_wdata,
    input      [3:0]   s_axi_wstrb,
    output reg         s_axi_bvalid,
    input              s_axi_bready,
    output reg [1:0]   s_axi_bresp,
    input              s_axi_arvalid,
    output reg         s_axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [11:0]  s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         s_axi_rvalid,
    input              s_axi_rready,
    output reg [31:0]  s_axi_rdata,
    output reg [1:0]   s_axi_rresp,
    input              units_idle,
    input              sweep_busy,
    input              rebuild_busy,
    input              release_pending,
    input      [6:0]   head,
    input      [4:0]   window_occupancy,
    input              accepted_event,
    input              issued_event,
    input      [1:0]   retry_events,
    input              unroutable_event,
    input      [1:0]   late_events,
    input              illegal_event,
    input              tick,
    input              error_valid,
    input      [63:0]  error_instr,
    output reg         enable,
    output     [255:0] routable,
    output reg         ring_clear,
    output reg         rebuild_start,
    output reg         init_phase,
    output reg         patch_read,
    output reg         patch_write,
    output reg [6:0]   patch_qubit,
    output reg [9:0]   patch_entry,
    input      [9:0]   patch_data
);

    localparam [31:0] ENGINE_COUNT = ENGINES;
    localparam [31:0] CAPABILITY = {8'd64, 8'd128, 8'd16, ENGINE_COUNT[7:0]};

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    integer i;

    // Cross between the clocks
    reg          request;
    reg          request_write;
    reg  [7:0]   request_word;
    reg  [9:0]   request_data;
    reg          core_ack;
    reg  [31:0]  core_rdata;
    reg          core_idle;
    reg          control_enable;

    wire [16*32-1:0] tile_words;

    // AXI side on cfg_clk

    reg          aw_full;
    reg  [11:2]  aw_addr;
    reg          w_full;
    reg  [31:0]  w_data;
    reg  [3:0]   w_strb;
    reg          ar_full;
    reg  [11:2]  ar_addr;

    wire         aw_take = s_axi_awvalid & s_axi_awready;
    wire         w_take = s_axi_wvalid & s_axi_wready;
    wire         ar_take = s_axi_arvalid & s_axi_arready;

    // Decode the write address
    wire [9:0]   w_word = aw_addr[11:2];
    wire         w_control = w_word == 10'd1;
    wire         w_command = w_word == 10'd2;
    wire         w_tile = aw_addr[11:6] == 6'b000100;
    wire         w_patch = aw_addr[11:9] == 3'b010;

    // Decode the read address
    wire [9:0]   r_word = ar_addr[11:2];
    wire         r_capability = r_word == 10'd0;
    wire         r_control = r_word == 10'd1;
    wire         r_command = r_word == 10'd2;
    wire         r_counter = (r_word >= 10'd3) & (r_word <= 10'd10);
    wire         r_error = (r_word == 10'd12) | (r_word == 10'd13);
    wire         r_tile = ar_addr[11:6] == 6'b000100;
    wire         r_patch = ar_addr[11:9] == 3'b010;

    // Find offered addresses that a core reset holds
    // These are the core_clk registers and the tile-map writes. Their
    // readies stay low through the reset and the initialisation after it,
    // so during that time a ready rises only once the address is seen.
    wire         core_hold = ~core_rst_n | init_phase;
    wire [9:0]   aw_offered = s_axi_awaddr[11:2];
    wire [9:0]   ar_offered = s_axi_araddr[11:2];
    wire         aw_core = ((aw_offered >= 10'd2) & (aw_offered <= 10'd10))
                         | (aw_offered == 10'd12)
                         | (aw_offered == 10'd13)
                         | (s_axi_awaddr[11:6] == 6'b000100)
                         | (s_axi_awaddr[11:9] == 3'b010);
    wire         ar_core = ((ar_offered >= 10'd2) & (ar_offered <= 10'd10))
                         | (ar_offered == 10'd12)
                         | (ar_offered == 10'd13)
                         | (s_axi_araddr[11:9] == 3'b010);
    wire         aw_open = ~core_hold | (s_axi_awvalid & ~aw_core);
    wire         w_open = ~core_hold | aw_full | (s_axi_awvalid & ~aw_core);
    wire         ar_open = ~core_hold | (s_axi_arvalid & ~ar_core);

    // Gate the table and ring writes
    // Software may change the tile map, the patch table or the ring only
    // while the scheduler is disabled and has drained.
    wire         allowed = ~control_enable & core_idle;

    // Classify the pending write
    wire         strobe_full = w_strb == 4'b1111;
    wire         write_pending = aw_full & w_full & ~s_axi_bvalid & ~request & ~core_ack;
    wire         command_refused = w_data[0] & ~allowed;
    wire         write_core = strobe_full & ((w_command & ~command_refused & (|w_data[1:0])) | (w_patch & allowed));
    wire         write_local = strobe_full & (w_control | (w_tile & allowed) | (w_command & ~command_refused & ~|w_data[1:0]));

    // Classify the pending read
    wire         read_pending = ar_full & ~s_axi_rvalid & ~request & ~core_ack & ~write_pending;
    wire         read_core = r_counter | r_error | (r_patch & allowed);

    // Finish writes and reads
    wire         core_done = request & core_ack;
    wire         write_done = (write_pending & ~write_core) | (core_done & request_write);
    wire         read_done = (read_pending & ~read_core) | (core_done & ~request_write);

    // Accept addresses and data
    wire         aw_next = aw_take | (aw_full & ~write_done);
    wire         w_next = w_take | (w_full & ~write_done);
    wire         ar_next = ar_take | (ar_full & ~read_done);

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            aw_full <= 1'b0;
            w_full <= 1'b0;
            ar_full <= 1'b0;
        end else begin
            aw_full <= aw_next;
            w_full <= w_next;
            ar_full <= ar_next;
        end
    end

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n || !cfg_port_rst_n) begin
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
        end else begin
            s_axi_awready <= ~aw_next & aw_open;
            s_axi_wready <= ~w_next & w_open;
            s_axi_arready <= ~ar_next & ar_open;
        end
    end

    always @(posedge cfg_clk) begin
        if (aw_take) begin
            aw_addr <= s_axi_awaddr[11:2];
        end
        if (w_take) begin
            w_data <= s_axi_wdata;
            w_strb <= s_axi_wstrb;
        end
        if (ar_take) begin
            ar_addr <= s_axi_araddr[11:2];
        end
    end

    // Ask the core side
    always @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            request <= 1'b0;
        end else if (core_done) begin
            request <= 1'b0;
        end else if (write_pending && write_core) begin
            request <= 1'b1;
        end else if (read_pending && read_core) begin
            request <= 1'b1;
        end
    end

    always @(posedge cfg_clk) begin
        if (write_pending && write_core) begin
            request_write <= 1'b1;
            request_word <= {aw_addr[10], aw_addr[8:2]};
            request_data <= w_data[9:0];
        end else if (read_pending && read_core) begin
            request_write <= 1'b0;
            request_word <= {ar_addr[10], ar_addr[8:2]};
        end
    end

    // Write the local registers
    always @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            control_enable <= 1'b0;
        end else if (write_pending && write_local && w_control) begin
            control_enable <= w_data[0];
        end
    end

    genvar w;
    generate
        for (w = 0; w < 16; w = w + 1) begin : tile_word
            wire        word_clk;
            reg  [31:0] word;

            clock_gate gate (
                .clk         (cfg_clk),
                .enable      (~cfg_rst_n | (write_pending & write_local & w_tile & (aw_addr[5:2] == w))),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                word <= w_data & {32{cfg_rst_n}};
            end

            assign tile_words[32 * w +: 32] = word;
        end
    endgenerate

    // Respond to writes
    always @(posedge cfg_clk) begin
        if (!cfg_rst_n || !cfg_port_rst_n) begin
            s_axi_bvalid <= 1'b0;
        end else if (write_done) begin
            s_axi_bvalid <= 1'b1;
        end else if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
        end
    end

    always @(posedge cfg_clk) begin
        if (write_done) begin
            s_axi_bresp <= (core_done || write_local) ? OKAY : SLVERR;
        end
    end

    // Respond to reads
    wire [15:0]  read_word_hot = 16'b1 << ar_addr[5:2];
    reg  [31:0]  tile_data;
    always @(*) begin
        tile_data = 32'b0;
        for (i = 0; i < 16; i = i + 1) begin
            tile_data = tile_data | (tile_words[32 * i +: 32] & {32{read_word_hot[i]}});
        end
    end

    reg  [31:0]  local_data;
    always @(*) begin
        if (r_capability) begin
            local_data = CAPABILITY;
        end else if (r_control) begin
            local_data = {31'b0, control_enable};
        end else if (r_tile) begin
            local_data = tile_data;
        end else begin
            local_data = 32'b0;
        end
    end

    wire         read_known = r_capability | r_control | r_command | r_tile;

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n || !cfg_port_rst_n) begin
            s_axi_rvalid <= 1'b0;
        end else if (read_done) begin
            s_axi_rvalid <= 1'b1;
        end else if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
        end
    end

    always @(posedge cfg_clk) begin
        if (read_done) begin
            s_axi_rdata <= core_done ? core_rdata : local_data;
            s_axi_rresp <= (core_done || read_known) ? OKAY : SLVERR;
        end
    end

    // Core side on core_clk

    reg  [31:0]  issued;
    reg  [31:0]  retries;
    reg  [31:0]  unroutable;
    reg  [31:0]  late_issues;
    reg  [31:0]  ticks;
    reg  [31:0]  accepted;
    reg  [31:0]  illegal;
    reg  [63:0]  error_word;
    reg          sticky_unroutable;
    reg          sticky_late;
    reg          sticky_illegal;
    reg          error_clear;
    reg          patch_dirty;
    reg  [1:0]   patch_stage;
    reg          abandoned;

    // Serve one request at a time
    // Nothing is served while the core is in reset or initialising, so the
    // cfg side simply waits for the acknowledge.
    wire         serve = request & ~core_ack & ~init_phase & (patch_stage == 2'd0);
    wire         serve_patch = serve & request_word[7];

    wire [31:0]  status = {11'b0, window_occupancy, 1'b0, head, 2'b0,
                           sticky_illegal, sticky_late, sticky_unroutable,
                           sweep_busy | rebuild_start | rebuild_busy, enable, core_idle};

    reg  [31:0]  register_data;
    always @(*) begin
        case (request_word[3:0])
            4'd3: register_data = status;
            4'd4: register_data = issued;
            4'd5: register_data = retries;
            4'd6: register_data = unroutable;
            4'd7: register_data = late_issues;
            4'd8: register_data = ticks;
            4'd9: register_data = accepted;
            4'd10: register_data = illegal;
            4'd12: register_data = error_word[31:0];
            4'd13: register_data = error_word[63:32];
            default: register_data = 32'b0;
        endcase
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_ack <= 1'b0;
            patch_stage <= 2'd0;
            abandoned <= 1'b0;
        end else if (patch_stage == 2'd1) begin
            patch_stage <= 2'd2;
            abandoned <= abandoned | ~request;
        end else if (patch_stage == 2'd2) begin
            patch_stage <= 2'd0;
            core_ack <= request & ~abandoned;
            abandoned <= 1'b0;
        end else if (!request) begin
            core_ack <= 1'b0;
        end else if (serve) begin
            core_ack <= ~serve_patch | request_write;
            patch_stage <= {1'b0, serve_patch & ~request_write};
        end
    end

    always @(posedge core_clk) begin
        if (serve && !serve_patch) begin
            core_rdata <= register_data;
        end else if (patch_stage == 2'd2) begin
            core_rdata <= {22'b0, patch_data};
        end
    end

    // Drive the patch table and the commands
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            patch_read <= 1'b0;
            patch_write <= 1'b0;
            ring_clear <= 1'b0;
            error_clear <= 1'b0;
        end else begin
            patch_read <= serve_patch & ~request_write;
            patch_write <= serve_patch & request_write;
            ring_clear <= serve & ~serve_patch & request_write & request_data[0];
            error_clear <= serve & ~serve_patch & request_write & request_data[1];
        end
    end

    always @(posedge core_clk) begin
        if (serve_patch) begin
            patch_qubit <= request_word[6:0];
            patch_entry <= request_data;
        end
    end

    // Follow CONTROL.enable
    // The core turns on only from idle, and takes the routable tiles and,
    // after a patch-table write, a fresh patch map at that moment.
    wire         switch_on = control_enable & ~enable & units_idle & ~sweep_busy & ~rebuild_busy & ~init_phase;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            enable <= 1'b0;
        end else if (!control_enable) begin
            enable <= 1'b0;
        end else if (switch_on) begin
            enable <= 1'b1;
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            patch_dirty <= 1'b0;
            rebuild_start <= 1'b0;
        end else begin
            patch_dirty <= (patch_dirty & ~switch_on) | (serve_patch & request_write);
            rebuild_start <= switch_on & patch_dirty;
        end
    end

    // Report idle only once the release queue has drained
    // A patch-table write leads to a rebuild, which empties the queue, so
    // the table stays closed while a moved patch still holds its old tile.
    // Idle falls at the edge at which the copy turns on, not one later.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            init_phase <= 1'b1;
            core_idle <= 1'b1;
        end else begin
            init_phase <= init_phase & (sweep_busy | rebuild_busy);
            core_idle <= ~enable & ~switch_on & units_idle & ~release_pending;
        end
    end

    // Copy the routable tiles
    wire         routable_clk;
    reg  [255:0] routable_tiles;

    clock_gate routable_gate (
        .clk         (core_clk),
        .enable      (~core_rst_n | switch_on),
        .test_enable (scan_en),
        .gated_clk   (routable_clk)
    );

    always @(posedge routable_clk) begin
        for (i = 0; i < 256; i = i + 1) begin
            routable_tiles[i] <= core_rst_n & ~tile_words[2 * i] & ~tile_words[2 * i + 1];
        end
    end

    assign routable = routable_tiles;

    // Count events
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            issued <= 32'd0;
            retries <= 32'd0;
            unroutable <= 32'd0;
            late_issues <= 32'd0;
            ticks <= 32'd0;
            accepted <= 32'd0;
            illegal <= 32'd0;
        end else begin
            issued <= issued + {31'b0, issued_event};
            retries <= retries + {30'b0, retry_events};
            unroutable <= unroutable + {31'b0, unroutable_event};
            late_issues <= late_issues + {30'b0, late_events};
            ticks <= ticks + {31'b0, tick};
            accepted <= accepted + {31'b0, accepted_event};
            illegal <= illegal + {31'b0, illegal_event};
        end
    end

    // Hold the sticky error bits
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            sticky_unroutable <= 1'b0;
            sticky_late <= 1'b0;
            sticky_illegal <= 1'b0;
        end else begin
            sticky_unroutable <= (sticky_unroutable & ~error_clear) | unroutable_event;
            sticky_late <= (sticky_late & ~error_clear) | (|late_events);
            sticky_illegal <= (sticky_illegal & ~error_clear) | illegal_event;
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            error_word <= 64'b0;
        end else if (error_valid) begin
            error_word <= error_instr;
        end
    end

endmodule
