const
  REQUESTERS: 3;
  ADDRESSES: 2;
  ENTRIES: 2;
  NODES: 3;
  LINES: 2;
  RELEASE_DEPTH: 2;
  EPOCH_FILTER: true;
  HEADER_BEFORE_DATA: false;
  NODATA_FORWARD: false;

type
  requester_t: scalarset(REQUESTERS);
  address_t: scalarset(ADDRESSES);
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  beat_t: 0..1;
  count_t: 0..REQUESTERS;

  phase_t: enum { IDLE, SENT, PARKED, ACCEPTED, DATA_FIRST };
  decision_t: enum { ACCEPT, PARK, NACK };
  entry_state_t: enum { FREE, ACTIVE, WAKE };
  kind_t: enum { EMPTY, MEMORY, FORWARD, STALE };

  value_t: record
    kind: kind_t;
    owner: requester_t;
  end;

  requester_rec: record
    phase: phase_t;
    address: address_t;
    data: boolean;
    acks: 0..1;
    undecided: boolean;
    acks_sent: 0..1;
    forwarded: boolean;
    headers: array[0..1] of decision_t;
    header_count: 0..2;
  end;

  entry_rec: record
    state: entry_state_t;
    address: address_t;
    owner: requester_t;
    data: boolean;
    acks_left: 0..1;
    forward: boolean;
    line: line_t;
    waiters: array[0..REQUESTERS-2] of requester_t;
    waiter_count: 0..REQUESTERS-1;
  end;

  line_rec: record
    allocated: boolean;
    owner: requester_t;
    bank: array[beat_t] of value_t;
    received: array[beat_t] of boolean;
    forward_written: array[beat_t] of boolean;
    forward_skid: boolean;
    read_out: boolean;
  end;

  release_rec: record
    owner: requester_t;
    forward: boolean;
    nodata: boolean;
    line: line_t;
  end;

var
  requester: array[requester_t] of requester_rec;
  entry: array[entry_t] of entry_rec;
  older: array[entry_t] of array[entry_t] of boolean;
  line: array[line_t] of line_rec;
  staged_valid: boolean;
  staged_entry: entry_t;
  staged_owner: requester_t;
  release_queue: array[0..RELEASE_DEPTH-1] of release_rec;
  release_count: 0..RELEASE_DEPTH;
  stale_flight: boolean;
  accept_order: array[address_t] of array[0..REQUESTERS-1] of requester_t;
  accept_count: array[address_t] of count_t;

-- helpers

function nodes_used(): 0..ENTRIES+REQUESTERS;
var used: 0..ENTRIES+REQUESTERS;
begin
  used := 0;
  for e: entry_t do
    if entry[e].state != FREE then
      used := used + 1 + entry[e].waiter_count;
    end;
  end;
  return used;
end;

function free_entry_exists(): boolean;
begin
  return exists e: entry_t do entry[e].state = FREE end;
end;

function free_line_exists(): boolean;
begin
  return exists l: line_t do !line[l].allocated end;
end;

function matched_entry_exists(a: address_t): boolean;
begin
  return exists e: entry_t do entry[e].state != FREE & entry[e].address = a end;
end;

function entry_of(r: requester_t): entry_t;
begin
  for e: entry_t do
    if entry[e].state = ACTIVE & entry[e].owner = r then
      return e;
    end;
  end;
  error "message for a requester without an active transaction";
end;

procedure send_header(r: requester_t; d: decision_t);
begin
  assert requester[r].header_count < 2 "header queue overflow";
  requester[r].headers[requester[r].header_count] := d;
  requester[r].header_count := requester[r].header_count + 1;
end;

procedure clear_line(l: line_t);
begin
  line[l].allocated := false;
  for b: beat_t do
    line[l].bank[b].kind := EMPTY;
    undefine line[l].bank[b].owner;
    line[l].forward_written[b] := false;
    line[l].received[b] := false;
  end;
  line[l].forward_skid := false;
  line[l].read_out := false;
  undefine line[l].owner;
end;

procedure free_line_if_done(l: line_t);
begin
  if line[l].read_out & line[l].received[0] & line[l].received[1] then
    clear_line(l);
  end;
end;

