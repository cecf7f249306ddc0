-- Ring message model, broken distance check

-- Deliberately broken: commit drops the d >= 2 check, so rumur must report an error.

const
  ENGINES: 2;
  ROWS: 4;
  SLOTS: 8;
  MIN_DIST: 2;
  HORIZON: 3;
  SIDE: 3;
  TILES: 9;
  QUBITS: 3;
  OPS: 3;
  PROGRAMS: 6;
  ISSUE_DEPTH: 2;
  RELEASE_DEPTH: 2;
  MAILBOX_DEPTH: 2;
  COMMIT_TICKS: 2;
  -- Proposed rule: reject a move whose destination holds a patch that no older move vacates.
  REJECT_HELD_DESTINATION: true;

type
  engine_t: 0..ENGINES-1;
  row_t: 0..ROWS-1;
  slot_t: 0..SLOTS-1;
  dist_t: 0..SLOTS-1;
  tile_t: 0..TILES-1;
  qubit_t: 0..QUBITS-1;
  op_t: 0..OPS-1;
  program_t: 0..PROGRAMS-1;
  tiles_t: array[tile_t] of boolean;

  opcode_t: enum { Merge, Move };
  instr_t: record
    opcode: opcode_t;
    qubit_a: qubit_t;
    qubit_b: qubit_t;
    tile: tile_t;
    may_retire: boolean;
  end;

  op_state_t: enum { Waiting, Searching, Committed, Retired };
  op_rec_t: record
    state: op_state_t;
    held: boolean;
    slot: slot_t;
    live: boolean;
    path: tiles_t;
    source: tile_t;
  end;

  kind_t: enum { SearchReq, RowRead, RowData, SearchDone, Grant, CommitOk, Retry, Issue, Release };
  message_t: record
    kind: kind_t;
    engine: engine_t;
    op: op_t;
    slot: slot_t;
    tile: tile_t;
    row: tiles_t;
  end;
  mailbox_t: record
    count: 0..MAILBOX_DEPTH;
    entry: array[0..MAILBOX_DEPTH-1] of message_t;
  end;

  engine_state_t: enum { Idle, WaitRow, WaitGrant, Granted, WaitTick };
  engine_rec_t: record
    state: engine_state_t;
    op: op_t;
    slot: slot_t;
    path: tiles_t;
    ticked: boolean;
  end;

var
  program: array[op_t] of instr_t;
  routable: tiles_t;
  head: slot_t;
  ring: array[row_t] of tiles_t;
  scoreboard: array[qubit_t] of slot_t;
  furthest: slot_t;
  patch_tile: array[qubit_t] of tile_t;
  patch_map: tiles_t;
  ops: array[op_t] of op_rec_t;
  engine: array[engine_t] of engine_rec_t;
  engine_box: array[engine_t] of mailbox_t;
  ring_box: mailbox_t;
  done_box: array[engine_t] of boolean;
  commit_busy: boolean;
  commit_engine: engine_t;
  commit_row: tiles_t;
  commit_ticks: 0..COMMIT_TICKS;
  issue_box: mailbox_t;
  release_queue: mailbox_t;
  release_box: mailbox_t;
  accepted: array[qubit_t] of 0..OPS;

-- Slot arithmetic

function dist(slot: slot_t): dist_t;
begin
  return (slot + SLOTS - head) % SLOTS;
end;

function slot_at(d: dist_t): slot_t;
begin
  return (head + d) % SLOTS;
end;

function row_of(slot: slot_t): row_t;
begin
  return slot % ROWS;
end;

function uses(i: op_t; q: qubit_t): boolean;
begin
  return program[i].qubit_a = q | (program[i].opcode = Merge & program[i].qubit_b = q);
end;

function shares(i: op_t; j: op_t): boolean;
begin
  return exists q: qubit_t do uses(i, q) & uses(j, q) end;
end;

function source_tile(i: op_t): tile_t;
begin
  return patch_tile[program[i].qubit_a];
end;

function target_tile(i: op_t): tile_t;
begin
  if program[i].opcode = Move then
    return program[i].tile;
  endif;
  return patch_tile[program[i].qubit_b];
end;

