-- Walks, fills, invalidates and sync of the stream security filter as messages

const
  -- old rules, each set true by one make target to show its counterexample
  STALE_AT_START_ONLY : false;
  STALE_AT_END_ONLY : false;
  NO_SIBLING_MARK : false;
  DONE_TRACKER_KEPT : false;
  FAULTED_UNMARKED : false;

  -- second request: AW to S1, or AR to S0 with both on one tracker
  SECOND_ON_AR : false;

  -- sizes
  REQUESTS : 2;
  SOFTWARE_CHANGES : 1;
  INVALIDATES : 1;
  SYNCS : 1;
  AXI_ERRORS : 1;
  COMMAND_DEPTH : 2;

  NOT_READ : 2;

type
  -- S0 and S1 share the level-1 index sid[19:8], so each has its own set
  sid_t : 0..1;
  request_t : 0..REQUESTS-1;
  version_t : 0..1;
  fault_version_t : 0..2;
  port_t : enum { AR, AW };

  request_state_t : enum { R_IDLE, R_LOOKUP, R_QUEUED, R_REPLAY, R_LEFT };
  entry_state_t : enum { E_WAITING, E_WALKING, E_DONE, E_FAULTED };
  tracker_state_t : enum { T_FREE, T_WCACHE, T_L1, T_STE, T_FILL, T_FILL_WAIT, T_DONE };
  read_kind_t : enum { K_L1, K_STE };
  response_t : enum { OKAY, SLVERR, DECERR };
  command_op_t : enum { C_INV_SID, C_INV_ALL, C_BIST, C_SYNC };
  bank_op_t : enum { M_FILL, M_INV, M_SWEEP };

  stamp_t : record
    l1 : version_t;
    ste : array [sid_t] of version_t;
  end;

  request_rec : record
    state : request_state_t;
    hit : boolean;
    l1 : version_t;
    ste : version_t;
    entry : entry_state_t;
    fault_l1 : version_t;
    fault_ste : fault_version_t;
    mark : boolean;
  end;

  tracker_rec : record
    state : tracker_state_t;
    stale : boolean;
    presync : boolean;
    l1 : version_t;
    ste : version_t;
  end;

  command_rec : record
    op : command_op_t;
    sid : sid_t;
    snapshot : stamp_t;
  end;

var
  -- tables in memory
  memory_l1_valid : boolean;
  memory_l1 : version_t;
  memory_ste_valid : array [sid_t] of boolean;
  memory_ste : array [sid_t] of version_t;
  changes_left : 0..SOFTWARE_CHANGES;
  invalidates_left : 0..INVALIDATES;
  syncs_left : 0..SYNCS;
  errors_left : 0..AXI_ERRORS;

  -- stream entry of each StreamID's set, and the shared walk cache row
  entry_valid : array [sid_t] of boolean;
  entry_l1 : array [sid_t] of version_t;
  entry_ste : array [sid_t] of version_t;
  wcache_valid : boolean;
  wcache_l1 : version_t;

  request : array [request_t] of request_rec;
  tracker : array [sid_t] of tracker_rec;

  -- AXI read channels, one message slot per ARID
  ar_valid : array [sid_t] of boolean;
  ar_kind : array [sid_t] of read_kind_t;
  r_valid : array [sid_t] of boolean;
  r_kind : array [sid_t] of read_kind_t;
  r_resp : array [sid_t] of response_t;
  r_data_valid : array [sid_t] of boolean;
  r_version : array [sid_t] of version_t;

  -- bank maintenance hand-over and its done pulse
  mt_valid : boolean;
  mt_op : bank_op_t;
  mt_sid : sid_t;
  mt_l1 : version_t;
  mt_ste : version_t;
  mt_done : boolean;
  mt_done_op : bank_op_t;
  mt_done_sid : sid_t;

  -- commands
  command : array [0..COMMAND_DEPTH-1] of command_rec;
  command_count : 0..COMMAND_DEPTH;
  running : boolean;
  tag_issued : boolean;
  tag_done : boolean;
  wcache_done : boolean;
  window : boolean;
  hold : boolean;

  -- what software may rely on
  covered : array [sid_t] of stamp_t;
  sync_covered : array [sid_t] of stamp_t;
  sync_done : boolean;
  required_l1 : array [sid_t] of version_t;
  required_ste : array [sid_t] of version_t;
  cleared_l1 : array [sid_t] of version_t;
  cleared_ste : array [sid_t] of version_t;
  wcache_cleared_l1 : version_t;

