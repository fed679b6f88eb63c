const
  TOKENS: 3;
  ADDRESSES: 2;
  ENTRIES: 2;
  NODES: 3;
  LINES: 2;
  COMMIT_BYPASS: true;

type
  token_t: 0..TOKENS-1;
  address_t: 0..ADDRESSES-1;
  entry_t: 0..ENTRIES-1;
  node_t: 0..NODES-1;
  line_t: 0..LINES-1;
  count_t: 0..NODES;

  token_state_t: enum { IDLE, IN_S3, IN_S4, PARKED, STAGED, GRANTED };
  entry_state_t: enum { FREE, ACTIVE, WAKE };
  line_state_t: enum { POOL, OWNED, DRAIN };
  event_t: enum { NO_EVENT, PLAIN_ACK, FORWARD_ACK, MEMORY_IN, FORWARD_IN, LINE_FREE };

  entry_rec: record
    state: entry_state_t;
    address: address_t;
    token: token_t;
    acks_left: 0..1;
    forward: boolean;
    line: line_t;
    head: node_t;
    tail: node_t;
    count: count_t;
  end;

  node_rec: record
    used: boolean;
    token: token_t;
    next: node_t;
  end;

  line_rec: record
    state: line_state_t;
    memory_in: boolean;
    forward_in: boolean;
  end;

  s3_rec: record
    valid: boolean;
    token: token_t;
    address: address_t;
  end;

  s4_rec: record
    valid: boolean;
    token: token_t;
    address: address_t;
    match: boolean;
    match_entry: entry_t;
    entry_found: boolean;
    free_entry: entry_t;
    node_found: boolean;
    free_node: node_t;
  end;

  staged_rec: record
    valid: boolean;
    entry: entry_t;
    token: token_t;
    node: node_t;
    next: node_t;
  end;

var
  token_state: array[token_t] of token_state_t;
  token_address: array[token_t] of address_t;
  entry: array[entry_t] of entry_rec;
  older: array[entry_t] of array[entry_t] of boolean;
  node: array[node_t] of node_rec;
  line: array[line_t] of line_rec;
  s3: s3_rec;
  s4: s4_rec;
  staged: staged_rec;
  read_valid: boolean;
  read_entry: entry_t;

-- helpers

function complete(e: entry_t): boolean;
begin
  if entry[e].state != ACTIVE | entry[e].acks_left != 0 then
    return false;
  end;
  if entry[e].forward then
    return line[entry[e].line].forward_in;
  end;
  return line[entry[e].line].memory_in;
end;

function pool_empty(): boolean;
begin
  return forall l: line_t do line[l].state != POOL end;
end;

procedure take_node(n: node_t);
begin
  assert !node[n].used "node taken twice";
  node[n].used := true;
  undefine node[n].token;
  undefine node[n].next;
end;

procedure drop_node(n: node_t);
begin
  assert node[n].used "free node freed";
  node[n].used := false;
  undefine node[n].token;
  undefine node[n].next;
end;

procedure activate(e: entry_t; t: token_t);
var l: line_t;
begin
  l := 0;
  while line[l].state != POOL do l := l + 1; end;
  line[l].state := OWNED;
  line[l].memory_in := false;
  line[l].forward_in := false;

  entry[e].state := ACTIVE;
  entry[e].address := token_address[t];
  entry[e].token := t;
  entry[e].acks_left := 1;
  entry[e].forward := false;
  entry[e].line := l;
  token_state[t] := GRANTED;

  for o: entry_t do
    if o != e then
      older[o][e] := entry[o].state = ACTIVE;
      older[e][o] := false;
    end;
  end;
end;

procedure clear_entry(e: entry_t);
begin
  entry[e].state := FREE;
  undefine entry[e].address;
  undefine entry[e].token;
  undefine entry[e].acks_left;
  undefine entry[e].forward;
  undefine entry[e].line;
  undefine entry[e].head;
  undefine entry[e].tail;
  entry[e].count := 0;
  for o: entry_t do
    older[o][e] := false;
    older[e][o] := false;
  end;
end;

procedure clear_s4();
begin
  s4.valid := false;
  undefine s4.token;
  undefine s4.address;
  undefine s4.match;
  undefine s4.match_entry;
  undefine s4.entry_found;
  undefine s4.free_entry;
  undefine s4.node_found;
  undefine s4.free_node;
end;

-- one clock cycle, with one request arriving and one environment event