function own_tile(i: op_t; t: tile_t): boolean;
begin
  if program[i].opcode = Move then
    return t = ops[i].source;
  endif;
  return t = patch_tile[program[i].qubit_a] | t = patch_tile[program[i].qubit_b];
end;

-- Mailboxes

procedure push(var box: mailbox_t; message: message_t);
begin
  if box.count = MAILBOX_DEPTH then
    error "mailbox overflow";
  endif;
  box.entry[box.count] := message;
  box.count := box.count + 1;
end;

procedure pop(var box: mailbox_t);
begin
  for i: 0..MAILBOX_DEPTH-2 do
    box.entry[i] := box.entry[i+1];
  endfor;
  undefine box.entry[MAILBOX_DEPTH-1];
  box.count := box.count - 1;
end;

procedure clear_box(var box: mailbox_t);
begin
  box.count := 0;
  undefine box.entry;
end;

-- Flood and trace

function neighbour(t: tile_t; side: 0..3): 0..TILES;
begin
  switch side
  case 0: if t >= SIDE then return t - SIDE; endif;
  case 1: if t % SIDE < SIDE - 1 then return t + 1; endif;
  case 2: if t < TILES - SIDE then return t + SIDE; endif;
  case 3: if t % SIDE > 0 then return t - 1; endif;
  endswitch;
  return TILES;
end;

procedure flood(source: tile_t; target: tile_t; free: tiles_t; var found: boolean; var path: tiles_t);
var
  step: array[0..TILES] of tiles_t;
  reached: tiles_t;
  k: 0..TILES;
  cur: tile_t;
  n: 0..TILES;
  any: boolean;
  picked: boolean;
begin
  for t: tile_t do
    step[0][t] := (t = source);
    reached[t] := (t = source);
    path[t] := false;
  endfor;
  found := false;
  k := 0;

  -- expand one front a step
  while !found & k < TILES do
    k := k + 1;
    any := false;
    for t: tile_t do
      step[k][t] := false;
    endfor;
    for t: tile_t do
      if step[k-1][t] then
        for side: 0..3 do
          n := neighbour(t, side);
          if n < TILES then
            if !reached[n] & (free[n] | n = target) then
              step[k][n] := true;
              reached[n] := true;
              any := true;
            endif;
          endif;
        endfor;
      endif;
    endfor;
    if step[k][target] then
      found := true;
    elsif !any then
      k := TILES;
    endif;
  endwhile;

  -- trace back, north first
  if found then
    cur := target;
    path[target] := true;
    for j := k - 1 to 0 by -1 do
      picked := false;
      for side: 0..3 do
        n := neighbour(cur, side);
        if !picked & n < TILES then
          if step[j][n] then
            cur := n;
            picked := true;
          endif;
        endif;
      endfor;
      path[cur] := true;
    endfor;
  endif;
end;

-- Start and retry slots

function slot_taken(self: engine_t; d: dist_t): boolean;
begin
  return exists e: engine_t do
    e != self & engine[e].state != Idle & engine[e].state != WaitTick
    & !isundefined(engine[e].slot) & dist(engine[e].slot) = d
  end;
end;

function first_distance(i: op_t): dist_t;
var
  base: dist_t;
begin
  base := MIN_DIST;
  for q: qubit_t do
    if uses(i, q) & dist(scoreboard[q]) > base then
      base := dist(scoreboard[q]);
    endif;
  endfor;
  if program[i].opcode = Move & dist(furthest) > base then
    base := dist(furthest);
  endif;
  return base;
end;

-- Returns SLOTS when no legal slot is left before the horizon.
function pick_slot(self: engine_t; i: op_t; after: dist_t): dist_t;
var
  d: dist_t;
begin
  d := first_distance(i);
  if after + 1 > d then
    if after + 1 > HORIZON then
      return SLOTS - 1;
    endif;
    d := after + 1;
  endif;
  while d <= HORIZON do
    if !slot_taken(self, d) then
      return d;
    endif;
    d := d + 1;
  endwhile;
  return SLOTS - 1;
end;

function move_pending(i: op_t): boolean;
begin
  return exists j: op_t do
    program[j].opcode = Move & j != i &
    ((ops[j].state = Waiting & j < i) | ops[j].state = Searching
     | (ops[j].state = Committed & patch_map[ops[j].source] & ops[j].source != patch_tile[program[j].qubit_a]))
  end;