-- request table
function port_of(r : request_t) : port_t;
begin
  if r = 1 & SECOND_ON_AR then return AR; else return AW; endif;
end;

function sid_of(r : request_t) : sid_t;
begin
  if r = 1 & !SECOND_ON_AR then return 1; else return 0; endif;
end;

function same_order(a : request_t; b : request_t) : boolean;
begin
  return port_of(a) = port_of(b);
end;

function max(a : version_t; b : version_t) : version_t;
begin
  if a > b then return a; else return b; endif;
end;

function queued(r : request_t) : boolean;
begin
  return request[r].state = R_QUEUED | request[r].state = R_REPLAY;
end;

function is_head(r : request_t) : boolean;
begin
  return queued(r) & !exists q : request_t do q < r & port_of(q) = port_of(r) & queued(q) endexists;
end;

function port_blocked(p : port_t) : boolean;
begin
  return exists q : request_t do
    port_of(q) = p & is_head(q)
    & (request[q].state = R_REPLAY | request[q].entry = E_DONE | request[q].entry = E_FAULTED)
  endexists;
end;

function lookup_ahead(r : request_t) : boolean;
begin
  return exists q : request_t do
    q != r & port_of(q) = port_of(r) & request[q].state = R_LOOKUP & (q < r | request[r].state = R_REPLAY)
  endexists;
end;

function must_stay_behind(r : request_t) : boolean;
begin
  return exists q : request_t do q < r & same_order(q, r) & queued(q) endexists;
end;

function tracker_busy(t : sid_t) : boolean;
begin
  return tracker[t].state != T_FREE & tracker[t].state != T_DONE;
end;

-- both StreamIDs share one level-1 index, so every invalidate covers both
function window_matches(t : sid_t) : boolean;
begin
  if command[0].op = C_INV_SID & NO_SIBLING_MARK then
    return command[0].sid = t;
  endif;
  return true;
end;

function invalidate_running() : boolean;
begin
  return running & command[0].op != C_SYNC;
end;

procedure free_tracker(t : sid_t);
begin
  undefine tracker[t];
  tracker[t].state := T_FREE;
  tracker[t].stale := false;
  tracker[t].presync := false;
end;

-- completion broadcast by StreamID
procedure complete(t : sid_t; error_ended : boolean; l1 : version_t; ste : fault_version_t);
var fault : boolean;
begin
  fault := error_ended & !tracker[t].stale;
  for r : request_t do
    if sid_of(r) = t & request[r].state = R_QUEUED
       & (request[r].entry = E_WAITING | request[r].entry = E_WALKING) then
      if fault then
        request[r].entry := E_FAULTED;
        request[r].fault_l1 := l1;
        request[r].fault_ste := ste;
      else
        request[r].entry := E_DONE;
      endif;
    endif;
  endfor;
  if DONE_TRACKER_KEPT & !fault & !tracker[t].stale then
    tracker[t].state := T_DONE;
    tracker[t].presync := false;
  else
    free_tracker(t);
  endif;
end;

procedure read_entry(r : request_t);
var s : sid_t;
begin
  s := sid_of(r);
  request[r].hit := entry_valid[s];
  if entry_valid[s] then
    request[r].l1 := entry_l1[s];
    request[r].ste := entry_ste[s];
  else
    undefine request[r].l1;
    undefine request[r].ste;
  endif;
