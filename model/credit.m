-- Credit messages between one port of the slice and its line card

const
  DESTS: 2;
  SLOTS: 4;
  UP_DEPTH: 2;
  DOWN_DEPTH: 1;

  COUNT_MOD: 16;

  -- Egress loop cut down from mod 256 and 16 credits to keep the state space small
  LC_CREDITS: 1;
  EGRESS_MOD: 4;

  IDS: 3;

  -- Variants. The clean model is the slice as built: received counts in the
  -- resync cells, the echo wait and no resync id.
  RESYNC_FREED_ONLY: false;
  ECHO_WAIT: true;
  WAIT_COVERS_ANSWER: true;
  RESYNC_ID: false;
  ID_CLEARED_BY_CORE_RESET: true;

  -- The liveness check runs on its own with UP_DEPTH 1, because it takes
  -- far longer than the safety checks.
  CHECK_LIVENESS: false;

type
  dest_t: scalarset(DESTS);
  count_t: 0..COUNT_MOD-1;
  occupancy_t: 0..SLOTS;
  ecount_t: 0..EGRESS_MOD-1;
  held_t: 0..LC_CREDITS;
  id_t: 0..IDS-1;
  up_depth_t: 0..UP_DEPTH;
  down_depth_t: 0..DOWN_DEPTH;
  kind_t: enum { DATA, IDLE };
  mode_t: enum { NORMAL, ECHO };

  ingress_cell_t: record
    kind: kind_t;
    resync: boolean;
    dest: dest_t;
    sdest: dest_t;
    sent: count_t;
    ret: ecount_t;
    recv: ecount_t;
    id: id_t;
    old: boolean;
  end;

  egress_cell_t: record
    kind: kind_t;
    resync: boolean;
    freed: array [dest_t] of count_t;
    received: array [dest_t] of count_t;
    sent: ecount_t;
    id: id_t;
    old: boolean;
  end;

var
  up: array [0..UP_DEPTH-1] of ingress_cell_t;
  up_count: up_depth_t;
  down: array [0..DOWN_DEPTH-1] of egress_cell_t;
  down_count: down_depth_t;

  -- slice side
  synced: boolean;
  received: array [dest_t] of count_t;
  freed: array [dest_t] of count_t;
  stored: array [dest_t] of occupancy_t;
  egress_sent: ecount_t;
  egress_ret: ecount_t;
  resync_id: id_t;
  wait_over: boolean;

  -- line card
  lc_mode: mode_t;
  lc_sent: array [dest_t] of count_t;
  lc_freed: array [dest_t] of count_t;
  lc_recv: ecount_t;
  lc_ret: ecount_t;
  lc_held: held_t;
  lc_id: id_t;
  lc_rotation: dest_t;

  -- The line card has taken no resync cell of the current resync, so what it
  -- sends is old
  lc_old: boolean;

-- counter arithmetic

function diff(a: count_t; b: count_t): count_t;
begin
  return (a + COUNT_MOD - b) % COUNT_MOD;
end;

function add(a: count_t; n: count_t): count_t;
begin
  return (a + n) % COUNT_MOD;
end;

function ediff(a: ecount_t; b: ecount_t): ecount_t;
begin
  return (a + EGRESS_MOD - b) % EGRESS_MOD;
end;

function eadd(a: ecount_t; n: ecount_t): ecount_t;
begin
  return (a + n) % EGRESS_MOD;
end;

-- The sent count rotates over the destinations. With two of them the next
-- is simply the other, which keeps them symmetric for the checker.
function next_dest(d: dest_t): dest_t;
begin
  for e: dest_t do
    if e != d then
      return e;
    endif;
  endfor;
  return d;
end;

-- link queues

procedure push_up(cell: ingress_cell_t);
begin
  assert up_count < UP_DEPTH "ingress link overflow";
  up[up_count] := cell;
  up_count := up_count + 1;
end;

procedure pop_up();
begin
  for i: 0..UP_DEPTH-1 do
    if i < UP_DEPTH-1 then
      up[i] := up[i+1];
    endif;
  endfor;
  undefine up[UP_DEPTH-1];
  up_count := up_count - 1;
end;

procedure push_down(cell: egress_cell_t);
begin
  assert down_count < DOWN_DEPTH "egress link overflow";
  down[down_count] := cell;
  down_count := down_count + 1;
end;

procedure pop_down();
begin
  for i: 0..DOWN_DEPTH-1 do
    if i < DOWN_DEPTH-1 then
      down[i] := down[i+1];
    endif;
  endfor;
  undefine down[DOWN_DEPTH-1];
  down_count := down_count - 1;