procedure write_forward(l: line_t; b: beat_t);
begin
  line[l].forward_written[b] := true;
  line[l].bank[b].kind := FORWARD;
  line[l].bank[b].owner := line[l].owner;
end;

procedure requester_idle(r: requester_t);
begin
  requester[r].phase := IDLE;
  undefine requester[r].address;
  undefine requester[r].data;
  undefine requester[r].acks;
  undefine requester[r].acks_sent;
  undefine requester[r].forwarded;
end;

procedure allocate(e: entry_t; r: requester_t);
var l: line_t;
begin
  entry[e].state := ACTIVE;
  entry[e].address := requester[r].address;
  entry[e].owner := r;
  entry[e].data := requester[r].data;
  entry[e].acks_left := requester[r].acks;
  entry[e].forward := false;
  undefine entry[e].line;

  -- age order
  for o: entry_t do
    if o != e then
      older[o][e] := entry[o].state != FREE;
      older[e][o] := false;
    end;
  end;

  -- line and memory read, lowest free line first
  if requester[r].data then
    l := 0;
    while line[l].allocated do l := l + 1; end;
    clear_line(l);
    line[l].allocated := true;
    line[l].owner := r;
    entry[e].line := l;
  end;

  accept_order[requester[r].address][accept_count[requester[r].address]] := r;
  accept_count[requester[r].address] := accept_count[requester[r].address] + 1;
  send_header(r, ACCEPT);
end;

procedure free_entry(e: entry_t);
begin
  entry[e].state := FREE;
  undefine entry[e].address;
  undefine entry[e].owner;
  undefine entry[e].data;
  undefine entry[e].acks_left;
  undefine entry[e].forward;
  undefine entry[e].line;
  undefine entry[e].waiters;
  entry[e].waiter_count := 0;
  for o: entry_t do
    older[o][e] := false;
    older[e][o] := false;
  end;
end;

function complete(e: entry_t): boolean;
var l: line_t;
begin
  if entry[e].state != ACTIVE | entry[e].acks_left != 0 then
    return false;
  end;
  if !entry[e].data then
    return true;
  end;
  l := entry[e].line;
  if entry[e].forward then
    return line[l].forward_written[0] & line[l].forward_written[1];
  end;
  return line[l].received[0] & line[l].received[1];
end;

-- requester issues one request

ruleset r: requester_t; a: address_t; data: boolean; acks: 0..1 do
  rule "request"
    requester[r].phase = IDLE & requester[r].header_count = 0 &
    (data -> acks = 1) & (!data -> acks = 0 | NODATA_FORWARD)
  ==>
  begin
    requester[r].phase := SENT;
    requester[r].address := a;
    requester[r].data := data;
    requester[r].acks := acks;
    requester[r].undecided := true;
    requester[r].acks_sent := 0;
    requester[r].forwarded := false;
  end;
end;

-- decision for a new request, the staged head wins when eligible

ruleset r: requester_t do
  rule "decide"
    requester[r].undecided &
    !(staged_valid & (!requester[staged_owner].data | free_line_exists()))
  ==>
  var e: entry_t;
  begin
    requester[r].undecided := false;
    if matched_entry_exists(requester[r].address) then
      if nodes_used() = NODES then
        send_header(r, NACK);
      else
        for m: entry_t do
          if entry[m].state != FREE & entry[m].address = requester[r].address then
            entry[m].waiters[entry[m].waiter_count] := r;
            entry[m].waiter_count := entry[m].waiter_count + 1;
          end;
        end;
        send_header(r, PARK);
      end;
    elsif !free_entry_exists() then
      send_header(r, NACK);
    elsif requester[r].data & !free_line_exists() then
      send_header(r, NACK);
    elsif nodes_used() = NODES then
      send_header(r, NACK);
    else
      e := 0;
      while entry[e].state != FREE do e := e + 1; end;
      allocate(e, r);
    end;
  end;
end;

-- requester receives a decision header

