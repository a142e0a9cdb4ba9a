-- Grant, accept and credit pipeline of the arbiter, one rule per core cycle

const
  INPUTS: 2;
  OUTPUTS: 2;
  VOQ_SLOTS: 1;
  BUFFER_CELLS: 2;
  SEQ_MOD: 2;
  WAIT_LIMIT: 12;

  -- Variants. The clean model has CREDIT_AT_ACCEPT false and REQUEST_WHEN_READY true.
  CREDIT_AT_ACCEPT: false;
  REQUEST_WHEN_READY: true;

type
  in_t: 0..INPUTS-1;
  out_t: 0..OUTPUTS-1;
  word_t: 0..3;
  seq_t: 0..SEQ_MOD-1;
  slot_t: 0..BUFFER_CELLS-1;
  hold_t: 0..3;
  slot_state_t: enum { FREE, FILLING, FULL };

  tag_t: record
    output: out_t;
    input: in_t;
    seq: seq_t;
    word: word_t;
  end;

  stage_t: record
    valid: boolean;
    tag: tag_t;
  end;

  grant_t: record
    valid: boolean;
    input: in_t;
  end;

  slot_rec_t: record
    state: slot_state_t;
    input: in_t;
    seq: seq_t;
    words: 0..4;
  end;

var
  -- VOQs
  voq_count: array [in_t] of array [out_t] of 0..VOQ_SLOTS;
  voq_head: array [in_t] of array [out_t] of seq_t;
  granted: array [in_t] of array [out_t] of boolean;

  -- arbiter tables
  credit: array [out_t] of 0..BUFFER_CELLS;
  grant: array [out_t] of grant_t;
  out_hold: array [out_t] of hold_t;
  in_hold: array [in_t] of hold_t;
  grant_ptr: array [out_t] of in_t;
  accept_ptr: array [in_t] of out_t;

  -- crossbar pipeline: read address, SRAM data, broadcast, output mux
  read_addr: array [in_t] of stage_t;
  sram_reg: array [in_t] of stage_t;
  bcast_reg: array [in_t] of stage_t;
  mux_reg: array [out_t] of stage_t;

  -- output buffers
  slot: array [out_t] of array [slot_t] of slot_rec_t;
  write_slot: array [out_t] of slot_t;
  read_slot: array [out_t] of slot_t;
  credit_return: array [out_t] of boolean;

  -- checker state
  expect_seq: array [in_t] of array [out_t] of seq_t;
  wait: 0..WAIT_LIMIT;

function requests(i: in_t; o: out_t): boolean;
begin
  if granted[i][o] then
    return voq_count[i][o] > 1;
  endif;
  return voq_count[i][o] > 0;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- Only the parity of a cell against the next one expected matters, so each
-- VOQ's tags are flipped to keep its expected parity at 0. This folds states
-- that differ only in the parity count.
procedure flip(var stage: stage_t; i: in_t; o: out_t);
begin
  if stage.valid & stage.tag.input = i & stage.tag.output = o then
    stage.tag.seq := (stage.tag.seq + 1) % SEQ_MOD;
  endif;
end;

procedure normalize();
begin
  for i: in_t do
    for o: out_t do
      if expect_seq[i][o] != 0 then
        expect_seq[i][o] := 0;
        voq_head[i][o] := (voq_head[i][o] + 1) % SEQ_MOD;
        flip(read_addr[i], i, o);
        flip(sram_reg[i], i, o);
        flip(bcast_reg[i], i, o);
        flip(mux_reg[o], i, o);
        for s: slot_t do
          if slot[o][s].state != FREE & slot[o][s].input = i then
            slot[o][s].seq := (slot[o][s].seq + 1) % SEQ_MOD;
          endif;
        endfor;
      endif;
    endfor;
  endfor;
end;

-- At most one new cell a cycle over both inputs. A port delivers one every
-- nine cycles, and two arrivals in one cycle add no collision that two
-- cycles in a row do not.
ruleset arrival: 0..INPUTS * OUTPUTS; take: 0..3 do
rule "core cycle"
  arrival = INPUTS * OUTPUTS | voq_count[arrival / OUTPUTS][arrival % OUTPUTS] < VOQ_SLOTS