ruleset arrival: 0..TOKENS; address: address_t; event: event_t; target: 0..ENTRIES+LINES-1 do
  rule "cycle"
    (arrival = TOKENS | token_state[arrival] = IDLE) &
    (arrival = TOKENS -> address = 0) &
    (event = NO_EVENT -> target = 0) &
    ((event = PLAIN_ACK | event = FORWARD_ACK) ->
       target < ENTRIES & entry[target].state = ACTIVE & entry[target].acks_left = 1) &
    (event = MEMORY_IN ->
       target < LINES & line[target].state = OWNED & !line[target].memory_in) &
    (event = FORWARD_IN ->
       target < ENTRIES & entry[target].state = ACTIVE & entry[target].forward &
       !line[entry[target].line].forward_in) &
    (event = LINE_FREE ->
       target < LINES & line[target].state = DRAIN)
  ==>
  var
    release_valid: boolean;
    release_entry: entry_t;
    freed_valid: boolean;
    freed_entry: entry_t;
    read_now: boolean;
    read_now_entry: entry_t;
    head_eligible: boolean;
    hold: boolean;
    matched: boolean;
    m: entry_t;
    commit_entry_valid: boolean;
    commit_entry: entry_t;
    commit_address: address_t;
    commit_node_valid: boolean;
    commit_node: node_t;
    next_s4: s4_rec;
    n: node_t;
    next_staged: staged_rec;
    entry_before: array[entry_t] of entry_rec;
    node_before: array[node_t] of node_rec;
  begin
    -- s3 sees the tables as registered at the start of the cycle
    entry_before := entry;
    node_before := node;

    -- ack-to-release loop, oldest complete entry
    release_valid := false;
    for e: entry_t do
      if complete(e) & !(exists o: entry_t do o != e & complete(o) & older[o][e] end) then
        release_valid := true;
        release_entry := e;
      end;
    end;
    freed_valid := release_valid & entry[release_entry].count = 0;
    if freed_valid then
      freed_entry := release_entry;
    end;

    -- wake read, one staged head per slice
    read_now := false;
    if !staged.valid & !read_valid then
      for e: entry_t do
        if !read_now & entry[e].state = WAKE then
          read_now := true;
          read_now_entry := e;
        end;
      end;
    end;

    -- issue arbiter, the staged head wins when eligible
    head_eligible := staged.valid & !pool_empty();
    hold := false;
    commit_entry_valid := false;
    commit_node_valid := false;

    if head_eligible then
      hold := s4.valid;
      m := staged.entry;
      assert entry[m].state = WAKE "staged head without a waking entry";
      activate(m, staged.token);
      entry[m].head := staged.next;
      entry[m].count := entry[m].count - 1;
      drop_node(staged.node);
      undefine staged;
      staged.valid := false;

    elsif s4.valid then
      -- a match on an entry freed now or in the match cycle is decided again as new
      matched := s4.match;
      if matched then
        m := s4.match_entry;
        if entry[m].state = FREE | (freed_valid & freed_entry = m) then
          matched := false;
        end;
      end;

      if matched then
        if !s4.node_found then
          token_state[s4.token] := IDLE;
        elsif read_now then
          token_state[s4.token] := IDLE;
        else
          assert entry[m].state != FREE "park on a free entry";
          n := entry[m].tail;
          node[n].token := s4.token;
          node[n].next := s4.free_node;
          take_node(s4.free_node);
          entry[m].tail := s4.free_node;
          entry[m].count := entry[m].count + 1;
          token_state[s4.token] := PARKED;
          commit_node_valid := true;
          commit_node := s4.free_node;
        end;
      elsif !s4.entry_found then
        token_state[s4.token] := IDLE;
      elsif pool_empty() then
        token_state[s4.token] := IDLE;
      elsif !s4.node_found then
        token_state[s4.token] := IDLE;
      else
        assert entry[s4.free_entry].state = FREE "entry taken twice";
        activate(s4.free_entry, s4.token);
        take_node(s4.free_node);
        entry[s4.free_entry].head := s4.free_node;
        entry[s4.free_entry].tail := s4.free_node;
        entry[s4.free_entry].count := 0;
        commit_entry_valid := true;
        commit_entry := s4.free_entry;
        commit_address := s4.address;
        commit_node_valid := true;
        commit_node := s4.free_node;
      end;
    end;

    -- match and picks for the request in s3, with the commit bypass
    next_s4 := s4;
    if !hold then
      undefine next_s4;
      next_s4.valid := false;
      if s3.valid then
        next_s4.valid := true;
        next_s4.token := s3.token;
        next_s4.address := s3.address;
        next_s4.match := false;
        if COMMIT_BYPASS & commit_entry_valid & commit_address = s3.address then
          next_s4.match := true;
          next_s4.match_entry := commit_entry;
        else
          for e: entry_t do
            if entry_before[e].state != FREE & entry_before[e].address = s3.address &
               !(commit_entry_valid & commit_entry = e) then
              next_s4.match := true;
              next_s4.match_entry := e;
            end;
          end;
        end;
        next_s4.entry_found := false;
        for e: entry_t do
          if !next_s4.entry_found & entry_before[e].state = FREE &
             !(COMMIT_BYPASS & commit_entry_valid & commit_entry = e) then
            next_s4.entry_found := true;
            next_s4.free_entry := e;
          end;
        end;
        next_s4.node_found := false;
        for k: node_t do
          if !next_s4.node_found & !node_before[k].used &
             !(COMMIT_BYPASS & commit_node_valid & commit_node = k) then
            next_s4.node_found := true;
            next_s4.free_node := k;
          end;
        end;
        token_state[s3.token] := IN_S4;
      end;
    end;

    -- release, freeing or waking as the count stood at the start of the cycle
    if release_valid then
      m := release_entry;
      token_state[entry[m].token] := IDLE;
      line[entry[m].line].state := DRAIN;
      if freed_valid then
        drop_node(entry[m].head);
        clear_entry(m);
      else
        entry[m].state := WAKE;
        undefine entry[m].token;
        undefine entry[m].acks_left;
        undefine entry[m].forward;
        undefine entry[m].line;
        for o: entry_t do
          older[o][m] := false;
          older[m][o] := false;
        end;
      end;
    end;

    -- wake read data into the staging register
    undefine next_staged;
    next_staged.valid := false;
    if read_valid then
      m := read_entry;
      next_staged.valid := true;
      next_staged.entry := m;
      next_staged.node := entry[m].head;
      next_staged.token := node[entry[m].head].token;
      next_staged.next := node[entry[m].head].next;
      token_state[next_staged.token] := STAGED;
    end;
    if !staged.valid | head_eligible then
      staged := next_staged;
    end;
    read_valid := read_now;
    if read_now then
      read_entry := read_now_entry;
    else
      undefine read_entry;
    end;

    -- s3 input register
    if !hold then
      s3.valid := false;
      undefine s3.token;
      undefine s3.address;
      if arrival < TOKENS then
        s3.valid := true;
        s3.token := arrival;
        s3.address := address;
        token_address[arrival] := address;
        token_state[arrival] := IN_S3;
      end;
    end;
    s4 := next_s4;

    -- acks and arrivals
    switch event
    case PLAIN_ACK:
      entry[target].acks_left := 0;
    case FORWARD_ACK:
      entry[target].acks_left := 0;
      entry[target].forward := true;
    case MEMORY_IN:
      line[target].memory_in := true;
    case FORWARD_IN:
      line[entry[target].line].forward_in := true;
    case LINE_FREE:
      line[target].state := POOL;
      line[target].memory_in := false;
      line[target].forward_in := false;
    else
    end;
  end;