end;

procedure leave(r : request_t; l1 : version_t; ste : fault_version_t);
var s : sid_t;
begin
  s := sid_of(r);
  for q : request_t do
    if q < r & same_order(q, r) & request[q].state != R_LEFT then
      error "request left ahead of an older request of its order";
    endif;
  endfor;
  if sync_done & (l1 < required_l1[s] | ste < required_ste[s]) then
    error "result older than an invalidate that a completed sync covers";
  endif;
  undefine request[r];
  request[r].state := R_LEFT;
end;

-- start
ruleset l1_valid : boolean; ste_valid : boolean do
startstate "memory"
  undefine request;
  for r : request_t do
    request[r].state := R_IDLE;
  endfor;
  for t : sid_t do
    free_tracker(t);
    ar_valid[t] := false;
    undefine ar_kind[t];
    r_valid[t] := false;
    undefine r_kind[t];
    undefine r_resp[t];
    undefine r_data_valid[t];
    undefine r_version[t];
    entry_valid[t] := false;
    undefine entry_l1[t];
    undefine entry_ste[t];
    memory_ste[t] := 0;
    required_l1[t] := 0;
    required_ste[t] := 0;
    cleared_l1[t] := 0;
    cleared_ste[t] := 0;
    covered[t].l1 := 0;
    for u : sid_t do
      covered[t].ste[u] := 0;
    endfor;
    sync_covered[t] := covered[t];
  endfor;
  memory_l1_valid := l1_valid;
  memory_l1 := 0;
  memory_ste_valid[0] := ste_valid;
  memory_ste_valid[1] := true;
  changes_left := SOFTWARE_CHANGES;
  invalidates_left := INVALIDATES;
  syncs_left := SYNCS;
  errors_left := AXI_ERRORS;
  wcache_valid := false;
  undefine wcache_l1;
  wcache_cleared_l1 := 0;
  mt_valid := false;
  undefine mt_op;
  undefine mt_sid;
  undefine mt_l1;
  undefine mt_ste;
  mt_done := false;
  undefine mt_done_op;
  undefine mt_done_sid;
  undefine command;
  command_count := 0;
  running := false;
  tag_issued := false;
  tag_done := false;
  wcache_done := false;
  window := false;
  hold := false;
  sync_done := false;
endstartstate;
endruleset;

-- software changes the tables
ruleset valid : boolean do
  rule "replace level-1 descriptor"
    changes_left > 0 & memory_l1 = 0
  ==>
  begin
    memory_l1 := 1;
    memory_l1_valid := valid;
    changes_left := changes_left - 1;
  endrule;

  ruleset s : sid_t do
    rule "rewrite stream table entry"
      changes_left > 0 & memory_ste[s] = 0
    ==>
    begin
      memory_ste[s] := 1;
      memory_ste_valid[s] := valid;
      changes_left := changes_left - 1;
    endrule;
  endruleset;
endruleset;

-- software sends commands
ruleset op : command_op_t; s : sid_t do
  rule "send command"
    command_count < COMMAND_DEPTH
    & (op = C_SYNC -> syncs_left > 0)
    & (op != C_SYNC -> invalidates_left > 0)
    & (op != C_INV_SID -> s = 0)
  ==>
  begin
    command[command_count].op := op;
    command[command_count].sid := s;
    command[command_count].snapshot.l1 := memory_l1;
    for u : sid_t do
      command[command_count].snapshot.ste[u] := memory_ste[u];
    endfor;
    if op = C_SYNC then
      syncs_left := syncs_left - 1;
      sync_covered := covered;
    else
      invalidates_left := invalidates_left - 1;
      for u : sid_t do
        if op != C_INV_SID | u = s then
          covered[u].l1 := memory_l1;
          covered[u].ste[u] := memory_ste[u];
        endif;
      endfor;
    endif;
    command_count := command_count + 1;
  endrule;
endruleset;