==>
var
  next_credit: array [out_t] of 0..BUFFER_CELLS;
  next_grant: array [out_t] of grant_t;
  accepted: array [out_t] of boolean;
  next_read: array [in_t] of stage_t;
  next_mux: array [out_t] of stage_t;
  s: slot_t;
  port: out_t;
  source: in_t;
  found: boolean;
  watched_request: boolean;
  watched_served: boolean;
begin
  watched_request := requests(0, 0) & credit[0] > 0;
  watched_served := false;

  -- egress takes the head cell, its credit counted a cycle later
  for o: out_t do
    s := read_slot[o];
    next_credit[o] := credit[o];
    if credit_return[o] then
      next_credit[o] := next_credit[o] + 1;
    endif;
    credit_return[o] := false;
    if slot[o][s].state = FULL & (take / (1 + o)) % 2 = 1 then
      undefine slot[o][s];
      slot[o][s].state := FREE;
      read_slot[o] := (s + 1) % BUFFER_CELLS;
      credit_return[o] := true;
    endif;
  endfor;

  -- output buffer write from the mux register
  for o: out_t do
    if mux_reg[o].valid then
      s := write_slot[o];
      if mux_reg[o].tag.word = 0 then
        assert slot[o][s].state = FREE "output buffer slot written while owned";
        assert mux_reg[o].tag.seq = expect_seq[mux_reg[o].tag.input][o] "cell out of order";
        expect_seq[mux_reg[o].tag.input][o] := (expect_seq[mux_reg[o].tag.input][o] + 1) % SEQ_MOD;
        slot[o][s].state := FILLING;
        slot[o][s].input := mux_reg[o].tag.input;
        slot[o][s].seq := mux_reg[o].tag.seq;
        slot[o][s].words := 1;
      else
        assert slot[o][s].state = FILLING &
               slot[o][s].input = mux_reg[o].tag.input &
               slot[o][s].seq = mux_reg[o].tag.seq &
               slot[o][s].words = mux_reg[o].tag.word "word written into another cell's slot";
        slot[o][s].words := slot[o][s].words + 1;
        if slot[o][s].words = 4 then
          slot[o][s].state := FULL;
          write_slot[o] := (s + 1) % BUFFER_CELLS;
        endif;
      endif;
    endif;
  endfor;

  -- datapath shift: mux takes the one broadcast word for its output
  for o: out_t do
    clear_stage(next_mux[o]);
    for i: in_t do
      if bcast_reg[i].valid & bcast_reg[i].tag.output = o then
        assert !next_mux[o].valid "two inputs on one output";
        next_mux[o] := bcast_reg[i];
      endif;
    endfor;
  endfor;
  mux_reg := next_mux;
  bcast_reg := sram_reg;
  for i: in_t do
    sram_reg[i] := read_addr[i];
    next_read[i] := read_addr[i];
    if read_addr[i].valid then
      if read_addr[i].tag.word = 3 then
        clear_stage(next_read[i]);
      else
        next_read[i].tag.word := read_addr[i].tag.word + 1;
      endif;
    endif;
  endfor;

  -- accept: each input takes one of the grants registered last cycle
  for o: out_t do
    accepted[o] := false;
  endfor;
  for i: in_t do
    if in_hold[i] = 0 then
      found := false;
      for k: out_t do
        port := (accept_ptr[i] + k) % OUTPUTS;
        if !found & grant[port].valid & grant[port].input = i then
          found := true;
          accepted[port] := true;
          accept_ptr[i] := (port + 1) % OUTPUTS;
          grant_ptr[port] := (i + 1) % INPUTS;
          granted[i][port] := false;
          if CREDIT_AT_ACCEPT then
            assert next_credit[port] > 0 "credit taken below zero";
            next_credit[port] := next_credit[port] - 1;
          endif;
          next_read[i].valid := true;
          next_read[i].tag.output := port;
          next_read[i].tag.input := i;
          next_read[i].tag.seq := voq_head[i][port];
          next_read[i].tag.word := 0;
          voq_head[i][port] := (voq_head[i][port] + 1) % SEQ_MOD;
          voq_count[i][port] := voq_count[i][port] - 1;
          in_hold[i] := 3;
          out_hold[port] := 2;
          if i = 0 & port = 0 then
            watched_served := true;
          endif;
        endif;
      endfor;
    else
      in_hold[i] := in_hold[i] - 1;
    endif;
  endfor;
  read_addr := next_read;

  -- a declined grant gives back its credit and its output
  for o: out_t do
    if grant[o].valid & !accepted[o] then
      granted[grant[o].input][o] := false;
      if !CREDIT_AT_ACCEPT then
        next_credit[o] := next_credit[o] + 1;
      endif;
    endif;
  endfor;

  -- grant: credit test and round robin, registered for next cycle
  for o: out_t do
    undefine next_grant[o];
    next_grant[o].valid := false;
    if out_hold[o] > 0 & !accepted[o] then
      out_hold[o] := out_hold[o] - 1;
    elsif (CREDIT_AT_ACCEPT | !grant[o].valid) & credit[o] > 0 then
      found := false;
      for k: in_t do
        source := (grant_ptr[o] + k) % INPUTS;
        if !found & requests(source, o) & (!REQUEST_WHEN_READY | in_hold[source] = 0) then
          found := true;
          next_grant[o].valid := true;
          next_grant[o].input := source;
          granted[source][o] := true;
          if !CREDIT_AT_ACCEPT then
            next_credit[o] := next_credit[o] - 1;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  grant := next_grant;
  credit := next_credit;

  -- new cells committed to the VOQs
  if arrival != INPUTS * OUTPUTS then
    voq_count[arrival / OUTPUTS][arrival % OUTPUTS] := voq_count[arrival / OUTPUTS][arrival % OUTPUTS] + 1;
  endif;

  -- a VOQ that requests an output with credit is served within the limit
  if watched_served | !watched_request then
    wait := 0;
  else
    assert wait < WAIT_LIMIT "VOQ starved";
    wait := wait + 1;
  endif;
  normalize();