end;

function release_pending(t: tile_t): boolean;
begin
  return exists j: op_t do
    program[j].opcode = Move & ops[j].state = Committed & ops[j].source = t & patch_map[t]
  end;
end;

function ready(i: op_t): boolean;
begin
  if ops[i].state != Waiting | ops[i].held then
    return false;
  endif;
  return forall j: op_t do
    (j < i & ops[j].state != Committed & ops[j].state != Retired) -> !shares(i, j)
  end
  & forall j: op_t do
    ops[j].state = Searching -> !shares(i, j)
  end
  & (program[i].opcode = Move ->
     forall j: op_t do
       (program[j].opcode = Move & j < i) -> (ops[j].state = Committed | ops[j].state = Retired)
     end);
end;

function oldest_ready(i: op_t): boolean;
begin
  return ready(i) & forall j: op_t do j < i -> !ready(j) end;
end;

procedure send_row_read(e: engine_t);
var
  message: message_t;
begin
  undefine message;
  message.kind := RowRead;
  message.engine := e;
  message.slot := engine[e].slot;
  push(ring_box, message);
  engine[e].state := WaitRow;
end;

procedure release_engine(e: engine_t);
begin
  undefine engine[e];
  engine[e].state := Idle;
  engine[e].ticked := false;
end;

-- Retry after a failed commit or a flood failure on an occupied row
procedure retry(e: engine_t);
var
  d: dist_t;
  after: dist_t;
begin
  after := dist(engine[e].slot);
  if after < MIN_DIST | after > HORIZON then
    after := MIN_DIST - 1;
  endif;
  undefine engine[e].path;
  d := pick_slot(e, engine[e].op, after);
  if d = SLOTS - 1 then
    undefine engine[e].slot;
    engine[e].state := WaitTick;
    engine[e].ticked := false;
  else
    engine[e].slot := slot_at(d);
    send_row_read(e);
  endif;
end;

-- Start state

ruleset p: program_t do
startstate "program"
  undefine program;
  for t: tile_t do
    routable[t] := true;
  endfor;
  for q: qubit_t do
    patch_tile[q] := 3 * q;
  endfor;
  patch_tile[0] := 0;
  patch_tile[1] := 2;
  patch_tile[2] := 6;
  for i: op_t do
    program[i].opcode := Merge;
    program[i].qubit_a := 0;
    program[i].qubit_b := 1;
    program[i].tile := 0;
    program[i].may_retire := false;
  endfor;

  switch p
  case 0:
    -- merge, a move onto its path, merge again
    program[1].opcode := Move;  program[1].qubit_a := 2; program[1].tile := 1;
  case 1:
    -- chained moves onto one tile
    program[0].opcode := Move;  program[0].qubit_a := 2; program[0].tile := 7;
    program[1].opcode := Move;  program[1].qubit_a := 1; program[1].tile := 6;
    program[2].qubit_a := 0;    program[2].qubit_b := 2;
  case 2:
    -- move onto a patch that a younger move vacates
    program[0].opcode := Move;  program[0].qubit_a := 2; program[0].tile := 2;
    program[0].may_retire := true;
    program[1].opcode := Move;  program[1].qubit_a := 1; program[1].tile := 8;
    program[2].qubit_a := 0;    program[2].qubit_b := 1;
  case 3:
    -- walled-off qubit opened by a move
    routable[1] := false;
    patch_tile[2] := 3;
    program[0].opcode := Move;  program[0].qubit_a := 2; program[0].tile := 8;
    program[1].qubit_a := 0;    program[1].qubit_b := 1;
    program[2].qubit_a := 2;    program[2].qubit_b := 1;
  case 4:
    -- walled-off qubit that stays walled off
    routable[1] := false;
    routable[4] := false;
    patch_tile[2] := 3;
    program[0].qubit_a := 0;    program[0].qubit_b := 1;
    program[0].may_retire := true;
    program[1].qubit_a := 1;    program[1].qubit_b := 2;
    program[1].may_retire := true;
    program[2].opcode := Move;  program[2].qubit_a := 2; program[2].tile := 7;
  case 5:
    -- independent merges competing for the middle tiles
    patch_tile[2] := 8;
    program[1].qubit_a := 2;    program[1].qubit_b := 0;
    program[2].qubit_a := 1;    program[2].qubit_b := 2;
  endswitch;

  for t: tile_t do
    patch_map[t] := exists q: qubit_t do patch_tile[q] = t end;
  endfor;

  head := 0;
  for r: row_t do
    for t: tile_t do
      ring[r][t] := false;
    endfor;
  endfor;
  for q: qubit_t do
    scoreboard[q] := MIN_DIST;
    accepted[q] := 0;
  endfor;
  furthest := 1;

  for i: op_t do
    undefine ops[i];
    ops[i].state := Waiting;
    ops[i].held := false;
    ops[i].live := false;
  endfor;
  for e: engine_t do
    release_engine(e);
    clear_box(engine_box[e]);
    done_box[e] := false;
  endfor;
  clear_box(ring_box);
  clear_box(issue_box);
  clear_box(release_queue);
  clear_box(release_box);
  commit_busy := false;
  undefine commit_engine;
  undefine commit_row;
  commit_ticks := 0;