end;

-- Every rule uses counts only through differences, so each destination's
-- counts are kept relative to the line card's freed count and the egress
-- counts relative to its returned count. This folds the many equal states
-- that differ only by an offset.
procedure normalize();
var base: count_t; ebase: ecount_t;
begin
  for d: dest_t do
    base := lc_freed[d];
    received[d] := diff(received[d], base);
    freed[d] := diff(freed[d], base);
    lc_sent[d] := diff(lc_sent[d], base);
    lc_freed[d] := 0;
    for i: 0..UP_DEPTH-1 do
      if i < up_count & !isundefined(up[i].sent) & up[i].sdest = d then
        up[i].sent := diff(up[i].sent, base);
      endif;
    endfor;
    for i: 0..DOWN_DEPTH-1 do
      if i < down_count then
        down[i].freed[d] := diff(down[i].freed[d], base);
        if !isundefined(down[i].received[d]) then
          down[i].received[d] := diff(down[i].received[d], base);
        endif;
      endif;
    endfor;
  endfor;

  ebase := lc_ret;
  lc_ret := 0;
  lc_recv := ediff(lc_recv, ebase);
  if !isundefined(egress_sent) then
    egress_sent := ediff(egress_sent, ebase);
  endif;
  if !isundefined(egress_ret) then
    egress_ret := ediff(egress_ret, ebase);
  endif;
  for i: 0..UP_DEPTH-1 do
    if i < up_count then
      up[i].ret := ediff(up[i].ret, ebase);
      if !isundefined(up[i].recv) then
        up[i].recv := ediff(up[i].recv, ebase);
      endif;
    endif;
  endfor;
  for i: 0..DOWN_DEPTH-1 do
    if i < down_count & !isundefined(down[i].sent) then
      down[i].sent := ediff(down[i].sent, ebase);
    endif;
  endfor;
end;

-- The resync id counts resets. It is not reused while an older cell still
-- carries it, because the counter cannot wrap within one round trip, but a
-- core reset may clear it.
function id_in_use(id: id_t): boolean;
begin
  if lc_mode = ECHO & lc_id = id then
    return true;
  endif;
  for i: 0..UP_DEPTH-1 do
    if i < up_count & up[i].resync & up[i].id = id then
      return true;
    endif;
  endfor;
  for i: 0..DOWN_DEPTH-1 do
    if i < down_count & down[i].resync & down[i].id = id then
      return true;
    endif;
  endfor;
  return false;
end;

function next_id(): id_t;
begin
  return (resync_id + 1) % IDS;
end;

function id_free(core: boolean): boolean;
begin
  if !RESYNC_ID | core & ID_CLEARED_BY_CORE_RESET then
    return true;
  endif;
  return !id_in_use(next_id());
end;

-- Every cell in either link when a resync begins is old, and so is every cell
-- that the line card sends until it takes a resync cell of the new resync.
procedure start_resync(core: boolean);
begin
  synced := false;
  if RESYNC_ID & core & ID_CLEARED_BY_CORE_RESET then
    resync_id := 0;
  elsif RESYNC_ID then
    resync_id := next_id();
  endif;
  if ECHO_WAIT then
    wait_over := false;
    lc_old := true;
    for i: 0..UP_DEPTH-1 do
      if i < up_count then
        up[i].old := true;
      endif;
    endfor;
    for i: 0..DOWN_DEPTH-1 do
      if i < down_count then
        down[i].old := true;
      endif;
    endfor;
  endif;
end;

function old_in_flight(): boolean;
begin
  for i: 0..UP_DEPTH-1 do
    if i < up_count & up[i].old then
      return true;
    endif;
  endfor;
  for i: 0..DOWN_DEPTH-1 do
    if i < down_count & down[i].old then
      return true;
    endif;
  endfor;
  return false;
end;

-- line card

ruleset d: dest_t do
  rule "line card sends a data cell"
    lc_mode = NORMAL & up_count < UP_DEPTH & diff(lc_sent[d], lc_freed[d]) < SLOTS
  ==>
  var cell: ingress_cell_t;
  begin
    undefine cell;
    cell.kind := DATA;
    cell.resync := false;
    cell.old := lc_old;
    cell.dest := d;
    cell.sdest := lc_rotation;
    cell.sent := lc_sent[lc_rotation];
    lc_rotation := next_dest(lc_rotation);
    cell.ret := lc_ret;
    push_up(cell);
    lc_sent[d] := add(lc_sent[d], 1);
    normalize();
  end;
