// Lattice-surgery scheduler

module lss_scheduler #(
    parameter ENGINES = 4
) (
    input          core_clk,
    input          cfg_clk,
    input          core_rst_n,
    input          cfg_rst_n,
    input          instr_valid,
    input  [63:0]  instr_data,
    output         instr_ready,
    output         issue_valid,
    output [63:0]  issue_header,
    output [255:0] issue_path,
    input          issue_ready,
    input          tick,
    input          s_axi_awvalid,
    output         s_axi_awready,
    input  [11:0]  s_axi_awaddr,
    input          s_axi_wvalid,
    output         s_axi_wready,
    input  [31:0]  s_axi_wdata,
    input  [3:0]   s_axi_wstrb,
    output         s_axi_bvalid,
    input          s_axi_bready,
    output [1:0]   s_axi_bresp,
    input          s_axi_arvalid,
    output         s_axi_arready,
    input  [11:0]  s_axi_araddr,
    output         s_axi_rvalid,
    input          s_axi_rready,
    output [31:0]  s_axi_rdata,
    output [1:0]   s_axi_rresp,
    input          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [15:0]  scan_out
);

    // Register the resets and the tick
    reg            core_reset_n;
    reg            cfg_reset_n;
    reg            tick_pin;

    always @(posedge core_clk) begin
        core_reset_n <= core_rst_n;
    end

    always @(posedge cfg_clk) begin
        cfg_reset_n <= cfg_rst_n;
    end

    // Mask the tick with the reset pin, not its register
    // The first edge that samples core_rst_n high still sees the pin register low, and a tick taken at
    // that edge must count.
    always @(posedge core_clk) begin
        tick_pin <= tick & core_rst_n;
    end

    // Tie off the scan outputs until the flow stitches the chains
    assign scan_out = 16'b0;

    // Intake to window
    wire           fill_valid;
    wire [63:0]    fill_data;
    wire           accepted_event;
    wire           init_phase;
    wire [4:0]     window_free;
    wire [4:0]     window_occupancy;

    intake intake (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .rst_n        (core_reset_n),
        .port_rst_n   (core_rst_n),
        .hold         (init_phase),
        .instr_valid  (instr_valid),
        .instr_data   (instr_data),
        .instr_ready  (instr_ready),
        .window_free  (window_free),
        .fill_valid   (fill_valid),
        .fill_data    (fill_data),
        .accepted     (accepted_event)
    );

    // Window
    wire           go;
    wire           sel_valid;
    wire [3:0]     sel_index;
    wire [2:0]     sel_opcode;
    wire [6:0]     sel_qubit_a;
    wire [6:0]     sel_qubit_b;
    wire           sel_basis_a;
    wire           sel_basis_b;
    wire [7:0]     sel_tile;
    wire [23:0]    sel_tag;
    wire           sel_release;
    wire           command_valid;
    wire [1:0]     command_kind;
    wire [3:0]     command_index;
    wire           commit_remove;
    wire [3:0]     commit_index;
    wire           landed;
    wire [6:0]     landed_qubit;
    wire [9:0]     landed_entry;
    wire [3:0]     landed_index;
    wire [15:0]    move_pending;

    window window (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .tick          (tick_pin),
        .fill_valid    (fill_valid),
        .fill_data     (fill_data),
        .free_count    (window_free),
        .occupancy     (window_occupancy),
        .select_go     (go),
        .sel_valid     (sel_valid),
        .sel_index     (sel_index),
        .sel_opcode    (sel_opcode),
        .sel_qubit_a   (sel_qubit_a),
        .sel_qubit_b   (sel_qubit_b),
        .sel_basis_a   (sel_basis_a),
        .sel_basis_b   (sel_basis_b),
        .sel_tile      (sel_tile),
        .sel_tag       (sel_tag),
        .sel_release   (sel_release),
        .command_valid (command_valid),
        .command_kind  (command_kind),
        .command_index (command_index),
        .commit_remove (commit_remove),
        .commit_index  (commit_index),
        .landed_remove (landed),
        .landed_index  (landed_index),
        .move_pending  (move_pending)
    );

    // Scoreboard
    wire [6:0]     head;
    wire [6:0]     sb_slot_a;
    wire [6:0]     sb_slot_b;
    wire           sb_update;
    wire           sb_update_both;
    wire [6:0]     sb_update_slot;
    wire [6:0]     view_qubit_a;
    wire [6:0]     view_qubit_b;

    scoreboard scoreboard (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .tick           (tick_pin),
        .head           (head),
        .read_qubit_a   (sel_qubit_a),
        .read_qubit_b   (sel_qubit_b),
        .slot_a         (sb_slot_a),
        .slot_b         (sb_slot_b),
        .update         (sb_update),
        .update_qubit_a (view_qubit_a),
        .update_qubit_b (view_qubit_b),
        .update_both    (sb_update_both),
        .update_slot    (sb_update_slot)
    );

    // Patch table
    wire           patch_read;
    wire           patch_granted;
    wire           sweep_read;
    wire [6:0]     sweep_qubit;
    wire           sweep_granted;
    wire           config_patch_read;
    wire           config_patch_write;
    wire [6:0]     config_patch_qubit;
    wire [9:0]     config_patch_entry;
    wire [9:0]     entry_a;
    wire [9:0]     entry_b;

    patch_table patch_table (
        .clk              (core_clk),
        .scan_en          (scan_en),
        .dispatch_read    (patch_read),
        .dispatch_qubit_a (sel_qubit_a),
        .dispatch_qubit_b (sel_qubit_b),
        .dispatch_granted (patch_granted),
        .sweep_read       (sweep_read),
        .sweep_qubit      (sweep_qubit),
        .sweep_granted    (sweep_granted),
        .config_read      (config_patch_read),
        .config_write     (config_patch_write),
        .config_qubit     (config_patch_qubit),
        .config_entry     (config_patch_entry),
        .move_write       (landed),
        .move_qubit       (landed_qubit),
        .move_entry       (landed_entry),
        .entry_a          (entry_a),
        .entry_b          (entry_b)
    );

    // Patch occupancy map
    wire           rebuild_start;
    wire           rebuild_busy;
    wire           mark_valid;
    wire [7:0]     mark_tile;
    wire           release_push;
    wire [6:0]     release_slot;
    wire [7:0]     release_tile;
    wire           release_full;
    wire           release_pending;
    wire           destination_held;
    wire [255:0]   patch_map;

    patch_map occupancy (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .rst_n           (core_reset_n),
        .head            (head),
        .rebuild_start   (rebuild_start),
        .rebuild_busy    (rebuild_busy),
        .sweep_read      (sweep_read),
        .sweep_qubit     (sweep_qubit),
        .sweep_granted   (sweep_granted),
        .entry_valid     (entry_a[9]),
        .entry_tile      (entry_a[7:0]),
        .mark_valid      (mark_valid),
        .mark_tile       (mark_tile),
        .release_push    (release_push),
        .release_slot    (release_slot),
        .release_tile    (release_tile),
        .release_full    (release_full),
        .release_pending (release_pending),
        .check_tile      (sel_tile),
        .check_held      (destination_held),
        .map             (patch_map)
    );

    // Dispatch
    wire [6:0]     furthest;
    wire [255:0]   routable;
    wire [ENGINES-1:0] start;
    wire [7:0]     start_source;
    wire [7:0]     start_target;
    wire [3:0]     start_source_sides;
    wire [3:0]     start_target_sides;
    wire           start_no_flood;
    wire [5:0]     start_row;
    wire [ENGINES-1:0] fail_ack;
    wire [ENGINES-1:0] done;
    wire [ENGINES-1:0] found;
    wire [ENGINES-1:0] row_empty;
    wire [ENGINES-1:0] searching;
    wire [ENGINES*7-1:0] slots;
    wire [ENGINES*ENGINES-1:0] order;
    wire [ENGINES-1:0] view_select;
    wire [6:0]     view_slot;
    wire [2:0]     view_opcode;
    wire           view_basis_a;
    wire           view_basis_b;
    wire [7:0]     view_tile;
    wire [23:0]    view_tag;
    wire [3:0]     view_index;
    wire [7:0]     view_source;
    wire [7:0]     view_target;
    wire           view_orientation;
    wire           commit_result;
    wire           commit_success;
    wire           dispatch_retry;
    wire           unroutable_event;
    wire           illegal_event;
    wire           error_valid;
    wire [63:0]    error_instr;
    wire           dispatch_idle;

    dispatch #(
        .ENGINES (ENGINES)
    ) dispatch (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .tick               (tick_pin),
        .head               (head),
        .furthest           (furthest),
        .go                 (go),
        .sel_valid          (sel_valid),
        .sel_index          (sel_index),
        .sel_opcode         (sel_opcode),
        .sel_qubit_a        (sel_qubit_a),
        .sel_qubit_b        (sel_qubit_b),
        .sel_basis_a        (sel_basis_a),
        .sel_basis_b        (sel_basis_b),
        .sel_tile           (sel_tile),
        .sel_tag            (sel_tag),
        .sel_release        (sel_release),
        .command_valid      (command_valid),
        .command_kind       (command_kind),
        .command_index      (command_index),
        .move_pending       (move_pending),
        .sb_slot_a          (sb_slot_a),
        .sb_slot_b          (sb_slot_b),
        .patch_read         (patch_read),
        .patch_granted      (patch_granted),
        .patch_entry_a      (entry_a),
        .patch_entry_b      (entry_b),
        .routable           (routable),
        .release_full       (release_full),
        .release_pending    (release_pending),
        .destination_held   (destination_held),
        .start              (start),
        .start_source       (start_source),
        .start_target       (start_target),
        .start_source_sides (start_source_sides),
        .start_target_sides (start_target_sides),
        .start_no_flood     (start_no_flood),
        .start_row          (start_row),
        .fail_ack           (fail_ack),
        .done               (done),
        .found              (found),
        .row_empty          (row_empty),
        .searching          (searching),
        .slots              (slots),
        .order              (order),
        .view_select        (view_select),
        .view_slot          (view_slot),
        .view_opcode        (view_opcode),
        .view_qubit_a       (view_qubit_a),
        .view_qubit_b       (view_qubit_b),
        .view_basis_a       (view_basis_a),
        .view_basis_b       (view_basis_b),
        .view_tile          (view_tile),
        .view_tag           (view_tag),
        .view_index         (view_index),
        .view_source        (view_source),
        .view_target        (view_target),
        .view_orientation   (view_orientation),
        .commit_result      (commit_result),
        .commit_success     (commit_success),
        .retry_event        (dispatch_retry),
        .unroutable_event   (unroutable_event),
        .illegal_event      (illegal_event),
        .error_valid        (error_valid),
        .error_instr        (error_instr),
        .idle               (dispatch_idle)
    );

    // Wavefront engines
    wire [ENGINES-1:0] row_request;
    wire [ENGINES*6-1:0] row_request_index;
    wire [ENGINES-1:0] row_grant;
    wire [255:0]   row_bus;
    wire [ENGINES-1:0] row_bus_valid;
    wire [ENGINES*256-1:0] paths;
    wire [ENGINES-1:0] engine_busy;
    wire [ENGINES-1:0] commit_ack;

    genvar e;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : engine
            wavefront_engine unit (
                .clk           (core_clk),
                .rst_n         (core_reset_n),
                .scan_en       (scan_en),
                .start         (start[e]),
                .src_tile      (start_source),
                .tgt_tile      (start_target),
                .src_sides     (start_source_sides),
                .tgt_sides     (start_target_sides),
                .no_flood      (start_no_flood),
                .row_index     (start_row),
                .row_req       (row_request[e]),
                .row_req_index (row_request_index[6 * e +: 6]),
                .row_grant     (row_grant[e]),
                .row_bus       (row_bus),
                .row_bus_valid (row_bus_valid[e]),
                .routable      (routable),
                .patch_map     (patch_map),
                .done          (done[e]),
                .found         (found[e]),
                .row_empty     (row_empty[e]),
                .path          (paths[256 * e +: 256]),
                .busy          (engine_busy[e]),
                .ack           (commit_ack[e] | fail_ack[e])
            );
        end
    endgenerate

    // Occupancy ring
    wire           ring_clear;
    wire           sweep_busy;
    wire           ring_read;
    wire [5:0]     ring_read_row;
    wire [255:0]   ring_data;
    wire           ring_write;
    wire [5:0]     ring_write_row;
    wire [255:0]   ring_write_data;

    occupancy_ring #(
        .ENGINES (ENGINES)
    ) ring (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .tick              (tick_pin),
        .clear_request     (ring_clear),
        .head              (head),
        .sweep_busy        (sweep_busy),
        .row_request       (row_request),
        .row_request_index (row_request_index),
        .row_grant         (row_grant),
        .row_bus           (row_bus),
        .row_bus_valid     (row_bus_valid),
        .commit_read       (ring_read),
        .commit_read_row   (ring_read_row),
        .commit_data       (ring_data),
        .commit_write      (ring_write),
        .commit_write_row  (ring_write_row),
        .commit_write_data (ring_write_data)
    );

    // Commit
    wire           issue_space;
    wire           issue_push;
    wire [63:0]    push_header;
    wire [255:0]   push_path;
    wire           issue_move;
    wire [8:0]     issue_move_entry;
    wire           commit_idle;

    commit_unit #(
        .ENGINES (ENGINES)
    ) commit (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .tick             (tick_pin),
        .head             (head),
        .ring_clear       (ring_clear),
        .sweep_busy       (sweep_busy),
        .done             (done),
        .found            (found),
        .searching        (searching),
        .order            (order),
        .slots            (slots),
        .paths            (paths),
        .issue_space      (issue_space),
        .view_select      (view_select),
        .view_slot        (view_slot),
        .view_opcode      (view_opcode),
        .view_qubit_a     (view_qubit_a),
        .view_qubit_b     (view_qubit_b),
        .view_basis_a     (view_basis_a),
        .view_basis_b     (view_basis_b),
        .view_tile        (view_tile),
        .view_tag         (view_tag),
        .view_source      (view_source),
        .view_target      (view_target),
        .view_orientation (view_orientation),
        .ring_read        (ring_read),
        .ring_read_row    (ring_read_row),
        .ring_data        (ring_data),
        .ring_write       (ring_write),
        .ring_write_row   (ring_write_row),
        .ring_write_data  (ring_write_data),
        .patch_map        (patch_map),
        .ack              (commit_ack),
        .result_valid     (commit_result),
        .result_success   (commit_success),
        .issue_push       (issue_push),
        .issue_header     (push_header),
        .issue_path       (push_path),
        .update           (sb_update),
        .update_both      (sb_update_both),
        .update_slot      (sb_update_slot),
        .mark_valid       (mark_valid),
        .mark_tile        (mark_tile),
        .release_push     (release_push),
        .release_slot     (release_slot),
        .release_tile     (release_tile),
        .issue_move       (issue_move),
        .issue_move_entry (issue_move_entry),
        .furthest         (furthest),
        .idle             (commit_idle)
    );

    // Release the window entry at commit, or a move's once it has left
    // Operations on a moving qubit wait in the window until the patch table
    // holds the move's new tile.
    assign commit_remove = commit_success & ~issue_move;
    assign commit_index = view_index;

    // Issue port
    wire           issue_empty;
    wire [1:0]     late_events;

    issue_port issue (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .port_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .tick            (tick_pin),
        .head            (head),
        .push            (issue_push),
        .push_header     (push_header),
        .push_path       (push_path),
        .push_move       (issue_move),
        .push_move_entry (issue_move_entry),
        .push_index      (view_index),
        .space           (issue_space),
        .empty           (issue_empty),
        .issue_valid     (issue_valid),
        .issue_header    (issue_header),
        .issue_path      (issue_path),
        .issue_ready     (issue_ready),
        .late_count      (late_events),
        .landed          (landed),
        .landed_qubit    (landed_qubit),
        .landed_entry    (landed_entry),
        .landed_index    (landed_index)
    );

    // Configuration and counters
    wire           enable;
    wire           units_idle = dispatch_idle & commit_idle & issue_empty & ~|engine_busy;
    wire [1:0]     retry_events = {1'b0, commit_result & ~commit_success} + {1'b0, dispatch_retry};

    // Hold dispatch from the edge at which a rebuild is started
    assign go = enable & ~rebuild_start & ~rebuild_busy & ~sweep_busy;

    config_regs #(
        .ENGINES (ENGINES)
    ) registers (
        .cfg_clk          (cfg_clk),
        .cfg_rst_n        (cfg_reset_n),
        .cfg_port_rst_n   (cfg_rst_n),
        .core_clk         (core_clk),
        .core_rst_n       (core_reset_n),
        .scan_en          (scan_en),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .units_idle       (units_idle),
        .sweep_busy       (sweep_busy),
        .rebuild_busy     (rebuild_busy),
        .release_pending  (release_pending),
        .head             (head),
        .window_occupancy (window_occupancy),
        .accepted_event   (accepted_event),
        .issued_event     (issue_push),
        .retry_events     (retry_events),
        .unroutable_event (unroutable_event),
        .late_events      (late_events),
        .illegal_event    (illegal_event),
        .tick             (tick_pin),
        .error_valid      (error_valid),
        .error_instr      (error_instr),
        .enable           (enable),
        .routable         (routable),
        .ring_clear       (ring_clear),
        .rebuild_start    (rebuild_start),
        .init_phase       (init_phase),
        .patch_read       (config_patch_read),
        .patch_write      (config_patch_write),
        .patch_qubit      (config_patch_qubit),
        .patch_entry      (config_patch_entry),
        .patch_data       (entry_a)
    );

endmodule