end;
end;

-- Dispatch

ruleset i: op_t do
rule "dispatch"
  oldest_ready(i) & exists e: engine_t do engine[e].state = Idle & engine_box[e].count = 0 end
==>
var
  e: engine_t;
  d: dist_t;
  message: message_t;
begin
  e := 0;
  while engine[e].state != Idle | engine_box[e].count != 0 do
    e := e + 1;
  endwhile;

  -- reject a move onto a patch that nothing older will vacate
  if program[i].opcode = Move & REJECT_HELD_DESTINATION then
    if patch_map[program[i].tile] & !release_pending(program[i].tile) then
      if !program[i].may_retire then
        error "legal move rejected";
      endif;
      ops[i].state := Retired;
      return;
    endif;
  endif;

  d := pick_slot(e, i, 0);
  if d != SLOTS - 1 then
    undefine message;
    message.kind := SearchReq;
    message.op := i;
    message.slot := slot_at(d);
    push(engine_box[e], message);
    engine[e].state := WaitRow;
    engine[e].op := i;
    engine[e].slot := slot_at(d);
    ops[i].state := Searching;
  endif;
end;
end;

-- Engines

ruleset e: engine_t do
rule "engine receives"
  engine_box[e].count > 0
==>
var
  message: message_t;
  free: tiles_t;
  found: boolean;
  empty: boolean;
  i: op_t;
begin
  message := engine_box[e].entry[0];
  pop(engine_box[e]);

  switch message.kind
  case SearchReq:
    if engine[e].state != WaitRow | engine[e].op != message.op then
      error "engine: unexpected search request";
    endif;
    send_row_read(e);

  case RowData:
    if engine[e].state != WaitRow | message.slot != engine[e].slot then
      error "engine: unexpected row data";
    endif;
    i := engine[e].op;
    empty := true;
    for t: tile_t do
      free[t] := routable[t] & !patch_map[t] & !message.row[t];
      if message.row[t] then
        empty := false;
      endif;
    endfor;
    flood(source_tile(i), target_tile(i), free, found, engine[e].path);

    if found then
      ops[i].source := source_tile(i);
      engine[e].state := WaitGrant;
      done_box[e] := true;
    elsif !empty then
      retry(e);
    elsif move_pending(i) then
      ops[i].state := Waiting;
      ops[i].held := true;
      undefine ops[i].source;
      release_engine(e);
    else
      -- unroutable: retire and release the qubits
      if !program[i].may_retire then
        error "routable operation retired";
      endif;
      ops[i].state := Retired;
      release_engine(e);
    endif;

  case Grant:
    if engine[e].state != WaitGrant then
      error "engine: unexpected grant";
    endif;
    engine[e].state := Granted;

  case CommitOk:
    if engine[e].state != Granted then
      error "engine: unexpected commit result";
    endif;
    release_engine(e);

  case Retry:
    if engine[e].state != Granted then
      error "engine: unexpected retry";
    endif;
    undefine ops[engine[e].op].source;
    retry(e);

  else
    error "engine: unexpected message";
  endswitch;
end;