-- requests
ruleset r : request_t do
  rule "accept and look up"
    request[r].state = R_IDLE
    & !hold
    & !port_blocked(port_of(r))
    & !exists q : request_t do q < r & port_of(q) = port_of(r) & request[q].state = R_IDLE endexists
  ==>
  begin
    request[r].state := R_LOOKUP;
    request[r].mark := false;
    read_entry(r);
  endrule;

  rule "lookup reaches the order check"
    request[r].state = R_LOOKUP & !lookup_ahead(r)
  ==>
  begin
    request[r].mark := false;
    if must_stay_behind(r) then
      request[r].state := R_QUEUED;
      if request[r].hit then
        request[r].entry := E_DONE;
      else
        request[r].entry := E_WAITING;
      endif;
      undefine request[r].l1;
      undefine request[r].ste;
    elsif request[r].hit then
      leave(r, request[r].l1, request[r].ste);
    else
      request[r].state := R_QUEUED;
      request[r].entry := E_WAITING;
    endif;
    undefine request[r].hit;
  endrule;

  rule "ask for a tracker"
    request[r].state = R_QUEUED & request[r].entry = E_WAITING
    & !exists q : request_t do
        q < r & port_of(q) = port_of(r) & request[q].state = R_QUEUED & request[q].entry = E_WAITING
      endexists
  ==>
  var t : sid_t;
  begin
    t := sid_of(r);
    if tracker[t].state = T_FREE then
      tracker[t].state := T_WCACHE;
      tracker[t].stale := invalidate_running() & window & window_matches(t)
                          & !STALE_AT_START_ONLY & !STALE_AT_END_ONLY;
      tracker[t].presync := false;
      request[r].entry := E_WALKING;
    elsif tracker[t].state = T_DONE then
      request[r].entry := E_DONE;
    else
      request[r].entry := E_WALKING;
    endif;
  endrule;

  rule "replay"
    is_head(r) & request[r].state = R_QUEUED & !hold
    & (request[r].entry = E_DONE | request[r].entry = E_FAULTED)
  ==>
  begin
    request[r].state := R_REPLAY;
    read_entry(r);
  endrule;

  rule "replay reaches the order check"
    request[r].state = R_REPLAY & !lookup_ahead(r)
  ==>
  begin
    request[r].mark := false;
    if request[r].entry = E_FAULTED then
      leave(r, request[r].fault_l1, request[r].fault_ste);
    elsif request[r].hit then
      leave(r, request[r].l1, request[r].ste);
    else
      request[r].state := R_QUEUED;
      request[r].entry := E_WAITING;
      undefine request[r].hit;
    endif;
  endrule;
endruleset;

