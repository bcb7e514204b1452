-- One bank of the stream security filter, edge by edge

const
  -- old rules, each set true by one make target to show its counterexample
  DONE_AT_HANDOVER : false;
  OWN_WAY_NOT_FIRST : false;
  NO_FORCED_SLOT : false;
  FIXED_PRIORITY : false;

  -- sizes
  STREAMS : 1;
  QUEUE_DEPTH : 2;
  PATIENCE : 16;
  FORCE_LIMIT : 3;
  REPLAY_LIMIT : 3;

type
  -- A, and B when STREAMS is 2, map to the modelled set
  sid_t : 0..STREAMS-1;
  port_t : 0..1;
  way_t : 0..1;
  slot_t : 0..QUEUE_DEPTH-1;
  stage_t : 2..5;

  input_t : enum { IN_NONE, IN_A, IN_B };
  command_t : enum { CMD_NONE, CMD_INV_A, CMD_INV_B, CMD_SWEEP };
  access_t : enum { X_NONE, X_LOOKUP, X_READ, X_WRITE };
  engine_state_t : enum { G_IDLE, G_WANT_READ, G_READ, G_READ_DATA, G_WANT_WRITE, G_WRITE, G_DONE };
  operation_t : enum { OP_FILL, OP_INV, OP_SWEEP };
  entry_state_t : enum { Q_WAITING, Q_WALKING, Q_DONE };
  tracker_state_t : enum { T_FREE, T_WALKING, T_FILL_READY, T_FILLING };

  way_rec : record
    valid : boolean;
    sid : sid_t;
  end;

  -- a lookup on its way down the pipeline
  lookup_rec : record
    valid : boolean;
    port : port_t;
    sid : sid_t;
    replay : boolean;
    after_fill : boolean;
    hit : boolean;
  end;

  ingress_rec : record
    valid : boolean;
    sid : sid_t;
    replay : boolean;
    after_fill : boolean;
    waited : boolean;
  end;

  entry_rec : record
    valid : boolean;
    sid : sid_t;
    state : entry_state_t;
    after_fill : boolean;
  end;

  tracker_rec : record
    state : tracker_state_t;
    stale : boolean;
  end;

  engine_rec : record
    state : engine_state_t;
    operation : operation_t;
    sid : sid_t;
    read_row : array [way_t] of way_rec;
    wait : 0..PATIENCE+FORCE_LIMIT+1;
  end;

  state_rec : record
    ingress : array [port_t] of ingress_rec;
    last_winner : port_t;
    request_access : access_t;
    request : lookup_rec;
    stage : array [stage_t] of lookup_rec;
    queue : array [port_t] of array [slot_t] of entry_rec;
    replay_wait : array [port_t] of 0..REPLAY_LIMIT+1;
    ask_turn : port_t;
    tracker : array [sid_t] of tracker_rec;
    engine : engine_rec;
    row : array [way_t] of way_rec;
    -- ghost: the StreamID's way was removed after its last fill write
    evicted : array [sid_t] of boolean;
    -- ready for the coming edge, kept only to spare the guards
    ready : array [port_t] of boolean;
  end;

var
  st : state_rec;

function sid_of_input(i : input_t) : sid_t;
begin
  if i = IN_A then return 0; else return 1; endif;
end;

function row_hit(sid : sid_t) : boolean;
begin
  return exists w : way_t do st.row[w].valid & st.row[w].sid = sid endexists;
end;