ruleset r: requester_t do
  rule "header"
    requester[r].header_count > 0
  ==>
  var d: decision_t;
  begin
    d := requester[r].headers[0];
    if requester[r].header_count = 2 then
      requester[r].headers[0] := requester[r].headers[1];
    else
      undefine requester[r].headers[0];
    end;
    undefine requester[r].headers[1];
    requester[r].header_count := requester[r].header_count - 1;
    if requester[r].phase = SENT & d = ACCEPT then
      requester[r].phase := ACCEPTED;
    elsif requester[r].phase = SENT & d = PARK then
      requester[r].phase := PARKED;
    elsif requester[r].phase = SENT & d = NACK then
      requester[r].phase := IDLE;
    elsif requester[r].phase = PARKED & d = ACCEPT then
      requester[r].phase := ACCEPTED;
    elsif requester[r].phase = DATA_FIRST & d = PARK then
      requester[r].phase := DATA_FIRST;
    elsif requester[r].phase = DATA_FIRST & d = ACCEPT then
      requester[r].phase := IDLE;
    else
      error "unexpected decision header";
    end;
    if requester[r].phase = IDLE then
      requester_idle(r);
    end;
  end;
end;

-- conflict acks and forwards from peers, sent after the requester has its accept

ruleset r: requester_t do
  rule "plain ack"
    requester[r].phase = ACCEPTED & requester[r].acks_sent < requester[r].acks
  ==>
  var e: entry_t;
  begin
    requester[r].acks_sent := requester[r].acks_sent + 1;
    e := entry_of(r);
    assert entry[e].acks_left > 0 "ack beyond the expected count";
    entry[e].acks_left := entry[e].acks_left - 1;
  end;

  -- beat 0 is written at once and beat 1 waits in the skid buffer
  rule "forward"
    requester[r].phase = ACCEPTED & requester[r].acks_sent < requester[r].acks
  ==>
  var e: entry_t;
  begin
    requester[r].acks_sent := requester[r].acks_sent + 1;
    requester[r].forwarded := true;
    e := entry_of(r);
    assert entry[e].acks_left > 0 "forward beyond the expected count";
    entry[e].acks_left := entry[e].acks_left - 1;
    entry[e].forward := true;
    if entry[e].data then
      write_forward(entry[e].line, 0);
      line[entry[e].line].forward_skid := true;
    end;
  end;
end;

-- beat 1 of a forward leaves the skid buffer into its bank

ruleset l: line_t do
  rule "forward write"
    line[l].forward_skid
  ==>
  begin
    line[l].forward_skid := false;
    write_forward(l, 1);
  end;
end;

-- memory beats, any order, never back-pressured

ruleset l: line_t; b: beat_t do
  rule "memory beat"
    line[l].allocated & !line[l].received[b]
  ==>
  begin
    line[l].received[b] := true;
    if !(line[l].forward_written[0] | line[l].forward_written[1]) then
      line[l].bank[b].kind := MEMORY;
      line[l].bank[b].owner := line[l].owner;
    end;
    free_line_if_done(l);
  end;
end;

-- beat 0 of line 0 from a read that was outstanding at the last reset

rule "stale beat"
  stale_flight
==>
begin
  stale_flight := false;
  if !EPOCH_FILTER & line[0].allocated & !line[0].received[0] then
    line[0].received[0] := true;
    if !(line[0].forward_written[0] | line[0].forward_written[1]) then
      line[0].bank[0].kind := STALE;
      undefine line[0].bank[0].owner;
    end;
    free_line_if_done(0);
  end;
end;

-- release of the oldest complete entry

ruleset e: entry_t do
  rule "release"
    complete(e) &
    !(exists o: entry_t do o != e & complete(o) & older[o][e] end) &
    release_count < RELEASE_DEPTH
  ==>
  begin
    release_queue[release_count].owner := entry[e].owner;
    release_queue[release_count].forward := entry[e].forward;
    release_queue[release_count].nodata := !entry[e].data;
    if entry[e].data then
      release_queue[release_count].line := entry[e].line;
    else
      undefine release_queue[release_count].line;
    end;
    release_count := release_count + 1;

    if entry[e].waiter_count = 0 then
      free_entry(e);
    else
      entry[e].state := WAKE;
      undefine entry[e].owner;
      undefine entry[e].data;
      undefine entry[e].acks_left;
      undefine entry[e].forward;
      undefine entry[e].line;
      for o: entry_t do
        older[o][e] := false;
        older[e][o] := false;
      end;
    end;
  end;
end;

-- wake read of a list head into the staging register