rule "engine re-evaluates after tick"
  engine[e].state = WaitTick & engine[e].ticked
==>
var
  d: dist_t;
begin
  engine[e].ticked := false;
  d := pick_slot(e, engine[e].op, 0);
  if d != SLOTS - 1 then
    engine[e].slot := slot_at(d);
    send_row_read(e);
  endif;
end;
end;

-- Ring copy A read

rule "ring answers row read"
  ring_box.count > 0
==>
var
  message: message_t;
  e: engine_t;
begin
  message := ring_box.entry[0];
  pop(ring_box);
  if message.kind != RowRead then
    error "ring: unexpected message";
  endif;
  e := message.engine;
  message.kind := RowData;
  message.row := ring[row_of(message.slot)];
  push(engine_box[e], message);
end;

-- Commit

ruleset e: engine_t do
rule "commit grants oldest"
  !commit_busy & done_box[e] & issue_box.count < ISSUE_DEPTH
  & forall f: engine_t do done_box[f] -> engine[f].op >= engine[e].op end
==>
var
  message: message_t;
begin
  done_box[e] := false;
  commit_busy := true;
  commit_engine := e;
  commit_ticks := 0;
  commit_row := ring[row_of(engine[e].slot)];
  undefine message;
  message.kind := Grant;
  push(engine_box[e], message);
end;
end;

rule "commit checks and writes"
  commit_busy
==>
var
  e: engine_t;
  i: op_t;
  slot: slot_t;
  d: dist_t;
  collision: boolean;
  message: message_t;
begin
  e := commit_engine;
  i := engine[e].op;
  slot := engine[e].slot;
  d := dist(slot);

  -- check row, patch map, S1 and destination
  collision := exists t: tile_t do
    (commit_row[t] & engine[e].path[t]) | (engine[e].path[t] & patch_map[t] & !own_tile(i, t))
  end;
  if program[i].opcode = Move then
    collision := collision | d < dist(furthest) | patch_map[program[i].tile];
  endif;

  undefine message;
  message.engine := e;
  if !collision & d <= HORIZON then
    for t: tile_t do
      ring[row_of(slot)][t] := commit_row[t] | engine[e].path[t];
    endfor;
    ops[i].state := Committed;
    ops[i].slot := slot;
    ops[i].live := true;
    ops[i].path := engine[e].path;

    -- update scoreboard, F and patches
    for q: qubit_t do
      if uses(i, q) then
        scoreboard[q] := (slot + 1) % SLOTS;
      endif;
    endfor;
    if d > dist(furthest) then
      furthest := slot;
    endif;
    if program[i].opcode = Move then
      patch_map[program[i].tile] := true;
      patch_tile[program[i].qubit_a] := program[i].tile;
      message.kind := Release;
      message.tile := ops[i].source;
      message.slot := slot;
      push(release_queue, message);
    endif;

    message.kind := Issue;
    message.op := i;
    message.slot := slot;
    message.tile := 0;
    push(issue_box, message);
    message.kind := CommitOk;
  else
    message.kind := Retry;
  endif;
  undefine message.op;
  undefine message.slot;
  undefine message.tile;
  push(engine_box[e], message);

  commit_busy := false;
  undefine commit_engine;
  undefine commit_row;
  commit_ticks := 0;
end;

-- Fabric

rule "fabric accepts issue"
  issue_box.count > 0
==>
var
  message: message_t;
  i: op_t;
begin
  message := issue_box.entry[0];
  pop(issue_box);
  i := message.op;
  if message.kind != Issue then
    error "fabric: unexpected message";
  endif;
  if dist(message.slot) < 1 | dist(message.slot) > HORIZON then
    error "fabric: operation for a started slot";
  endif;
  for q: qubit_t do
    if uses(i, q) then
      if accepted[q] > i then
        error "fabric: qubit order broken";
      endif;
      accepted[q] := i + 1;
    endif;
  endfor;
end;

-- Tick

rule "tick"
  (forall k: 0..MAILBOX_DEPTH-1 do k < issue_box.count -> dist(issue_box.entry[k].slot) != 1 end)
  & (commit_busy -> commit_ticks < COMMIT_TICKS)
==>
var
  message: message_t;
  old: slot_t;