function queue_count(p : port_t) : 0..QUEUE_DEPTH;
var n : 0..QUEUE_DEPTH;
begin
  n := 0;
  for i : slot_t do
    if st.queue[p][i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- a miss-queue entry is reserved from acceptance, so count what is in flight too
function reserved(p : port_t) : 0..QUEUE_DEPTH+6;
var n : 0..QUEUE_DEPTH+6;
begin
  n := queue_count(p);
  if st.ingress[p].valid & !st.ingress[p].replay then n := n + 1; endif;
  if st.request_access = X_LOOKUP & st.request.port = p & !st.request.replay then n := n + 1; endif;
  for k : stage_t do
    if st.stage[k].valid & st.stage[k].port = p & !st.stage[k].replay then n := n + 1; endif;
  endfor;
  return n;
end;

function replay_in_flight(p : port_t) : boolean;
begin
  return (st.ingress[p].valid & st.ingress[p].replay)
         | (st.request_access = X_LOOKUP & st.request.port = p & st.request.replay)
         | exists k : stage_t do st.stage[k].valid & st.stage[k].port = p & st.stage[k].replay endexists;
end;

function head_can_replay(p : port_t) : boolean;
begin
  return st.queue[p][0].valid & st.queue[p][0].state = Q_DONE & !replay_in_flight(p);
end;

function engine_wants_slot() : boolean;
begin
  return st.engine.state = G_WANT_READ | st.engine.state = G_WANT_WRITE;
end;

function forced() : boolean;
begin
  return !NO_FORCED_SLOT & engine_wants_slot() & st.engine.wait >= PATIENCE;
end;

-- arbitration for the coming edge
function winner() : port_t;
begin
  if FIXED_PRIORITY then return 0; endif;
  if st.ingress[0].waited then return 0; endif;
  if st.ingress[1].waited then return 1; endif;
  if st.last_winner = 0 then return 1; else return 0; endif;
end;

function issues(p : port_t) : boolean;
begin
  return st.ingress[p].valid & (!st.ingress[1-p].valid | winner() = p);
end;

function ready(p : port_t) : boolean;
begin
  return (!st.ingress[p].valid | issues(p))
         & reserved(p) < QUEUE_DEPTH
         & !(st.queue[p][0].valid & st.queue[p][0].state = Q_DONE)
         & !replay_in_flight(p)
         & !forced();
end;

procedure clear_lookup(var l : lookup_rec);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_entry(var e : entry_rec);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_ingress(var g : ingress_rec);
begin
  undefine g;
  g.valid := false;
end;

procedure push_entry(var n : state_rec; p : port_t; sid : sid_t; state : entry_state_t);
var placed : boolean;
begin
  placed := false;
  for i : slot_t do
    if !placed & !n.queue[p][i].valid then
      n.queue[p][i].valid := true;
      n.queue[p][i].sid := sid;
      n.queue[p][i].state := state;
      n.queue[p][i].after_fill := false;
      placed := true;
    endif;
  endfor;
  assert placed "miss queue overflow";
end;

procedure pop_head(var n : state_rec; p : port_t);
begin
  for i : 0..QUEUE_DEPTH-2 do
    n.queue[p][i] := n.queue[p][i+1];
  endfor;
  clear_entry(n.queue[p][QUEUE_DEPTH-1]);
end;

-- completion broadcast of a walk
procedure broadcast(var n : state_rec; sid : sid_t; filled : boolean);
begin
  for p : port_t do
    for i : slot_t do
      if n.queue[p][i].valid & n.queue[p][i].sid = sid
         & (n.queue[p][i].state = Q_WAITING | n.queue[p][i].state = Q_WALKING) then
        n.queue[p][i].state := Q_DONE;
        n.queue[p][i].after_fill := filled;
      endif;
    endfor;
  endfor;
  undefine n.tracker[sid];
  n.tracker[sid].state := T_FREE;
  n.tracker[sid].stale := false;
end;

procedure remove_way(var n : state_rec; w : way_t);
begin
  if n.row[w].valid then
    n.evicted[n.row[w].sid] := true;
  endif;
  undefine n.row[w];
  n.row[w].valid := false;
end;

startstate "reset"
  undefine st;
  for p : port_t do
    clear_ingress(st.ingress[p]);
    for i : slot_t do
      clear_entry(st.queue[p][i]);
    endfor;
    st.replay_wait[p] := 0;
  endfor;
  st.last_winner := 0;
  st.ask_turn := 0;
  st.request_access := X_NONE;
  clear_lookup(st.request);
  for k : stage_t do
    clear_lookup(st.stage[k]);
  endfor;
  for t : sid_t do
    st.tracker[t].state := T_FREE;
    st.tracker[t].stale := false;
    st.evicted[t] := false;
  endfor;
  for w : way_t do
    st.row[w].valid := false;
  endfor;
  st.engine.state := G_IDLE;
  st.engine.wait := 0;
  for q : port_t do
    st.ready[q] := ready(q);
  endfor;
endstartstate;

ruleset in0 : input_t; in1 : input_t; walk_ends : 0..3; command : command_t do
rule "clock edge"
  (in0 = IN_B -> STREAMS = 2) & (in1 = IN_B -> STREAMS = 2) & (command = CMD_INV_B -> STREAMS = 2)
  & walk_ends < 2 * STREAMS
  & (in0 != IN_NONE -> st.ready[0])
  & (in1 != IN_NONE -> st.ready[1])
  & forall t : sid_t do ((walk_ends / (t + 1)) % 2 = 1 -> st.tracker[t].state = T_WALKING) endforall
  & (command != CMD_NONE -> st.engine.state = G_IDLE)
==>
var
  n : state_rec;
  completing : boolean;
  completing_sid : sid_t;
  asked : boolean;
  victim : way_t;
  chosen : boolean;
  p : port_t;
  l : lookup_rec;
begin
  n := st;

  -- macro access sampled at this edge
  clear_lookup(n.stage[2]);
  if st.request_access = X_LOOKUP then
    n.stage[2] := st.request;
    n.stage[2].hit := row_hit(st.request.sid);
    if st.request.replay & st.request.after_fill & !n.stage[2].hit & !st.evicted[st.request.sid] then
      error "replay after a completed fill missed its entry";
    endif;
  elsif st.request_access = X_READ then
    n.engine.read_row := st.row;
    n.engine.state := G_READ_DATA;
  elsif st.request_access = X_WRITE then
    if st.engine.operation = OP_FILL then
      chosen := false;
      if !OWN_WAY_NOT_FIRST then
        for w : way_t do
          if !chosen & st.engine.read_row[w].valid & st.engine.read_row[w].sid = st.engine.sid then
            victim := w;
            chosen := true;
          endif;
        endfor;
      endif;
      for w : way_t do
        if !chosen & !st.engine.read_row[w].valid then
          victim := w;
          chosen := true;
        endif;
      endfor;
      -- the LFSR way, never needed while only two StreamIDs share the set
      if !chosen then
        victim := 0;
      endif;
      for w : way_t do
        if w = victim then
          remove_way(n, w);
          n.row[w].valid := true;
          n.row[w].sid := st.engine.sid;
        else
          n.row[w] := st.engine.read_row[w];
        endif;
      endfor;
      n.evicted[st.engine.sid] := false;
    else
      for w : way_t do
        if st.engine.operation = OP_SWEEP
           | (st.engine.read_row[w].valid & st.engine.read_row[w].sid = st.engine.sid) then
          remove_way(n, w);
        else
          n.row[w] := st.engine.read_row[w];
        endif;
      endfor;
    endif;
    n.engine.state := G_DONE;
  endif;

  -- bank result, corrected entry and port result registers
  n.stage[3] := st.stage[2];
  n.stage[4] := st.stage[3];
  n.stage[5] := st.stage[4];

  -- order check at the port result register
  if st.stage[5].valid then
    l := st.stage[5];
    p := l.port;
    if l.replay then
      if l.hit then
        pop_head(n, p);
      else
        n.queue[p][0].state := Q_WAITING;
        n.queue[p][0].after_fill := false;
      endif;
    elsif !l.hit then
      push_entry(n, p, l.sid, Q_WAITING);
    elsif queue_count(p) > 0 then
      push_entry(n, p, l.sid, Q_DONE);
    endif;
  endif;

  -- walk unit: completion, tracker requests, walk progress, hand-over
  completing := false;
  if st.engine.state = G_DONE then
    if st.engine.operation = OP_FILL then
      if DONE_AT_HANDOVER then
        undefine n.tracker[st.engine.sid];
        n.tracker[st.engine.sid].state := T_FREE;
        n.tracker[st.engine.sid].stale := false;
      else
        assert st.tracker[st.engine.sid].state = T_FILLING "fill done that no tracker expects";
        completing := true;
        completing_sid := st.engine.sid;
        broadcast(n, st.engine.sid, true);
      endif;
    endif;
    undefine n.engine;
    n.engine.state := G_IDLE;
    n.engine.wait := 0;
  endif;

  asked := false;
  for k : 0..1 do
    p := (st.ask_turn + k) % 2;
    for i : slot_t do
      if !asked & n.queue[p][i].valid & n.queue[p][i].state = Q_WAITING
         & !(completing & completing_sid = n.queue[p][i].sid) then
        asked := true;
        if n.tracker[n.queue[p][i].sid].state = T_FREE then
          n.tracker[n.queue[p][i].sid].state := T_WALKING;
          n.tracker[n.queue[p][i].sid].stale :=
            st.engine.state != G_IDLE & st.engine.operation != OP_FILL
            & (st.engine.operation = OP_SWEEP | st.engine.sid = n.queue[p][i].sid);
        endif;
        n.queue[p][i].state := Q_WALKING;
        n.ask_turn := 1 - p;
      endif;
    endfor;
  endfor;

  for t : sid_t do
    if (walk_ends / (t + 1)) % 2 = 1 then
      n.tracker[t].state := T_FILL_READY;
    endif;
  endfor;

  if st.engine.state = G_IDLE then
    if command != CMD_NONE then
      n.engine.state := G_WANT_READ;
      n.engine.wait := 0;
      if command = CMD_SWEEP then
        n.engine.operation := OP_SWEEP;
        n.engine.sid := 0;
        n.engine.state := G_WANT_WRITE;
      else
        n.engine.operation := OP_INV;
        if command = CMD_INV_A then n.engine.sid := 0; else n.engine.sid := 1; endif;
      endif;
      for t : sid_t do
        if n.tracker[t].state != T_FREE & n.tracker[t].state != T_FILLING
           & (command = CMD_SWEEP | n.engine.sid = t) then
          n.tracker[t].stale := true;
        endif;
      endfor;
    else
      chosen := false;
      for t : sid_t do
        if !chosen & st.tracker[t].state = T_FILL_READY then
          chosen := true;
          if st.tracker[t].stale then
            broadcast(n, t, false);
          else
            n.tracker[t].state := T_FILLING;
            n.engine.state := G_WANT_READ;
            n.engine.operation := OP_FILL;
            n.engine.sid := t;
            n.engine.wait := 0;
            if DONE_AT_HANDOVER then
              broadcast(n, t, true);
              n.tracker[t].state := T_FILLING;
            endif;
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- a read's data reaches the bank result register, then the write waits for a slot
  if st.engine.state = G_READ_DATA then
    n.engine.state := G_WANT_WRITE;
  endif;

  -- bank arbitration and the bank request register
  undefine n.request;
  n.request.valid := false;
  n.request_access := X_NONE;
  for q : port_t do
    if issues(q) then
      n.request_access := X_LOOKUP;
      n.request.valid := true;
      n.request.port := q;
      n.request.sid := st.ingress[q].sid;
      n.request.replay := st.ingress[q].replay;
      n.request.after_fill := st.ingress[q].after_fill;
      n.last_winner := q;
      clear_ingress(n.ingress[q]);
    elsif st.ingress[q].valid then
      if st.ingress[q].waited then
        error "a lookup waited more than one cycle for its bank";
      endif;
      n.ingress[q].waited := true;
    endif;
  endfor;
  if engine_wants_slot() then
    if n.request_access = X_NONE then
      if st.engine.state = G_WANT_READ then
        n.request_access := X_READ;
        n.engine.state := G_READ;
      else
        n.request_access := X_WRITE;
        n.engine.state := G_WRITE;
      endif;
      n.engine.wait := 0;
    else
      if st.engine.wait >= PATIENCE + FORCE_LIMIT then
        error "maintenance access starved";
      endif;
      n.engine.wait := st.engine.wait + 1;
    endif;
  endif;

  -- ingress registers: a replay loads where ready was low
  for q : port_t do
    if head_can_replay(q) then
      if !n.ingress[q].valid then
        n.ingress[q].valid := true;
        n.ingress[q].sid := st.queue[q][0].sid;
        n.ingress[q].replay := true;
        n.ingress[q].after_fill := st.queue[q][0].after_fill;
        n.ingress[q].waited := false;
        n.replay_wait[q] := 0;
      else
        if st.replay_wait[q] >= REPLAY_LIMIT then
          error "replay starved";
        endif;
        n.replay_wait[q] := st.replay_wait[q] + 1;
      endif;
    endif;
  endfor;
  if in0 != IN_NONE then
    n.ingress[0].valid := true;
    n.ingress[0].sid := sid_of_input(in0);
    n.ingress[0].replay := false;
    n.ingress[0].after_fill := false;
    n.ingress[0].waited := false;
  endif;
  if in1 != IN_NONE then
    n.ingress[1].valid := true;
    n.ingress[1].sid := sid_of_input(in1);
    n.ingress[1].replay := false;
    n.ingress[1].after_fill := false;
    n.ingress[1].waited := false;
  endif;

  st := n;
  for q : port_t do
    st.ready[q] := ready(q);
  endfor;
endrule;
endruleset;

invariant "no tag row holds two valid ways with one tag"
  !(st.row[0].valid & st.row[1].valid & st.row[0].sid = st.row[1].sid);

cover "a lookup slips between a fill's read and its write"
  st.engine.state = G_WANT_WRITE & st.engine.operation = OP_FILL & st.request_access = X_LOOKUP;
cover "both ports wait on one bank"
  (st.ingress[0].valid & st.ingress[0].waited) | (st.ingress[1].valid & st.ingress[1].waited);
cover "a forced maintenance slot"
  forced();
cover "a replay after a fill is under way"
  st.ingress[0].valid & st.ingress[0].replay & st.ingress[0].after_fill;
cover "a second fill for a StreamID already in the row"
  st.engine.state = G_WANT_WRITE & st.engine.operation = OP_FILL & row_hit(st.engine.sid);
cover "a stale walk ends"
  exists t : sid_t do st.tracker[t].state = T_FILL_READY & st.tracker[t].stale endexists;
cover "both miss queues hold an entry"
  st.queue[0][0].valid & st.queue[1][0].valid;

liveness "the miss queues drain"
  !st.queue[0][0].valid & !st.queue[1][0].valid;