endruleset;

rule "line card sends an idle cell"
  lc_mode = NORMAL & up_count < UP_DEPTH
==>
var cell: ingress_cell_t;
begin
  undefine cell;
  cell.kind := IDLE;
  cell.resync := false;
  cell.old := lc_old;
  cell.sdest := lc_rotation;
  cell.sent := lc_sent[lc_rotation];
  lc_rotation := next_dest(lc_rotation);
  cell.ret := lc_ret;
  push_up(cell);
  normalize();
end;

rule "line card echoes"
  lc_mode = ECHO & up_count < UP_DEPTH
==>
var cell: ingress_cell_t;
begin
  undefine cell;
  cell.kind := IDLE;
  cell.resync := true;
  cell.old := lc_old;
  cell.ret := lc_ret;
  cell.recv := lc_recv;
  if RESYNC_ID then
    cell.id := lc_id;
  endif;
  push_up(cell);
  normalize();
end;

rule "line card frees a cell"
  lc_held > 0
==>
begin
  lc_held := lc_held - 1;
  lc_ret := eadd(lc_ret, 1);
  normalize();
end;

rule "line card receives a cell"
  down_count > 0
==>
var
  cell: egress_cell_t;
  gap: ecount_t;
begin
  cell := down[0];
  pop_down();

  if cell.resync then
    for d: dest_t do
      if RESYNC_FREED_ONLY then
        lc_sent[d] := cell.freed[d];
      else
        lc_sent[d] := cell.received[d];
      endif;
      lc_freed[d] := cell.freed[d];
    endfor;
    if RESYNC_ID then
      lc_id := cell.id;
    endif;
    if !cell.old then
      lc_old := false;
    endif;
    lc_mode := ECHO;
  else
    lc_mode := NORMAL;
    undefine lc_id;
    for d: dest_t do
      assert diff(cell.freed[d], lc_freed[d]) <= SLOTS "freed count jumped back";
      lc_freed[d] := cell.freed[d];
    endfor;

    -- lost egress cells come back through the sent count
    gap := ediff(cell.sent, lc_recv);
    assert gap <= LC_CREDITS "egress sent count behind the line card";
    lc_recv := eadd(lc_recv, gap);
    lc_ret := eadd(lc_ret, gap);

    if cell.kind = DATA then
      assert lc_held < LC_CREDITS "line card buffer over-committed";
      lc_held := lc_held + 1;
      lc_recv := eadd(lc_recv, 1);
    endif;
  endif;
  normalize();
end;

rule "egress cell lost"
  down_count > 0
==>
begin
  pop_down();
  normalize();
end;

-- slice egress

rule "egress sends a resync cell"
  !synced & down_count < DOWN_DEPTH
==>
var cell: egress_cell_t;
begin
  undefine cell;
  cell.kind := IDLE;
  cell.resync := true;
  cell.old := false;
  for d: dest_t do
    cell.freed[d] := freed[d];
    if !RESYNC_FREED_ONLY then
      cell.received[d] := received[d];
    endif;
  endfor;
  if RESYNC_ID then
    cell.id := resync_id;
  endif;
  push_down(cell);
  normalize();
end;

ruleset k: kind_t do
  rule "egress sends a cell"
    synced & down_count < DOWN_DEPTH &
    (k = IDLE | ediff(egress_sent, egress_ret) < LC_CREDITS)
  ==>
  var cell: egress_cell_t;
  begin
    undefine cell;
    cell.kind := k;
    cell.resync := false;
    cell.old := false;
    for d: dest_t do
      cell.freed[d] := freed[d];
    endfor;
    cell.sent := egress_sent;
    push_down(cell);
    if k = DATA then
      egress_sent := eadd(egress_sent, 1);
    endif;
    normalize();
  end;
endruleset;

-- slice ingress

-- A cell that fails its CRC-32 or header check is dropped with its whole
-- header, so the ingress sees the same as a cell lost on the link.
rule "ingress cell fails its checks"
  up_count > 0
==>
begin
  pop_up();
  normalize();
end;

rule "ingress takes a cell"
  up_count > 0
==>
var
  cell: ingress_cell_t;
  gap: count_t;
  d: dest_t;