-- walks
ruleset t : sid_t do
  rule "walk cache lookup"
    tracker[t].state = T_WCACHE & !ar_valid[t]
  ==>
  begin
    if wcache_valid & !(running & command[0].op = C_BIST) then
      tracker[t].l1 := wcache_l1;
      ar_kind[t] := K_STE;
      tracker[t].state := T_STE;
    else
      ar_kind[t] := K_L1;
      tracker[t].state := T_L1;
    endif;
    ar_valid[t] := true;
  endrule;

  ruleset response : response_t do
    rule "memory answers a read"
      ar_valid[t] & !r_valid[t] & (response != OKAY -> errors_left > 0)
    ==>
    begin
      r_valid[t] := true;
      r_kind[t] := ar_kind[t];
      r_resp[t] := response;
      if response != OKAY then
        errors_left := errors_left - 1;
      endif;
      if ar_kind[t] = K_L1 then
        r_data_valid[t] := memory_l1_valid;
        r_version[t] := memory_l1;
      else
        r_data_valid[t] := memory_ste_valid[t];
        r_version[t] := memory_ste[t];
      endif;
      ar_valid[t] := false;
      undefine ar_kind[t];
    endrule;
  endruleset;

  rule "read data reaches the tracker"
    r_valid[t]
  ==>
  var version : version_t;
  begin
    version := r_version[t];
    if r_kind[t] = K_L1 & tracker[t].state = T_L1 then
      if r_resp[t] != OKAY | !r_data_valid[t] then
        complete(t, true, version, NOT_READ);
      else
        if !tracker[t].stale then
          if version < wcache_cleared_l1 then
            error "stale walk refilled an invalidated walk cache row";
          endif;
          wcache_valid := true;
          wcache_l1 := version;
        endif;
        tracker[t].l1 := version;
        tracker[t].state := T_STE;
        ar_valid[t] := true;
        ar_kind[t] := K_STE;
      endif;
    elsif r_kind[t] = K_STE & tracker[t].state = T_STE then
      if r_resp[t] != OKAY | !r_data_valid[t] then
        complete(t, true, tracker[t].l1, version);
      else
        tracker[t].ste := version;
        tracker[t].state := T_FILL;
      endif;
    else
      error "read data that the tracker does not expect";
    endif;
    r_valid[t] := false;
    undefine r_kind[t];
    undefine r_resp[t];
    undefine r_data_valid[t];
    undefine r_version[t];
  endrule;

  rule "hand the fill to the bank"
    tracker[t].state = T_FILL & !mt_valid
  ==>
  begin
    if tracker[t].stale then
      complete(t, false, 0, 0);
    else
      mt_valid := true;
      mt_op := M_FILL;
      mt_sid := t;
      mt_l1 := tracker[t].l1;
      mt_ste := tracker[t].ste;
      tracker[t].state := T_FILL_WAIT;
    endif;
  endrule;

  rule "free a done tracker"
    tracker[t].state = T_DONE
    & !exists r : request_t do sid_of(r) = t & queued(r) endexists
  ==>
  begin
    free_tracker(t);
  endrule;
endruleset;

-- bank maintenance
rule "bank writes its maintenance operation"
  mt_valid & !mt_done
  & (mt_op = M_SWEEP & command[0].op = C_BIST -> !exists r : request_t do
                           request[r].state = R_LOOKUP | request[r].state = R_REPLAY
                         endexists)
==>
begin
  if mt_op = M_FILL then
    if mt_l1 < cleared_l1[mt_sid] | mt_ste < cleared_ste[mt_sid] then
      error "stale walk refilled an invalidated entry";
    endif;
    entry_valid[mt_sid] := true;
    entry_l1[mt_sid] := mt_l1;
    entry_ste[mt_sid] := mt_ste;
  else
    for s : sid_t do
      if mt_op = M_SWEEP | s = mt_sid then
        entry_valid[s] := false;
        undefine entry_l1[s];
        undefine entry_ste[s];
        cleared_l1[s] := max(cleared_l1[s], command[0].snapshot.l1);
        cleared_ste[s] := max(cleared_ste[s], command[0].snapshot.ste[s]);
      endif;
    endfor;
  endif;
  mt_done := true;
  mt_done_op := mt_op;
  mt_done_sid := mt_sid;
  mt_valid := false;
  undefine mt_op;
  undefine mt_sid;
  undefine mt_l1;
  undefine mt_ste;
endrule;

rule "bank reports done"
  mt_done
==>
var s : sid_t;
begin
  s := mt_done_sid;
  if mt_done_op = M_FILL & tracker[s].state = T_FILL_WAIT then
    complete(s, false, 0, 0);
  elsif mt_done_op != M_FILL & invalidate_running() & tag_issued & !tag_done then
    tag_done := true;
  else
    error "bank done that the walk unit does not expect";
  endif;
  mt_done := false;
  undefine mt_done_op;
  undefine mt_done_sid;
endrule;

-- commands
rule "start command"
  command_count > 0 & !running