ruleset e: entry_t do
  rule "wake read"
    entry[e].state = WAKE & !staged_valid & entry[e].waiter_count > 0 &
    !(exists o: entry_t do o != e & entry[o].state = WAKE & entry[o].waiter_count > 0 & o < e end)
  ==>
  begin
    staged_valid := true;
    staged_entry := e;
    staged_owner := entry[e].waiters[0];
    for i: 0..REQUESTERS-3 do
      if i + 1 < entry[e].waiter_count then
        entry[e].waiters[i] := entry[e].waiters[i + 1];
      else
        undefine entry[e].waiters[i];
      end;
    end;
    undefine entry[e].waiters[REQUESTERS-2];
    entry[e].waiter_count := entry[e].waiter_count - 1;
  end;
end;

-- grant of the staged head

rule "grant head"
  staged_valid & (!requester[staged_owner].data | free_line_exists())
==>
begin
  allocate(staged_entry, staged_owner);
  staged_valid := false;
  undefine staged_entry;
  undefine staged_owner;
end;

-- read-out of the oldest release, received at once by its requester

rule "read out"
  release_count > 0
==>
var q: release_rec;
    a: address_t;
    r: requester_t;
    expected: kind_t;
begin
  q := release_queue[0];
  r := q.owner;
  for i: 0..RELEASE_DEPTH-2 do
    if i + 1 < release_count then
      release_queue[i] := release_queue[i + 1];
    else
      undefine release_queue[i];
    end;
  end;
  undefine release_queue[RELEASE_DEPTH-1];
  release_count := release_count - 1;

  -- order per line
  a := requester[r].address;
  assert accept_count[a] > 0 & accept_order[a][0] = r "data response out of accept order";
  for i: 0..REQUESTERS-2 do
    if i + 1 < accept_count[a] then
      accept_order[a][i] := accept_order[a][i + 1];
    else
      undefine accept_order[a][i];
    end;
  end;
  undefine accept_order[a][REQUESTERS-1];
  accept_count[a] := accept_count[a] - 1;

  -- data
  assert requester[r].phase = ACCEPTED |
         (!HEADER_BEFORE_DATA & (requester[r].phase = SENT | requester[r].phase = PARKED))
         "data response before its accept";
  assert q.forward = requester[r].forwarded "source differs from the acks";
  assert q.nodata = !requester[r].data "nodata flag differs from the opcode";
  if !q.nodata then
    if q.forward then expected := FORWARD; else expected := MEMORY; end;
    for b: beat_t do
      assert line[q.line].bank[b].kind = expected & line[q.line].bank[b].owner = r
             "data of the wrong source or transaction";
    end;
    line[q.line].read_out := true;
    free_line_if_done(q.line);
  end;

  if requester[r].phase = ACCEPTED then
    requester_idle(r);
  else
    requester[r].phase := DATA_FIRST;
  end;
end;

startstate
begin
  for r: requester_t do
    requester[r].phase := IDLE;
    undefine requester[r].address;
    undefine requester[r].data;
    undefine requester[r].acks;
    requester[r].undecided := false;
    undefine requester[r].acks_sent;
    undefine requester[r].forwarded;
    undefine requester[r].headers;
    requester[r].header_count := 0;
  end;
  for e: entry_t do
    free_entry(e);
  end;
  for l: line_t do
    clear_line(l);
  end;
  staged_valid := false;
  undefine staged_entry;
  undefine staged_owner;
  undefine release_queue;
  release_count := 0;
  stale_flight := true;
  for a: address_t do
    undefine accept_order[a];
    accept_count[a] := 0;
  end;
end;

-- ownership

invariant "one transaction per line"
  forall e: entry_t do forall o: entry_t do
    (e != o & entry[e].state != FREE & entry[o].state != FREE) -> entry[e].address != entry[o].address
  end end;

invariant "one line per transaction"
  forall e: entry_t do forall o: entry_t do
    (e != o & entry[e].state = ACTIVE & entry[o].state = ACTIVE & entry[e].data & entry[o].data) ->
      entry[e].line != entry[o].line
  end end;

invariant "staged head belongs to a waking entry"
  staged_valid -> entry[staged_entry].state = WAKE;

-- every accepted or parked request completes, one property for all
-- requesters because a state from which all can finish covers each alone

liveness "requests complete"
  forall r: requester_t do requester[r].phase = IDLE | requester[r].phase = SENT end;
