// Scheduler reference model

package lss_model_pkg;

  typedef logic [255:0] tiles_t;

  localparam bit [2:0] OP_MERGE   = 3'd0;
  localparam bit [2:0] OP_SPLIT   = 3'd1;
  localparam bit [2:0] OP_MOVE    = 3'd2;
  localparam bit [2:0] OP_MEASURE = 3'd3;
  localparam bit [2:0] OP_INJECT  = 3'd4;

  localparam bit [3:0] SIDES_NS  = 4'b0101;
  localparam bit [3:0] SIDES_EW  = 4'b1010;
  localparam bit [3:0] SIDES_ALL = 4'b1111;

  localparam tiles_t WEST_COLUMN = {16{16'h0001}};
  localparam tiles_t EAST_COLUMN = {16{16'h8000}};

  // instr_ready and issue_valid are low after this many rising edges that sample core_rst_n low
  localparam int PORT_RESET_EDGES = 1;

  // Outcomes of a prediction
  localparam int OUTCOME_ISSUE      = 0;
  localparam int OUTCOME_WAIT       = 1;
  localparam int OUTCOME_UNROUTABLE = 2;
  localparam int OUTCOME_ILLEGAL    = 3;
  localparam int OUTCOME_RETURN     = 4;

  // Life of an instruction
  localparam int STATE_PENDING    = 0;
  localparam int STATE_ISSUED     = 1;
  localparam int STATE_ILLEGAL    = 2;
  localparam int STATE_UNROUTABLE = 3;
  localparam int STATE_DROPPED    = 4;

  function automatic bit [63:0] make_instr(bit [2:0] opcode, bit [6:0] qubit_a, bit [6:0] qubit_b,
                                           bit basis_a, bit basis_b, bit [7:0] tile, bit [23:0] tag);
    return {opcode, qubit_a, qubit_b, basis_a, basis_b, tile, 13'd0, tag};
  endfunction

  function automatic bit [3:0] required_sides(bit orientation, bit basis);
    return ((basis ^ orientation) == 1'b0) ? SIDES_NS : SIDES_EW;
  endfunction

  function automatic int neighbour(int tile, int side);
    case (side)
      0: return (tile >= 16) ? tile - 16 : -1;
      1: return (tile % 16 != 15) ? tile + 1 : -1;
      2: return (tile < 240) ? tile + 16 : -1;
      default: return (tile % 16 != 0) ? tile - 1 : -1;
    endcase
  endfunction

  function automatic tiles_t expand(tiles_t front, bit [3:0] sides);
    tiles_t result = '0;
    if (sides[0]) result |= front >> 16;
    if (sides[1]) result |= (front & ~EAST_COLUMN) << 1;
    if (sides[2]) result |= front << 16;
    if (sides[3]) result |= (front & ~WEST_COLUMN) >> 1;
    return result;
  endfunction

  function automatic int popcount(tiles_t value);
    int count = 0;
    for (int t = 0; t < 256; t++) count += value[t];
    return count;
  endfunction

  function automatic string tile_name(int tile);
    return $sformatf("%0d(r%0d,c%0d)", tile, tile / 16, tile % 16);
  endfunction

  function automatic string tiles_list(tiles_t value);
    string text = "";
    for (int t = 0; t < 256; t++)
      if (value[t]) text = {text, $sformatf(" %0d", t)};
    return text;
  endfunction

  // Breadth-first flood and trace, as one engine does it
  function automatic bit flood(int source, int target, bit [3:0] exit_sides, bit [3:0] entry_sides,
                               tiles_t free, output tiles_t path);
    tiles_t fronts [64];
    tiles_t reached;
    tiles_t next;
    int steps;
    bit hit;
    int current;

    path = '0;

    // an inject from its own patch's tile ends at once
    if (source == target) begin
      path[target] = 1'b1;
      return 1'b1;
    end
    fronts[0] = '0;
    fronts[0][source] = 1'b1;
    reached = fronts[0];
    free[source] = 1'b0;
    free[target] = 1'b0;
    steps = 0;

    // flood one step at a time
    for (int k = 1; k < 64; k++) begin
      next = expand(fronts[k-1], (k == 1) ? exit_sides : SIDES_ALL) & free & ~reached;
      hit = 1'b0;
      for (int side = 0; side < 4; side++) begin
        int from = neighbour(target, side);
        if (entry_sides[side] && from >= 0 && fronts[k-1][from]) begin
          if (k > 1 || exit_sides[(side + 2) % 4]) hit = 1'b1;
        end
      end
      if (hit) next[target] = 1'b1;
      fronts[k] = next;
      reached |= next;
      if (hit) begin
        steps = k;
        break;
      end
      if (next == '0) break;
    end
    if (steps == 0) return 1'b0;

    // trace back from the target
    current = target;
    path[target] = 1'b1;
    for (int j = steps - 1; j >= 0; j--) begin
      bit [3:0] allowed = (j == steps - 1) ? entry_sides : SIDES_ALL;
      int pick = -1;
      for (int side = 0; side < 4 && pick < 0; side++) begin
        int from = neighbour(current, side);
        if (allowed[side] && from >= 0 && fronts[j][from]) pick = from;
      end
      if (pick < 0) begin
        $display("MODEL internal: trace lost at step %0d", j);
        return 1'b0;
      end
      current = pick;
      path[current] = 1'b1;
    end
    return 1'b1;
  endfunction

  class lss_model;

    // configuration and tables
    bit [1:0]  tile_code [256];
    tiles_t    routable;
    bit [9:0]  patch_entry [128];
    bit        patch_written;
    tiles_t    patch_map;
    bit        enabled;
    bit        cfg_enable;

    // slots, counted from power-up in ticks; the design numbers them from its own reset
    longint    head;
    longint    head_base;

    // Reading a missing key adds it with the array's default in the simulator, and a random start fills that
    // default. The default is therefore set to empty, and slots are read through row() and held() only.
    tiles_t    row_of [longint] = '{default: '0};
    tiles_t    fabric [longint] = '{default: '0};
    longint    earliest [128];
    longint    furthest;

    // move source tiles waiting for the head to pass the slot of their move
    longint    release_slot [$];
    int        release_tile [$];
    tiles_t    recent_free;
    longint    recent_free_head;

    // Pending moves in transfer order. Dispatch checks a move's destination only once every older move has
    // committed, so the first move is checked when it reaches the front and the others wait.
    int        move_queue [$];
    bit        move_front_checked;

    // instructions by tag
    bit [63:0] instr_of [int];
    int        state_of [int];
    int        queue_of [128][$];

    // expected counters
    int        count_issued;
    int        count_accepted;
    int        count_illegal;
    int        count_unroutable;
    int        count_late;
    int        count_ticks;
    bit [63:0] last_error_instr;
    bit [63:0] error_instrs [$];
    bit        error_order_known;
    bit        running_known;
    bit        sticky_illegal;
    bit        sticky_unroutable;
    bit        sticky_late;

    // statistics and results
    int        errors;
    bit        quiet;
    int        move_tolerance_used;
    longint    path_tile_sum;
    int        path_count;
    int        issue_slot_of [int] = '{default: 0};
    tiles_t    issue_path_of [int] = '{default: '0};

    function new();
      errors = 0;
      quiet = 0;
      move_tolerance_used = 0;
      path_tile_sum = 0;
      path_count = 0;
      recent_free_head = 0;
      head = 0;
      head_base = 0;
      for (int t = 0; t < 256; t++) tile_code[t] = 2'd0;
      for (int q = 0; q < 128; q++) patch_entry[q] = '0;
      patch_written = 1'b0;
      routable = '0;
      patch_map = '0;
      enabled = 1'b0;
      cfg_enable = 1'b0;
      power_up();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40) $display("ERROR %0.1f ns: %s", $realtime, text);
    endfunction

    // core reset: what the design does on core_rst_n alone
    function void power_up();
      head_base = head;
      for (longint s = head; s < head + 64; s++) row_of[s] = '1;
      for (int q = 0; q < 128; q++) earliest[q] = head + 2;
      furthest = head + 63;
      release_slot.delete();
      release_tile.delete();
      move_queue.delete();
      move_front_checked = 1'b0;
      recent_free = '0;
      routable = '0;
      enabled = 1'b0;
      rebuild_patch_map();
      count_issued = 0;
      count_accepted = 0;
      count_illegal = 0;
      count_unroutable = 0;
      count_late = 0;
      count_ticks = 0;
      sticky_illegal = 0;
      sticky_unroutable = 0;
      sticky_late = 0;
      last_error_instr = '0;
      error_instrs.delete();
      error_order_known = 1'b1;
      running_known = 1'b0;
      foreach (state_of[tag])
        if (state_of[tag] == STATE_PENDING) state_of[tag] = STATE_DROPPED;
      for (int q = 0; q < 128; q++) queue_of[q].delete();

      // an enable that software left set turns the scheduler on again after initialisation
      if (cfg_enable) enable();
      running_known = 1'b1;
    endfunction

    function void rebuild_patch_map();
      patch_map = '0;
      for (int q = 0; q < 128; q++)
        if (patch_entry[q][9]) patch_map[patch_entry[q][7:0]] = 1'b1;
      patch_written = 1'b0;
    endfunction

    function int head_slot();
      return int'((head - head_base) & 127);
    endfunction

    function tiles_t row(longint slot);
      if (row_of.exists(slot)) return row_of[slot];
      return '0;
    endfunction

    function tiles_t held(longint slot);
      if (fabric.exists(slot)) return fabric[slot];
      return '0;
    endfunction

    function longint earliest_of(int qubit);
      return (earliest[qubit] > head + 2) ? earliest[qubit] : head + 2;
    endfunction

    // configuration writes that software makes while the scheduler is idle
    function void write_tile_word(int word, bit [31:0] data);
      for (int i = 0; i < 16; i++) tile_code[16 * word + i] = data[2*i +: 2];
    endfunction

    function void write_patch(int qubit, bit [9:0] entry);
      patch_entry[qubit] = entry;
      patch_written = 1'b1;
    endfunction

    function void enable();
      running_known = 1'b1;
      for (int t = 0; t < 256; t++) routable[t] = (tile_code[t] == 2'd0);
      if (patch_written) rebuild_patch_map();
      enabled = 1'b1;
    endfunction

    function void disable_scheduler();
      running_known = 1'b1;
      enabled = 1'b0;
    endfunction

    function void ring_clear();
      for (longint s = head; s < head + 64; s++) begin
        row_of[s] = '0;
        fabric.delete(s);
      end
      furthest = head + 1;
    endfunction

    function void tick();
      head++;
      count_ticks++;
      if (furthest < head + 1) furthest = head + 1;
      for (int i = release_slot.size() - 1; i >= 0; i--) begin
        if (release_slot[i] < head) begin
          patch_map[release_tile[i]] = 1'b0;
          recent_free[release_tile[i]] = 1'b1;
          recent_free_head = head;
          release_slot.delete(i);
          release_tile.delete(i);
        end
      end
      if (head - recent_free_head > 2) recent_free = '0;
      row_of.delete(head - 200);
      fabric.delete(head - 200);
    endfunction

    function bit move_pending();
      return release_slot.size() != 0;
    endfunction

    // operands of an instruction: source, target and their sides
    function bit operands(bit [63:0] instr, output int source, output int target,
                          output bit [3:0] exit_sides, output bit [3:0] entry_sides, output bit no_flood);
      bit [2:0] opcode = instr[63:61];
      int qubit_a = instr[60:54];
      int qubit_b = instr[53:47];
      bit [9:0] entry_a = patch_entry[qubit_a];
      bit [9:0] entry_b = patch_entry[qubit_b];
      no_flood = 1'b0;
      source = entry_a[7:0];
      target = entry_b[7:0];
      exit_sides = SIDES_ALL;
      entry_sides = SIDES_ALL;
      case (opcode)
        OP_MERGE: begin
          exit_sides = required_sides(entry_a[8], instr[46]);
          entry_sides = required_sides(entry_b[8], instr[45]);
        end
        OP_MOVE: target = instr[44:37];
        OP_INJECT: begin
          source = instr[44:37];
          target = entry_a[7:0];
          entry_sides = required_sides(entry_a[8], instr[46]);
        end
        default: begin
          no_flood = 1'b1;
          target = source;
        end
      endcase
      return 1'b1;
    endfunction

    // a marked tile that no queued release will free
    function bit destination_held(int tile);
      if (!patch_map[tile]) return 1'b0;
      foreach (release_tile[i]) if (release_tile[i] == tile) return 1'b0;
      return 1'b1;
    endfunction

    // rules that do not change while the scheduler runs
    function bit is_illegal_fixed(bit [63:0] instr);
      bit [2:0] opcode = instr[63:61];
      int qubit_a = instr[60:54];
      int qubit_b = instr[53:47];
      if (opcode > OP_INJECT) return 1'b1;
      if (opcode == OP_MERGE && qubit_a == qubit_b) return 1'b1;
      if ((opcode == OP_MERGE || opcode == OP_MOVE || opcode == OP_INJECT) && !patch_entry[qubit_a][9]) return 1'b1;
      if (opcode == OP_MERGE && !patch_entry[qubit_b][9]) return 1'b1;
      if (opcode == OP_MOVE && !routable[instr[44:37]]) return 1'b1;
      return 1'b0;
    endfunction

    function bit is_illegal(bit [63:0] instr);
      if (is_illegal_fixed(instr)) return 1'b1;
      return instr[63:61] == OP_MOVE && destination_held(instr[44:37]);
    endfunction

    function tiles_t own_tiles(bit [63:0] instr);
      tiles_t own = '0;
      own[patch_entry[instr[60:54]][7:0]] = 1'b1;
      if (instr[63:61] == OP_MERGE) own[patch_entry[instr[53:47]][7:0]] = 1'b1;
      return own;
    endfunction

    // expected path of an operation searched in one slot
    function bit expected_path(bit [63:0] instr, longint slot, tiles_t extra_free, output tiles_t path);
      int source, target;
      bit [3:0] exit_sides, entry_sides;
      bit no_flood;
      tiles_t free;
      void'(operands(instr, source, target, exit_sides, entry_sides, no_flood));
      if (no_flood) begin
        path = '0;
        path[source] = 1'b1;
        return !row(slot)[source];
      end
      free = routable & ~(patch_map & ~extra_free) & ~row(slot);
      return flood(source, target, exit_sides, entry_sides, free, path);
    endfunction

    function bit commit_collides(bit [63:0] instr, longint slot, tiles_t path);
      if ((row(slot) & path) != '0) return 1'b1;
      if ((path & patch_map & ~own_tiles(instr)) != '0) return 1'b1;
      if (instr[63:61] == OP_MOVE && slot < furthest) return 1'b1;
      if (instr[63:61] == OP_MOVE && patch_map[instr[44:37]]) return 1'b1;
      return 1'b0;
    endfunction

    // Slot, path and retries of one operation when nothing else is in flight.
    // Slots from first_slot on are tried; the start rules apply only to a fresh dispatch.
    function int predict(bit [63:0] instr, longint first_slot, output longint slot, output tiles_t path,
                         output int retries);
      bit [2:0] opcode = instr[63:61];
      longint start;
      retries = 0;
      slot = -1;
      path = '0;
      if (is_illegal(instr)) return OUTCOME_ILLEGAL;
      start = earliest_of(instr[60:54]);
      if (opcode == OP_MERGE && earliest_of(instr[53:47]) > start) start = earliest_of(instr[53:47]);
      if (opcode == OP_MOVE && furthest > start) start = furthest;
      if (first_slot > start) start = first_slot;
      for (longint s = start; s <= head + 63; s++) begin
        tiles_t candidate;
        if (expected_path(instr, s, '0, candidate)) begin
          if (!commit_collides(instr, s, candidate)) begin
            slot = s;
            path = candidate;
            return OUTCOME_ISSUE;
          end
        end else if (opcode != OP_SPLIT && opcode != OP_MEASURE && row(s) == '0) begin
          if (!move_pending()) return OUTCOME_UNROUTABLE;
          retries++;
          return OUTCOME_RETURN;
        end
        retries++;
      end
      return OUTCOME_WAIT;
    endfunction

    // instruction accepted on instr_*
    function void accept(bit [63:0] instr);
      int tag = instr[23:0];
      count_accepted++;
      if (instr_of.exists(tag) && state_of[tag] == STATE_PENDING)
        fail($sformatf("bench reused pending tag %0d", tag));
      instr_of[tag] = instr;
      if (is_illegal_fixed(instr)) begin
        reject(tag);
        return;
      end
      state_of[tag] = STATE_PENDING;
      queue_of[instr[60:54]].push_back(tag);
      if (instr[63:61] == OP_MERGE) queue_of[instr[53:47]].push_back(tag);
      if (instr[63:61] == OP_MOVE) begin
        move_queue.push_back(tag);
        check_front_move();
      end
    endfunction

    function void reject(int tag);
      bit [63:0] instr = instr_of[tag];
      state_of[tag] = STATE_ILLEGAL;
      count_illegal++;
      sticky_illegal = 1'b1;
      note_error(instr);
    endfunction

    // destination check of the oldest pending move, once the moves before it have finished
    function void check_front_move();
      while (move_queue.size() > 0 && !move_front_checked) begin
        int tag = move_queue[0];
        bit [63:0] instr = instr_of[tag];
        if (destination_held(instr[44:37])) begin
          void'(move_queue.pop_front());
          remove_from_queue(instr[60:54], tag);
          reject(tag);
        end else move_front_checked = 1'b1;
      end
    endfunction

    // a move left the pending ones, so the next may dispatch
    function void finish_move(int tag);
      foreach (move_queue[i])
        if (move_queue[i] == tag) begin
          if (i != 0) fail($sformatf("move tag %0d finished ahead of older move tag %0d", tag, move_queue[0]));
          move_queue.delete(i);
          break;
        end
      move_front_checked = 1'b0;
      check_front_move();
    endfunction

    // an operation expected to retire unroutable
    function void retire_unroutable(int tag);
      bit [63:0] instr = instr_of[tag];
      if (state_of[tag] != STATE_PENDING) fail($sformatf("tag %0d retired twice", tag));
      state_of[tag] = STATE_UNROUTABLE;
      count_unroutable++;
      sticky_unroutable = 1'b1;
      note_error(instr);
      remove_from_queue(instr[60:54], tag);
      if (instr[63:61] == OP_MERGE) remove_from_queue(instr[53:47], tag);
      if (instr[63:61] == OP_MOVE) finish_move(tag);
    endfunction

    // Errors are recorded in the order the window reaches them, which program order gives only when
    // the operation before was finished.
    function void note_error(bit [63:0] instr);
      error_order_known = (pending_count() == 0);
      last_error_instr = instr;
      error_instrs.push_back(instr);
    endfunction

    function void remove_from_queue(int qubit, int tag);
      foreach (queue_of[qubit][i])
        if (queue_of[qubit][i] == tag) begin
          queue_of[qubit].delete(i);
          return;
        end
    endfunction

    function void error_clear();
      sticky_illegal = 0;
      sticky_unroutable = 0;
      sticky_late = 0;
    endfunction

    function int pending_count();
      int count = 0;
      foreach (state_of[tag]) if (state_of[tag] == STATE_PENDING) count++;
      return count;
    endfunction

    // operation seen on the issue port
    function void issue(bit [63:0] header, tiles_t path, bit late_allowed);
      int tag = header[23:0];
      bit [63:0] instr;
      bit [2:0] opcode;
      int qubit_a, qubit_b;
      int distance;
      longint slot;
      tiles_t expected;
      bit found;
      string what;

      count_issued++;
      if (!instr_of.exists(tag)) begin
        fail($sformatf("issue of unknown tag %0d, header %h", tag, header));
        return;
      end
      instr = instr_of[tag];
      what = $sformatf("tag %0d op %0d qubits %0d,%0d", tag, instr[63:61], instr[60:54], instr[53:47]);
      if (state_of[tag] != STATE_PENDING) begin
        fail($sformatf("%s issued in state %0d (1 issued, 2 illegal, 3 unroutable, 4 dropped)", what, state_of[tag]));
        return;
      end
      state_of[tag] = STATE_ISSUED;
      opcode = instr[63:61];
      qubit_a = instr[60:54];
      qubit_b = instr[53:47];

      // header fields
      if (header[63:37] != instr[63:37] || header[29:24] != 6'd0)
        fail($sformatf("%s header %h does not carry instruction %h", what, header, instr));

      // program order per qubit
      if (queue_of[qubit_a].size() == 0 || queue_of[qubit_a][0] != tag)
        fail($sformatf("%s issued out of order on qubit %0d", what, qubit_a));
      remove_from_queue(qubit_a, tag);
      if (opcode == OP_MERGE) begin
        if (queue_of[qubit_b].size() == 0 || queue_of[qubit_b][0] != tag)
          fail($sformatf("%s issued out of order on qubit %0d", what, qubit_b));
        remove_from_queue(qubit_b, tag);
      end

      // slot against the head
      distance = (int'(header[36:30]) - head_slot()) & 127;
      if (distance >= 1 && distance <= 63) slot = head + distance;
      else if (distance == 0 || distance >= 96) begin
        slot = (distance == 0) ? head : head + distance - 128;
        count_late++;
        sticky_late = 1'b1;
        if (!late_allowed) fail($sformatf("%s slot %0d issued late, head %0d", what, header[36:30], head_slot()));
      end else begin
        fail($sformatf("%s slot %0d beyond the horizon, head %0d", what, header[36:30], head_slot()));
        slot = head + distance;
      end
      issue_slot_of[tag] = int'(slot);

      // earliest slot per qubit
      if (slot < earliest[qubit_a])
        fail($sformatf("%s slot %0d before qubit %0d is free (%0d)", what, slot, qubit_a, earliest[qubit_a]));
      if (opcode == OP_MERGE && slot < earliest[qubit_b])
        fail($sformatf("%s slot %0d before qubit %0d is free (%0d)", what, slot, qubit_b, earliest[qubit_b]));
      if (opcode == OP_MOVE && slot < furthest)
        fail($sformatf("%s move in slot %0d before the furthest committed slot %0d", what, slot, furthest));

      // path as the engine finds it
      found = expected_path(instr, slot, '0, expected);
      if ((!found || expected != path) && recent_free != '0) begin
        tiles_t second;
        if (expected_path(instr, slot, recent_free, second) && second == path) begin
          found = 1'b1;
          expected = second;
          move_tolerance_used++;
        end
      end
      if (!found)
        fail($sformatf("%s slot %0d issued, but no path exists in the model (path%s)", what, slot, tiles_list(path)));
      else if (expected != path)
        fail($sformatf("%s slot %0d path differs\n  seen    %s\n  expected%s", what, slot, tiles_list(path), tiles_list(expected)));

      // legality of the reservation
      if ((row(slot) & path) != '0)
        fail($sformatf("%s slot %0d shares tiles%s with an earlier path", what, slot, tiles_list(row(slot) & path)));
      if ((held(slot) & path) != '0)
        fail($sformatf("%s slot %0d overlaps a path the fabric already holds at tiles%s", what, slot,
                       tiles_list(held(slot) & path)));
      if ((path & patch_map & ~own_tiles(instr)) != '0)
        fail($sformatf("%s slot %0d crosses patch tiles%s", what, slot, tiles_list(path & patch_map & ~own_tiles(instr))));
      if (opcode == OP_MOVE && patch_map[instr[44:37]])
        fail($sformatf("%s move onto occupied tile %0d", what, instr[44:37]));

      // reserve and update
      if (slot >= head) row_of[slot] = row(slot) | path;
      fabric[slot] = held(slot) | path;
      earliest[qubit_a] = slot + 1;
      if (opcode == OP_MERGE) earliest[qubit_b] = slot + 1;
      if (slot > furthest) furthest = slot;
      if (opcode == OP_MOVE) begin
        release_slot.push_back(slot);
        release_tile.push_back(patch_entry[qubit_a][7:0]);
        patch_map[instr[44:37]] = 1'b1;
        patch_entry[qubit_a][7:0] = instr[44:37];
        finish_move(tag);
      end
      issue_path_of[tag] = path;
      path_tile_sum += popcount(path);
      path_count++;
      if (!quiet)
        $display("%0.1f ns: issued %s slot %0d (d %0d) tiles %0d", $realtime, what, header[36:30], distance, popcount(path));
    endfunction

  endclass

endpackage