end;

startstate
begin
  for t: token_t do
    token_state[t] := IDLE;
    undefine token_address[t];
  end;
  for e: entry_t do
    clear_entry(e);
  end;
  for k: node_t do
    node[k].used := false;
    undefine node[k].token;
    undefine node[k].next;
  end;
  for l: line_t do
    line[l].state := POOL;
    line[l].memory_in := false;
    line[l].forward_in := false;
  end;
  s3.valid := false;
  undefine s3.token;
  undefine s3.address;
  clear_s4();
  undefine staged;
  staged.valid := false;
  read_valid := false;
  undefine read_entry;
end;

-- lists

function list_ok(e: entry_t): boolean;
var k: node_t;
begin
  k := entry[e].head;
  for i: 0..NODES-1 do
    if i < entry[e].count then
      if !node[k].used | isundefined(node[k].next) then
        return false;
      end;
      if token_state[node[k].token] != PARKED &
         !(i = 0 & staged.valid & staged.entry = e & token_state[node[k].token] = STAGED) then
        return false;
      end;
      k := node[k].next;
    end;
  end;
  return k = entry[e].tail & node[k].used;
end;

function nodes_in_use(): count_t;
var used: count_t;
begin
  used := 0;
  for k: node_t do
    if node[k].used then used := used + 1; end;
  end;
  return used;
end;

function nodes_owned(): 0..ENTRIES+NODES+1;
var owned: 0..ENTRIES+NODES+1;
begin
  owned := 0;
  for e: entry_t do
    if entry[e].state != FREE then
      owned := owned + entry[e].count + 1;
    end;
  end;
  return owned;
end;

invariant "one entry per address"
  forall e: entry_t do forall o: entry_t do
    (e != o & entry[e].state != FREE & entry[o].state != FREE) -> entry[e].address != entry[o].address
  end end;

invariant "one entry per token"
  forall e: entry_t do forall o: entry_t do
    (e != o & entry[e].state = ACTIVE & entry[o].state = ACTIVE) -> entry[e].token != entry[o].token
  end end;

invariant "one line per entry"
  forall e: entry_t do forall o: entry_t do
    (e != o & entry[e].state = ACTIVE & entry[o].state = ACTIVE) -> entry[e].line != entry[o].line
  end end;

invariant "lists well formed"
  forall e: entry_t do entry[e].state != FREE -> list_ok(e) end;

invariant "no node leaked or shared"
  nodes_in_use() = nodes_owned();

invariant "parked token is on a list"
  forall t: token_t do token_state[t] = PARKED ->
    exists e: entry_t do entry[e].state != FREE & entry[e].count > 0 &
      (exists k: node_t do node[k].used & !isundefined(node[k].next) & node[k].token = t end) end
  end;

-- every parked request is woken and every request leaves

liveness "requests leave"
  forall t: token_t do token_state[t] = IDLE end;