==>
begin
  running := true;
  if command[0].op = C_SYNC then
    for t : sid_t do
      tracker[t].presync := tracker_busy(t);
    endfor;
    for r : request_t do
      request[r].mark := request[r].state = R_LOOKUP | request[r].state = R_REPLAY
                         | (request[r].state = R_QUEUED & request[r].entry = E_FAULTED & !FAULTED_UNMARKED);
    endfor;
  else
    window := true;
    tag_issued := false;
    tag_done := false;
    wcache_done := false;
    hold := command[0].op != C_INV_SID;
    if !STALE_AT_END_ONLY then
      for t : sid_t do
        if tracker_busy(t) & window_matches(t) then
          tracker[t].stale := true;
        endif;
      endfor;
    endif;
  endif;
endrule;

rule "invalidate hands its tag operation to the bank"
  invalidate_running() & !tag_issued & !mt_valid
==>
begin
  mt_valid := true;
  if command[0].op = C_INV_SID then
    mt_op := M_INV;
  else
    mt_op := M_SWEEP;
  endif;
  mt_sid := command[0].sid;
  tag_issued := true;
endrule;

rule "invalidate writes the walk cache row"
  invalidate_running() & !wcache_done
==>
begin
  wcache_valid := false;
  undefine wcache_l1;
  wcache_cleared_l1 := max(wcache_cleared_l1, command[0].snapshot.l1);
  wcache_done := true;
endrule;

rule "invalidate ends"
  invalidate_running() & tag_done & wcache_done
==>
begin
  if STALE_AT_END_ONLY then
    for t : sid_t do
      if tracker_busy(t) & window_matches(t) then
        tracker[t].stale := true;
      endif;
    endfor;
  endif;
  window := false;
  hold := false;
  running := false;
  for i : 0..COMMAND_DEPTH-2 do
    command[i] := command[i+1];
  endfor;
  undefine command[COMMAND_DEPTH-1];
  command_count := command_count - 1;
endrule;

rule "sync completes"
  running & command[0].op = C_SYNC
  & !exists t : sid_t do tracker[t].presync endexists
  & !exists r : request_t do !isundefined(request[r].mark) & request[r].mark endexists
==>
begin
  for s : sid_t do
    required_l1[s] := max(required_l1[s], sync_covered[s].l1);
    required_ste[s] := max(required_ste[s], sync_covered[s].ste[s]);
  endfor;
  sync_done := true;
  running := false;
  for i : 0..COMMAND_DEPTH-2 do
    command[i] := command[i+1];
  endfor;
  undefine command[COMMAND_DEPTH-1];
  command_count := command_count - 1;
endrule;

-- end of a run
rule "everything has left"
  forall r : request_t do request[r].state = R_LEFT endforall
  & command_count = 0
  & forall t : sid_t do !tracker_busy(t) endforall
==>
begin
endrule;

liveness "every request leaves"
  forall r : request_t do request[r].state = R_LEFT endforall;

cover "a stale walk is running"
  exists t : sid_t do tracker_busy(t) & tracker[t].stale endexists;
cover "a level-1 beat returns inside an invalidate window"
  window & exists t : sid_t do r_valid[t] & r_kind[t] = K_L1 endexists;
cover "an accepted fill's tracker is stale"
  mt_valid & mt_op = M_FILL & tracker[mt_sid].stale;
cover "a read returns an AXI error"
  exists t : sid_t do r_valid[t] & r_resp[t] != OKAY endexists;
cover "a fault reaches a parked request"
  exists r : request_t do request[r].state = R_QUEUED & request[r].entry = E_FAULTED endexists;
cover "a replay misses"
  exists r : request_t do request[r].state = R_REPLAY & request[r].entry = E_DONE & !request[r].hit endexists;
cover "a sync waits for a walk"
  running & command[0].op = C_SYNC & exists t : sid_t do tracker[t].presync endexists;
cover "BIST sweeps"
  running & command[0].op = C_BIST & tag_issued;
cover "a request is still parked after a sync completes"
  sync_done & exists r : request_t do queued(r) endexists;
