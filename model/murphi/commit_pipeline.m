-- Commit pipeline cycle model

const
  ENGINES: 2;
  ROWS: 4;
  SLOTS: 8;
  MIN_DIST: 2;
  HORIZON: 3;
  TILES: 5;
  QUBITS: 3;
  OPS: 3;
  ISSUE_DEPTH: 2;
  -- Proposed rules, both missing from the drafted cycle table.
  GRANT_WAITS_FOR_CLEAR: true;
  TICK_GAP_TWO: true;
  -- Proposed rule: issue_ready from the pin enables the pop without a register.
  READY_UNREGISTERED: true;

type
  engine_t: 0..ENGINES-1;
  row_t: 0..ROWS-1;
  slot_t: 0..SLOTS-1;
  dist_t: 0..SLOTS-1;
  tile_t: 0..TILES-1;
  qubit_t: 0..QUBITS-1;
  op_t: 0..OPS-1;
  tiles_t: array[tile_t] of boolean;

  op_state_t: enum { Waiting, Searching, Committed };
  op_rec_t: record
    state: op_state_t;
    slot: slot_t;
    live: boolean;
    path: tiles_t;
  end;

  engine_state_t: enum { Idle, Request, Load, Search, Done, Granted, WaitTick };
  engine_rec_t: record
    state: engine_state_t;
    op: op_t;
    slot: slot_t;
    row: tiles_t;
    found: boolean;
    path: tiles_t;
  end;

  commit_stage_t: enum { Free, Cycle1, Cycle2, Cycle3, Cycle4 };
  entry_t: record
    op: op_t;
    slot: slot_t;
  end;

var
  head: slot_t;
  tick_q: boolean;
  ready_q: boolean;
  ring_a: array[row_t] of tiles_t;
  ring_b: array[row_t] of tiles_t;
  scoreboard: array[qubit_t] of slot_t;
  furthest: slot_t;
  patch_map: tiles_t;
  moved: boolean;
  release_slot: slot_t;
  release_tile: tile_t;
  ops: array[op_t] of op_rec_t;
  engine: array[engine_t] of engine_rec_t;
  stage: commit_stage_t;
  commit_engine: engine_t;
  commit_row: tiles_t;
  collision: boolean;
  new_row: tiles_t;
  issue_count: 0..ISSUE_DEPTH;
  issue_entry: array[0..ISSUE_DEPTH-1] of entry_t;
  accepted: array[op_t] of boolean;

-- Program tables

function is_move(i: op_t): boolean;
begin
  return i = 1;
end;

function uses(i: op_t; q: qubit_t): boolean;
begin
  if is_move(i) then
    return q = 2;
  endif;
  return q = 0 | q = 1;
end;

function shares(i: op_t; j: op_t): boolean;
begin
  return exists q: qubit_t do uses(i, q) & uses(j, q) end;
end;

const
  MOVE_SOURCE: 2;
  MOVE_DEST: 1;

function own_tile(i: op_t; t: tile_t): boolean;
begin
  if is_move(i) then
    return t = MOVE_SOURCE;
  endif;
  return t = 0 | t = 4;
end;

-- Candidate paths: merges go over tile 1 or tile 3, the move goes 2 to 1.
function on_path(i: op_t; choice: 0..1; t: tile_t): boolean;
begin
  if is_move(i) then
    return t = MOVE_SOURCE | t = MOVE_DEST;
  endif;
  if choice = 0 then
    return t = 0 | t = 1 | t = 4;
  endif;
  return t = 0 | t = 3 | t = 4;
end;

-- Slot arithmetic

function dist(slot: slot_t): dist_t;
begin
  return (slot + SLOTS - head) % SLOTS;
end;

function dist_from(slot: slot_t; base: slot_t): dist_t;
begin
  return (slot + SLOTS - base) % SLOTS;
end;

function row_of(slot: slot_t): row_t;
begin
  return slot % ROWS;
end;

function slot_taken(self: engine_t; d: dist_t): boolean;
begin
  return exists e: engine_t do
    e != self & engine[e].state != Idle & engine[e].state != WaitTick & dist(engine[e].slot) = d
  end;
end;

-- Returns SLOTS-1 when no slot is left before the horizon.
function pick_slot(self: engine_t; i: op_t; after: dist_t): dist_t;
var
  d: dist_t;