begin
  old := head;

  -- clear the head row and advance
  for t: tile_t do
    ring[row_of(old)][t] := false;
  endfor;
  for i: op_t do
    if ops[i].live & ops[i].slot = old then
      ops[i].live := false;
      undefine ops[i].path;
      undefine ops[i].slot;
    endif;
  endfor;
  head := (head + 1) % SLOTS;
  if commit_busy then
    commit_ticks := commit_ticks + 1;
  endif;

  -- raise scoreboard entries at distance one
  for q: qubit_t do
    if dist(scoreboard[q]) = 1 then
      scoreboard[q] := (head + 2) % SLOTS;
    endif;
  endfor;
  if dist(furthest) = 0 then
    furthest := (head + 1) % SLOTS;
  endif;

  -- pass move sources to the patch map
  if release_queue.count > 0 then
    if release_queue.entry[0].slot = old then
      message := release_queue.entry[0];
      pop(release_queue);
      push(release_box, message);
    endif;
  endif;

  for i: op_t do
    ops[i].held := false;
  endfor;
  for e: engine_t do
    if engine[e].state = WaitTick then
      engine[e].ticked := true;
    endif;
  endfor;
end;

-- Patch map release

rule "patch map frees move source"
  release_box.count > 0
==>
var
  message: message_t;
begin
  message := release_box.entry[0];
  pop(release_box);
  if message.kind != Release | !patch_map[message.tile] then
    error "patch map: unexpected release";
  endif;
  patch_map[message.tile] := false;
end;

-- Ownership

invariant "no tile reserved twice in one slot"
  forall i: op_t do forall j: op_t do
    (i < j & ops[i].live & ops[j].live) ->
      (ops[i].slot != ops[j].slot | forall t: tile_t do !(ops[i].path[t] & ops[j].path[t]) end)
  end end;

invariant "no reservation in the head row"
  forall i: op_t do
    ops[i].live -> (ops[i].slot = head | row_of(ops[i].slot) != row_of(head))
  end;

invariant "committed slots within the horizon"
  forall i: op_t do
    ops[i].live -> dist(ops[i].slot) <= HORIZON
  end;

-- Data

invariant "ring rows hold exactly the live paths"
  forall r: row_t do forall t: tile_t do
    ring[r][t] = exists i: op_t do ops[i].live & row_of(ops[i].slot) = r & ops[i].path[t] end
  end end;

invariant "scoreboard between two and the horizon"
  forall q: qubit_t do
    dist(scoreboard[q]) >= MIN_DIST & dist(scoreboard[q]) <= ROWS
  end;

invariant "furthest slot covers every live reservation"
  dist(furthest) >= 1 & forall i: op_t do
    ops[i].live -> dist(ops[i].slot) <= dist(furthest)
  end;

-- Order

invariant "one qubit's slots follow program order"
  forall i: op_t do forall j: op_t do
    (i < j & ops[i].live & ops[j].live & shares(i, j)) -> dist(ops[i].slot) < dist(ops[j].slot)
  end end;

invariant "younger operation never committed before older on a qubit"
  forall i: op_t do forall j: op_t do
    (i < j & ops[j].state = Committed & shares(i, j)) -> (ops[i].state = Committed | ops[i].state = Retired)
  end end;

-- Patches and S1

invariant "S1: no later path crosses a moved patch"
  forall m: op_t do forall i: op_t do
    (program[m].opcode = Move & ops[m].live & ops[i].live & i != m
     & dist(ops[i].slot) > dist(ops[m].slot) & ops[i].path[program[m].tile])
      -> own_tile(i, program[m].tile)
  end end;

invariant "no path crosses a standing patch"
  forall i: op_t do forall q: qubit_t do
    (ops[i].live & ops[i].path[patch_tile[q]] & !uses(i, q)) ->
      exists m: op_t do
        program[m].opcode = Move & program[m].qubit_a = q & ops[m].live
        & dist(ops[i].slot) <= dist(ops[m].slot)
      end
  end end;

invariant "patch map covers every patch"
  forall q: qubit_t do patch_map[patch_tile[q]] end;

-- Deadlock

liveness "every operation is issued or retired"
  forall i: op_t do ops[i].state = Committed | ops[i].state = Retired end;