end;
endruleset;

startstate "after core reset"
begin
  for i: in_t do
    for o: out_t do
      voq_count[i][o] := 0;
      voq_head[i][o] := 0;
      granted[i][o] := false;
      expect_seq[i][o] := 0;
    endfor;
    in_hold[i] := 0;
    accept_ptr[i] := 0;
    clear_stage(read_addr[i]);
    clear_stage(sram_reg[i]);
    clear_stage(bcast_reg[i]);
  endfor;
  for o: out_t do
    credit[o] := BUFFER_CELLS;
    undefine grant[o];
    grant[o].valid := false;
    out_hold[o] := 0;
    grant_ptr[o] := 0;
    clear_stage(mux_reg[o]);
    for s: slot_t do
      undefine slot[o][s];
      slot[o][s].state := FREE;
    endfor;
    write_slot[o] := 0;
    read_slot[o] := 0;
    credit_return[o] := false;
  endfor;
  wait := 0;
end;

-- properties

function cells_owed(o: out_t): 0..BUFFER_CELLS * 4;
var n: 0..BUFFER_CELLS * 4;
begin
  n := 0;
  if grant[o].valid then
    n := n + 1;
  endif;
  for i: in_t do
    if read_addr[i].valid & read_addr[i].tag.output = o & read_addr[i].tag.word = 0 then
      n := n + 1;
    endif;
    if sram_reg[i].valid & sram_reg[i].tag.output = o & sram_reg[i].tag.word = 0 then
      n := n + 1;
    endif;
    if bcast_reg[i].valid & bcast_reg[i].tag.output = o & bcast_reg[i].tag.word = 0 then
      n := n + 1;
    endif;
  endfor;
  if mux_reg[o].valid & mux_reg[o].tag.word = 0 then
    n := n + 1;
  endif;
  for s: slot_t do
    if slot[o][s].state != FREE then
      n := n + 1;
    endif;
  endfor;
  if credit_return[o] then
    n := n + 1;
  endif;
  return n;
end;

invariant "every output buffer slot is owned by one credit"
  CREDIT_AT_ACCEPT | forall o: out_t do credit[o] + cells_owed(o) = BUFFER_CELLS endforall;

invariant "an output is granted to one input at a time"
  forall o: out_t do
    forall i: in_t do
      forall j: in_t do
        (i != j & read_addr[i].valid & read_addr[j].valid) ->
        read_addr[i].tag.output != read_addr[j].tag.output
      endforall
    endforall
  endforall;

liveness "everything drains"
  forall o: out_t do
    credit[o] = BUFFER_CELLS &
    forall i: in_t do voq_count[i][o] = 0 endforall
  endforall;