begin
  d := MIN_DIST;
  for q: qubit_t do
    if uses(i, q) & dist(scoreboard[q]) > d then
      d := dist(scoreboard[q]);
    endif;
  endfor;
  if is_move(i) & dist(furthest) > d then
    d := dist(furthest);
  endif;
  if after + 1 > d then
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

function ready(i: op_t): boolean;
begin
  return ops[i].state = Waiting
    & forall j: op_t do (j < i & ops[j].state != Committed) -> !shares(i, j) end
    & forall j: op_t do ops[j].state = Searching -> !shares(i, j) end;
end;

procedure start_search(e: engine_t; i: op_t; after: dist_t);
var
  d: dist_t;
begin
  undefine engine[e].row;
  undefine engine[e].path;
  undefine engine[e].found;
  d := pick_slot(e, i, after);
  engine[e].op := i;
  if d = SLOTS - 1 then
    undefine engine[e].slot;
    engine[e].state := WaitTick;
  else
    engine[e].slot := (head + d) % SLOTS;
    engine[e].state := Request;
  endif;
end;

procedure free_engine(e: engine_t);
begin
  undefine engine[e];
  engine[e].state := Idle;
end;

-- Start state

startstate "ring cleared"
  head := 0;
  tick_q := false;
  ready_q := false;
  for r: row_t do
    for t: tile_t do
      ring_a[r][t] := false;
      ring_b[r][t] := false;
    endfor;
  endfor;
  for q: qubit_t do
    scoreboard[q] := MIN_DIST;
  endfor;
  furthest := 1;
  for t: tile_t do
    patch_map[t] := (t = 0 | t = 2 | t = 4);
  endfor;
  moved := false;
  undefine release_slot;
  undefine release_tile;
  for i: op_t do
    undefine ops[i];
    ops[i].state := Waiting;
    ops[i].live := false;
    accepted[i] := false;
  endfor;
  for e: engine_t do
    free_engine(e);
  endfor;
  stage := Free;
  undefine commit_engine;
  undefine commit_row;
  undefine collision;
  undefine new_row;
  issue_count := 0;
  undefine issue_entry;
end;

-- One core_clk cycle

ruleset tick_pin: boolean; ready_pin: boolean; finish0: boolean; finish1: boolean do
rule "cycle"
  (tick_pin -> (!TICK_GAP_TWO | !tick_q))
  & (tick_pin -> forall k: 0..ISSUE_DEPTH-1 do
       k < issue_count -> dist(issue_entry[k].slot) >= (tick_q ? 3 : 2) end)
==>
var
  tick_now: boolean;
  old_head: slot_t;
  write_a: boolean;
  write_b: boolean;
  read_b: boolean;
  reader: 0..ENGINES;
  writes: boolean;
  e: engine_t;
  i: op_t;
  d: dist_t;
  ok: boolean;
  grant: 0..ENGINES;
  retry_engine: 0..ENGINES;
  retry_after: dist_t;
  pop: boolean;
  finish: array[engine_t] of boolean;
  choice: 0..2;
  blocked: boolean;
  pushed: entry_t;