begin
  cell := up[0];
  pop_up();

  if !synced then
    if cell.resync & (!ECHO_WAIT | wait_over) & (!RESYNC_ID | cell.id = resync_id) then
      synced := true;
      if RESYNC_FREED_ONLY then
        egress_sent := cell.ret;
      else
        egress_sent := cell.recv;
      endif;
      egress_ret := cell.ret;
    endif;
  elsif !cell.resync then
    gap := diff(cell.sent, received[cell.sdest]);
    assert gap <= SLOTS "sent count behind the received count";
    received[cell.sdest] := add(received[cell.sdest], gap);
    freed[cell.sdest] := add(freed[cell.sdest], gap);

    assert ediff(egress_sent, cell.ret) <= LC_CREDITS "returned count ahead of the egress";
    egress_ret := cell.ret;

    if cell.kind = DATA then
      d := cell.dest;
      assert diff(received[d], freed[d]) < SLOTS "VOQ over-committed: full-VOQ drop";
      assert stored[d] < SLOTS "cell accepted beyond four slots";
      stored[d] := stored[d] + 1;
      received[d] := add(received[d], 1);
    endif;
  endif;
  normalize();
end;

-- The wait of 1,024 core cycles ends. With the line card's answer bound it
-- outlasts every old cell, including those the line card sends before it
-- answers the new resync.
rule "echo wait ends"
  ECHO_WAIT & !wait_over &
  !old_in_flight() & (!WAIT_COVERS_ANSWER | !lc_old)
==>
begin
  wait_over := true;
end;

-- VOQ drains

ruleset d: dest_t do
  rule "cell leaves VOQ"
    stored[d] > 0
  ==>
  begin
    stored[d] := stored[d] - 1;
    freed[d] := add(freed[d], 1);
    normalize();
  end;
endruleset;

-- resets; the cells that a reset loses inside the slice are covered by the
-- loss rules above, which may fire at any time

rule "core reset"
  id_free(true)
==>
begin
  for d: dest_t do
    received[d] := 0;
    freed[d] := 0;
    stored[d] := 0;
  endfor;
  undefine egress_sent;
  undefine egress_ret;
  start_resync(true);
  normalize();
end;

rule "rx reset"
  id_free(false)
==>
begin
  start_resync(false);
end;

rule "tx reset"
  id_free(false)
==>
begin
  undefine egress_sent;
  undefine egress_ret;
  start_resync(false);
  normalize();
end;

ruleset first: dest_t do
startstate "after core reset"
begin
  undefine up;
  undefine down;
  up_count := 0;
  down_count := 0;
  synced := false;
  for d: dest_t do
    received[d] := 0;
    freed[d] := 0;
    stored[d] := 0;
    lc_sent[d] := 0;
    lc_freed[d] := 0;
  endfor;
  undefine egress_sent;
  undefine egress_ret;
  if RESYNC_ID then
    resync_id := 0;
  else
    undefine resync_id;
  endif;
  wait_over := false;
  lc_old := ECHO_WAIT;
  lc_mode := NORMAL;
  lc_recv := 0;
  lc_ret := 0;
  lc_held := 0;
  undefine lc_id;
  lc_rotation := first;
end;
endruleset;

-- properties

invariant "VOQ counts match the stored cells"
  forall d: dest_t do diff(received[d], freed[d]) = stored[d] endforall;

invariant "line card never credited beyond four slots"
  forall d: dest_t do diff(lc_sent[d], lc_freed[d]) <= SLOTS endforall;

invariant "egress never credited beyond the line card buffer"
  synced -> ediff(egress_sent, egress_ret) <= LC_CREDITS;

-- Outside a handshake every slot that the line card may still fill is free.
function flagged_in_flight(): boolean;
begin
  for i: 0..UP_DEPTH-1 do
    if i < up_count & up[i].resync then
      return true;
    endif;
  endfor;
  for i: 0..DOWN_DEPTH-1 do
    if i < down_count & down[i].resync then
      return true;
    endif;
  endfor;
  return false;
end;

function data_in_flight(d: dest_t): up_depth_t;
var n: up_depth_t;
begin
  n := 0;
  for i: 0..UP_DEPTH-1 do
    if i < up_count & up[i].kind = DATA & up[i].dest = d then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "no VOQ over-committed"
  (synced & lc_mode = NORMAL & !flagged_in_flight()) ->
  forall d: dest_t do diff(lc_sent[d], lc_freed[d]) >= stored[d] + data_in_flight(d) endforall;

liveness "every credit comes back"
  !CHECK_LIVENESS | synced & lc_mode = NORMAL & up_count = 0 & down_count = 0 & lc_held = 0 &
  egress_sent = egress_ret & lc_recv = egress_sent &
  forall d: dest_t do
    stored[d] = 0 & lc_sent[d] = received[d] & lc_freed[d] = freed[d] & received[d] = freed[d]
  endforall;