begin
  tick_now := tick_q;
  old_head := head;
  finish[0] := finish0;
  finish[1] := finish1;
  write_a := tick_now;
  write_b := tick_now;
  read_b := false;
  writes := false;
  grant := ENGINES;
  retry_engine := ENGINES;
  undefine retry_after;

  -- advance head on a registered tick
  if tick_now then
    head := (head + 1) % SLOTS;
  endif;

  -- commit cycles 3 and 4
  if stage = Cycle3 | stage = Cycle4 then
    if tick_now then
      if stage = Cycle4 then
        error "commit deferred twice by back-to-back ticks";
      endif;
      stage := Cycle4;
    else
      e := commit_engine;
      i := engine[e].op;
      d := dist(engine[e].slot);
      ok := !collision & d >= MIN_DIST & d <= HORIZON;
      if ok then
        writes := true;
        write_a := true;
        write_b := true;
      else
        retry_engine := e;
        retry_after := d;
      endif;
      stage := Free;
    endif;
  endif;

  -- commit cycle 2
  if stage = Cycle2 then
    e := commit_engine;
    i := engine[e].op;
    collision := exists t: tile_t do
      (commit_row[t] & engine[e].path[t]) | (engine[e].path[t] & patch_map[t] & !own_tile(i, t))
    end;
    if is_move(i) then
      collision := collision | dist(engine[e].slot) < dist(furthest) | patch_map[MOVE_DEST];
    endif;
    for t: tile_t do
      new_row[t] := commit_row[t] | engine[e].path[t];
    endfor;
    stage := Cycle3;
  endif;

  -- commit cycle 1
  if stage = Cycle1 then
    stage := Cycle2;
  endif;

  -- commit cycle 0 reads copy B
  if stage = Free & !writes & retry_engine = ENGINES & issue_count < ISSUE_DEPTH
     & !(GRANT_WAITS_FOR_CLEAR & tick_now) then
    for f: engine_t do
      if engine[f].state = Done & grant = ENGINES then
        if forall g: engine_t do engine[g].state = Done -> engine[g].op >= engine[f].op end then
          grant := f;
        endif;
      endif;
    endfor;
    if grant != ENGINES then
      if write_b then
        error "copy B: commit read and tick clear in one cycle";
      endif;
      read_b := true;
      commit_engine := grant;
      commit_row := ring_b[row_of(engine[grant].slot)];
      engine[grant].state := Granted;
      stage := Cycle1;
    endif;
  endif;

  -- copy A read, writes first
  reader := ENGINES;
  if !write_a then
    for f: engine_t do
      if engine[f].state = Request & reader = ENGINES then
        reader := f;
      endif;
    endfor;
  endif;

  -- engines
  for f: engine_t do
    switch engine[f].state
    case Search:
      if finish[f] then
        engine[f].state := Done;
      endif;
    case Load:
      -- search on the loaded row
      choice := 2;
      for c: 0..1 do
        blocked := exists t: tile_t do
          on_path(engine[f].op, c, t) & !own_tile(engine[f].op, t)
          & !(is_move(engine[f].op) & t = MOVE_DEST)
          & (engine[f].row[t] | patch_map[t])
        end;
        if !blocked & choice = 2 then
          choice := c;
        endif;
      endfor;
      if choice = 2 then
        retry_engine := f;
        retry_after := dist(engine[f].slot);
      else
        for t: tile_t do
          engine[f].path[t] := on_path(engine[f].op, choice, t);
        endfor;
        undefine engine[f].row;
        engine[f].state := Search;
      endif;
    case Request:
      if f = reader then
        engine[f].row := ring_a[row_of(engine[f].slot)];
        engine[f].state := Load;
      endif;
    else
    endswitch;
  endfor;

  -- write both copies and update tables
  if writes then
    e := commit_engine;
    i := engine[e].op;
    for t: tile_t do
      ring_a[row_of(engine[e].slot)][t] := new_row[t];
      ring_b[row_of(engine[e].slot)][t] := new_row[t];
    endfor;
    ops[i].state := Committed;
    ops[i].slot := engine[e].slot;
    ops[i].live := true;
    ops[i].path := engine[e].path;
    for q: qubit_t do
      if uses(i, q) then
        scoreboard[q] := (engine[e].slot + 1) % SLOTS;
      endif;
    endfor;
    if dist(engine[e].slot) > dist(furthest) then
      furthest := engine[e].slot;
    endif;
    if is_move(i) then
      patch_map[MOVE_DEST] := true;
      moved := true;
      release_slot := engine[e].slot;
      release_tile := MOVE_SOURCE;
    endif;
    if dist(engine[e].slot) < MIN_DIST | dist(engine[e].slot) > HORIZON then
      error "operation pushed outside the legal distance";
    endif;
    pushed.op := i;
    pushed.slot := engine[e].slot;
    free_engine(e);
    undefine commit_engine;
    undefine commit_row;
    undefine collision;
    undefine new_row;
  elsif stage = Free & grant = ENGINES then
    undefine commit_row;
    undefine collision;
    undefine new_row;
    if retry_engine = ENGINES then
      undefine commit_engine;
    endif;
  endif;

  -- retry in the next legal slot
  if retry_engine != ENGINES then
    if retry_after < MIN_DIST | retry_after > HORIZON then
      retry_after := MIN_DIST - 1;
    endif;
    start_search(retry_engine, engine[retry_engine].op, retry_after);
    if stage = Free then
      undefine commit_engine;
    endif;
  endif;

  -- issue port transfer at this edge
  if issue_count > 0 & ready_pin then
    i := issue_entry[0].op;
    if accepted[i] then
      error "fabric took one operation twice";
    endif;
    accepted[i] := true;
    if dist(issue_entry[0].slot) < 1 then
      error "operation issued after its slot started";
    endif;
  endif;
  pop := issue_count > 0 & (READY_UNREGISTERED ? ready_pin : ready_q);
  if pop then
    issue_entry[0] := issue_entry[1];
    undefine issue_entry[1];
    issue_count := issue_count - 1;
  endif;
  if writes then
    issue_entry[issue_count] := pushed;
    issue_count := issue_count + 1;
  endif;

  -- clear the old head row
  if tick_now then
    for t: tile_t do
      ring_a[row_of(old_head)][t] := false;
      ring_b[row_of(old_head)][t] := false;
    endfor;
    for j: op_t do
      if ops[j].live & ops[j].slot = old_head then
        ops[j].live := false;
        undefine ops[j].slot;
        undefine ops[j].path;
      endif;
    endfor;
    for q: qubit_t do
      if dist(scoreboard[q]) = 1 then
        if writes & uses(pushed.op, q) then
          error "scoreboard raise and commit in one cycle";
        endif;
        scoreboard[q] := (head + 2) % SLOTS;
      endif;
    endfor;
    if dist(furthest) = 0 then
      furthest := (head + 1) % SLOTS;
    endif;
    if moved & !isundefined(release_slot) then
      if release_slot = old_head then
        patch_map[release_tile] := false;
        undefine release_slot;
        undefine release_tile;
      endif;
    endif;
    for f: engine_t do
      if engine[f].state = WaitTick then
        start_search(f, engine[f].op, MIN_DIST - 1);
      endif;
    endfor;
  endif;

  -- dispatch one operation to the lowest idle engine
  for j: op_t do
    if ready(j) & (forall k: op_t do k < j -> !ready(k) end) then
      for f: engine_t do
        if engine[f].state = Idle & ops[j].state = Waiting then
          start_search(f, j, MIN_DIST - 1);
          if engine[f].state = WaitTick then
            free_engine(f);
          else
            ops[j].state := Searching;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  tick_q := tick_pin;
  ready_q := ready_pin;
end;
end;

-- Ownership

invariant "no tile reserved twice in one slot"
  forall i: op_t do forall j: op_t do
    (i < j & ops[i].live & ops[j].live & ops[i].slot = ops[j].slot) ->
      forall t: tile_t do !(ops[i].path[t] & ops[j].path[t]) end
  end end;

invariant "no reservation in the head row"
  forall i: op_t do
    ops[i].live -> (ops[i].slot = head | row_of(ops[i].slot) != row_of(head))
  end;

invariant "queued operations have not started"
  forall k: 0..ISSUE_DEPTH-1 do
    k < issue_count -> (dist(issue_entry[k].slot) >= 1 & dist(issue_entry[k].slot) <= HORIZON)
  end;

-- Data

invariant "both copies hold exactly the live paths"
  forall r: row_t do forall t: tile_t do
    ring_a[r][t] = ring_b[r][t]
    & ring_a[r][t] = exists i: op_t do ops[i].live & row_of(ops[i].slot) = r & ops[i].path[t] end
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

invariant "fabric takes one qubit's operations in order"
  forall i: op_t do forall j: op_t do
    (i < j & accepted[j] & shares(i, j)) -> accepted[i]
  end end;

-- Patches and S1

invariant "S1: no later path crosses the moved patch"
  forall i: op_t do
    (ops[1].live & ops[i].live & i != 1 & dist(ops[i].slot) > dist(ops[1].slot)) -> !ops[i].path[MOVE_DEST]
  end;

invariant "no path crosses the patch after its move"
  forall i: op_t do
    (moved & ops[i].live & i != 1 & ops[i].path[MOVE_DEST]) -> (ops[1].live & dist(ops[i].slot) <= dist(ops[1].slot))
  end;

-- Deadlock

liveness "every operation is issued"
  forall i: op_t do accepted[i] end;
