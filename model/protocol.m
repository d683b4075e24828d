-- Komarom-LLC coherence protocol at message level

const
  LINES: 1;
  SHARED_LINES: 1;
  CORES_R: 2;
  CORES_H: 2;
  DEPTH: 2;
  VARIANT: 0;

  -- variants: 0 is the protocol as modelled, every other one must fail
  FIXED: 0;
  HOLD_EVERY_SNOOP: 1;
  PUT_BESIDE_REQUEST: 2;
  TAKEN_PUTX_CLEAN: 3;
  NO_SNOOP_HOLD: 4;
  AGENTS_FIRST: 5;
  FILL_ON_RSP: 6;
  NO_OWN_SNOOP: 7;
  PUTS_IGNORES_REPLICA: 8;
  PUTX_BESIDE_REQUEST: 9;

  CORES: CORES_R + CORES_H;

  -- clusters: CLUSTER_R has the replica bank as its local bank, CLUSTER_H is the home's own
  CLUSTER_R: 0;
  CLUSTER_H: 1;

  -- channels, one per source, destination and network
  CH_CORE_HOME_REQ: 0;
  CH_CORE_REPLICA_REQ: CH_CORE_HOME_REQ + CORES;
  CH_HOME_CORE_RSP: CH_CORE_REPLICA_REQ + CORES;
  CH_REPLICA_CORE_RSP: CH_HOME_CORE_RSP + CORES;
  CH_AGENT_HOME_RSP: CH_REPLICA_CORE_RSP + CORES;
  CH_HOME_AGENT_SNP: CH_AGENT_HOME_RSP + 2;
  CH_REPLICA_HOME_REQ: CH_HOME_AGENT_SNP + 2;
  CH_HOME_MEMORY_REQ: CH_REPLICA_HOME_REQ + 1;
  CH_MEMORY_HOME_RSP: CH_HOME_MEMORY_REQ + 1;
  CH_REPLICA_HOME_RSP: CH_MEMORY_HOME_RSP + 1;
  CH_HOME_REPLICA_SNP: CH_REPLICA_HOME_RSP + 1;
  CH_HOME_REPLICA_RSP: CH_HOME_REPLICA_SNP + 1;
  CHANNELS: CH_HOME_REPLICA_RSP + 1;

type
  Line: 0..LINES-1;
  Core: 0..CORES-1;
  Cluster: 0..1;
  ChannelId: 0..CHANNELS-1;
  Slot: 0..DEPTH-1;

  Opcode: enum {
    GETS, GETX, UPGR, PUTX, PUTS, MEM_RD, MEM_WR,
    DATA_S, DATA_X, GRANT, RETRY, PUT_ACK, MEM_DATA,
    SNP_ACK, SNP_DATA, SNP_ACK_WB, REP_ACK,
    SNP_SHR, SNP_INV, REP_FILL, REP_INV
  };

  -- fresh is true when the data is the line's latest value
  Message: record
    op: Opcode;
    line: Line;
    core: Core;
    fresh: boolean;
  end;

  Channel: record
    count: 0..DEPTH;
    slot: array [Slot] of Message;
  end;

  DirState: enum { ST_SHARED, ST_SHARED_DIRTY, ST_OWNED, ST_OWNED_DIRTY };

  CoreState: enum { CORE_I, CORE_S, CORE_E, CORE_M };

  CoreLine: record
    state: CoreState;
    fresh: boolean;
    pending: Opcode;
  end;

  Kind: enum { K_READ, K_WRITE, K_MISS };

  Phase: enum { PH_REPINV, PH_SNOOP, PH_MEMWR, PH_MEMRD, PH_MEMWAIT, PH_REPLY };

  -- victim is the line being cleared: the own line on a hit, the old line on a miss
  Entry: record
    phase: Phase;
    kind: Kind;
    op: Opcode;
    requester: Core;
    grant: boolean;
    victim: Line;
    owner: Cluster;
    sharers: array [Cluster] of boolean;
    replica: boolean;
    dirty: boolean;
    send_rep: boolean;
    wait_rep: boolean;
    send_snoop: array [Cluster] of boolean;
    wait_snoop: array [Cluster] of boolean;
    wait_wb: boolean;
    wb_taken: boolean;
    owner_left: boolean;
  end;

  -- one way of the set at the home; state is undefined while the way waits for memory
  HomeWay: record
    tag: Line;
    state: DirState;
    sharers: array [Cluster] of boolean;
    replica: boolean;
    data_line: Line;
    fresh: boolean;
  end;

  ReplicaWay: record
    tag: Line;
    fresh: boolean;
  end;

var
  net: array [ChannelId] of Channel;
  core: array [Core] of array [Line] of CoreLine;
  home: HomeWay;
  table: array [Line] of Entry;
  replica: ReplicaWay;
  forward: array [Core] of array [Line] of Message;
  memory_fresh: array [Line] of boolean;


-- helpers

function cluster_of(i: Core): Cluster;
begin
  if i < CORES_R then
    return CLUSTER_R;
  endif;
  return CLUSTER_H;
end;

function local_channel(i: Core): ChannelId;
begin
  if cluster_of(i) = CLUSTER_R then
    return CH_CORE_REPLICA_REQ + i;
  endif;
  return CH_CORE_HOME_REQ + i;
end;

function room(c: ChannelId): boolean;
begin
  return net[c].count < DEPTH;
end;

function waiting(c: ChannelId): boolean;
begin
  return net[c].count > 0;
end;

function message(op: Opcode; L: Line): Message;
var m: Message;
begin
  undefine m;
  m.op := op;
  m.line := L;
  return m;
end;

procedure send(c: ChannelId; m: Message);
begin
  assert net[c].count < DEPTH "send into a full channel";
  net[c].slot[net[c].count] := m;
  net[c].count := net[c].count + 1;
end;

procedure pop(c: ChannelId);
begin
  for n: Slot do
    if n + 1 < net[c].count then
      net[c].slot[n] := net[c].slot[n + 1];
    endif;
  endfor;
  net[c].count := net[c].count - 1;
  undefine net[c].slot[net[c].count];
end;

function requesting(i: Core; L: Line): boolean;
begin
  if isundefined(core[i][L].pending) then
    return false;
  endif;
  return core[i][L].pending = GETS | core[i][L].pending = GETX | core[i][L].pending = UPGR;
end;

function putting(i: Core; L: Line): boolean;
begin
  if isundefined(core[i][L].pending) then
    return false;
  endif;
  return core[i][L].pending = PUTX | core[i][L].pending = PUTS;
end;

function active(L: Line): boolean;
begin
  return !isundefined(table[L].phase);
end;

function clearing(e: Line): boolean;
begin
  return table[e].phase = PH_REPINV | table[e].phase = PH_SNOOP | table[e].phase = PH_MEMWR;
end;

-- entry e still holds line L in its record
function holds_record(e: Line; L: Line): boolean;
begin
  if !active(e) then
    return false;
  endif;
  if isundefined(table[e].victim) then
    return false;
  endif;
  if table[e].victim != L then
    return false;
  endif;
  return clearing(e) | table[e].kind != K_MISS;
end;

function busy(L: Line): boolean;
begin
  if active(L) then
    return true;
  endif;
  for e: Line do
    if holds_record(e, L) then
      return true;
    endif;
  endfor;
  return false;
end;

function present(L: Line): boolean;
begin
  if isundefined(home.tag) | isundefined(home.state) then
    return false;
  endif;
  return home.tag = L;
end;

function owned(): boolean;
begin
  return home.state = ST_OWNED | home.state = ST_OWNED_DIRTY;
end;

function no_sharers(): boolean;
begin
  return !home.sharers[CLUSTER_R] & !home.sharers[CLUSTER_H];
end;

procedure answer(i: Core; op: Opcode; L: Line);
var m: Message;
begin
  m := message(op, L);
  if op = DATA_S | op = DATA_X then
    m.fresh := home.fresh;
  endif;
  send(CH_HOME_CORE_RSP + i, m);
end;

-- a store makes every other copy of the line old, wherever it is
procedure overwrite(writer: Core; L: Line);
begin
  for j: Core do
    if j != writer & core[j][L].state != CORE_I then
      core[j][L].fresh := false;
    endif;
  endfor;
  if !isundefined(home.data_line) then
    if home.data_line = L then
      home.fresh := false;
    endif;
  endif;
  if !isundefined(replica.tag) then
    if replica.tag = L then
      replica.fresh := false;
    endif;
  endif;
  memory_fresh[L] := false;
  for c: ChannelId do
    for n: Slot do
      if n < net[c].count then
        if net[c].slot[n].line = L & !isundefined(net[c].slot[n].fresh) then
          net[c].slot[n].fresh := false;
        endif;
      endif;
    endfor;
  endfor;
end;


-- home transaction table

procedure start_snoops(L: Line);
var want: boolean;
begin
  alias e: table[L] do
    e.phase := PH_SNOOP;
    for s: Cluster do
      if e.kind = K_READ then
        want := s = e.owner;
      else
        want := e.sharers[s];
      endif;
      if VARIANT = NO_OWN_SNOOP & e.kind = K_WRITE & s = cluster_of(e.requester) then
        want := false;
      endif;
      e.send_snoop[s] := want;
      e.wait_snoop[s] := want;
    endfor;
  endalias;
end;

procedure start_clear(L: Line);
begin
  alias e: table[L] do
    e.send_rep := e.replica & e.sharers[CLUSTER_R];
    e.wait_rep := e.send_rep;
    if e.send_rep & VARIANT != AGENTS_FIRST then
      e.phase := PH_REPINV;
    else
      start_snoops(L);
    endif;
  endalias;
end;

procedure finish_clear(L: Line);
var c: Cluster;
begin
  alias e: table[L] do
    c := cluster_of(e.requester);
    switch e.kind
    case K_READ:
      if e.dirty then
        home.state := ST_SHARED_DIRTY;
      else
        home.state := ST_SHARED;
      endif;
      if e.owner_left then
        home.sharers[e.owner] := false;
      endif;
      home.sharers[c] := true;
      e.phase := PH_REPLY;
    case K_WRITE:
      if e.dirty then
        home.state := ST_OWNED_DIRTY;
      else
        home.state := ST_OWNED;
      endif;
      for s: Cluster do
        home.sharers[s] := s = c;
      endfor;
      home.replica := false;
      e.phase := PH_REPLY;
    case K_MISS:
      if e.dirty then
        e.phase := PH_MEMWR;
      else
        e.phase := PH_MEMRD;
      endif;
    endswitch;
  endalias;
end;

procedure advance(L: Line);
var done: boolean;
begin
  alias e: table[L] do
    if e.phase = PH_REPINV & !e.wait_rep then
      start_snoops(L);
    endif;
    if e.phase = PH_SNOOP then
      done := !e.send_rep & !e.wait_rep & !e.wait_wb;
      for s: Cluster do
        if e.wait_snoop[s] then
          done := false;
        endif;
      endfor;
      if done then
        finish_clear(L);
      endif;
    endif;
  endalias;
end;

-- copy the way's directory entry into the table entry's record
procedure open_entry(m: Message; kind: Kind);
begin
  alias e: table[m.line] do
    undefine e;
    e.kind := kind;
    e.op := m.op;
    e.requester := m.core;
    e.grant := false;
    e.wait_wb := false;
    e.wb_taken := false;
    e.owner_left := false;
    e.send_rep := false;
    e.wait_rep := false;
    for s: Cluster do
      e.send_snoop[s] := false;
      e.wait_snoop[s] := false;
    endfor;
    if !isundefined(home.state) then
      e.victim := home.tag;
      e.sharers := home.sharers;
      e.replica := home.replica;
      e.dirty := home.state = ST_SHARED_DIRTY | home.state = ST_OWNED_DIRTY;
      if owned() then
        for s: Cluster do
          if home.sharers[s] then
            e.owner := s;
          endif;
        endfor;
      endif;
    endif;
  endalias;
end;


-- home: requests

procedure read_hit(m: Message; fill: boolean);
var c: Cluster; ch: ChannelId; f: Message;
begin
  c := cluster_of(m.core);
  if owned() then
    open_entry(m, K_READ);
    start_clear(m.line);
  else
    answer(m.core, DATA_S, m.line);
    home.sharers[c] := true;

    -- the fill is sent only when snp egress has room now, else skipped
    if fill & c != CLUSTER_H then
      if VARIANT = FILL_ON_RSP then
        ch := CH_HOME_REPLICA_RSP;
      else
        ch := CH_HOME_REPLICA_SNP;
      endif;
      if room(ch) then
        f := message(REP_FILL, m.line);
        f.fresh := home.fresh;
        send(ch, f);
        home.replica := true;
      endif;
    endif;
  endif;
end;

procedure write_hit(m: Message);
var c: Cluster;
begin
  c := cluster_of(m.core);
  if no_sharers() & !home.replica then
    if home.state = ST_SHARED_DIRTY then
      home.state := ST_OWNED_DIRTY;
    else
      home.state := ST_OWNED;
    endif;
    home.sharers[c] := true;
    answer(m.core, DATA_X, m.line);
  else
    open_entry(m, K_WRITE);
    table[m.line].grant := m.op = UPGR & home.sharers[c];
    start_clear(m.line);
    advance(m.line);
  endif;
end;

procedure miss(m: Message);
begin
  if !isundefined(home.tag) then
    if busy(home.tag) then
      answer(m.core, RETRY, m.line);
      return;
    endif;
  endif;
  open_entry(m, K_MISS);
  home.tag := m.line;
  undefine home.state;
  undefine home.sharers;
  undefine home.replica;
  if isundefined(table[m.line].victim) then
    table[m.line].dirty := false;
    table[m.line].phase := PH_MEMRD;
  else
    start_clear(m.line);
    advance(m.line);
  endif;
end;

procedure write_back(m: Message);
var c: Cluster; taken: boolean;
begin
  c := cluster_of(m.core);
  taken := false;
  for e: Line do
    if holds_record(e, m.line) then
      if !isundefined(table[e].owner) then
        if table[e].owner = c then
          assert home.data_line = m.line "write-back into a way holding another line";
          assert m.fresh "write-back from the owner is not the latest data";
          home.fresh := m.fresh;
          table[e].wb_taken := true;
          table[e].wait_wb := false;
          if VARIANT != TAKEN_PUTX_CLEAN then
            table[e].dirty := true;
          endif;
          advance(e);
        endif;
      endif;
      taken := true;
    endif;
  endfor;
  if !taken & !busy(m.line) & present(m.line) then
    if owned() & home.sharers[c] then
      assert m.fresh "write-back from the owner is not the latest data";
      home.fresh := m.fresh;
      home.state := ST_SHARED_DIRTY;
      home.sharers[c] := false;
    endif;
  endif;
  answer(m.core, PUT_ACK, m.line);
end;

procedure clean_eviction(m: Message);
var c: Cluster;
begin
  c := cluster_of(m.core);
  if !busy(m.line) & present(m.line) then
    if owned() & home.sharers[c] then
      if home.state = ST_OWNED_DIRTY then
        home.state := ST_SHARED_DIRTY;
      else
        home.state := ST_SHARED;
      endif;
      home.sharers[c] := false;
    elsif home.sharers[c] & (!home.replica | VARIANT = PUTS_IGNORES_REPLICA) then
      home.sharers[c] := false;
    endif;
  endif;
  answer(m.core, PUT_ACK, m.line);
end;

procedure home_request(m: Message; fill: boolean);
begin
  switch m.op
  case GETS, GETX, UPGR:
    if busy(m.line) then
      answer(m.core, RETRY, m.line);
    elsif present(m.line) then
      if m.op = GETS then
        read_hit(m, fill);
      else
        write_hit(m);
      endif;
    else
      miss(m);
    endif;
  case PUTX:
    write_back(m);
  case PUTS:
    clean_eviction(m);
  else
    error "unexpected request at the home";
  endswitch;
end;


-- home: responses

procedure snoop_answer(s: Cluster; m: Message);
var found: boolean; e: Line;
begin
  found := false;
  for k: Line do
    if active(k) & !found then
      if table[k].phase = PH_SNOOP & table[k].victim = m.line then
        if table[k].wait_snoop[s] then
          found := true;
          e := k;
        endif;
      endif;
    endif;
  endfor;
  if !found then
    error "snoop answer that no entry waits for";
  endif;

  switch m.op
  case SNP_DATA:
    assert home.data_line = m.line "snoop data into a way holding another line";
    home.fresh := m.fresh;
    table[e].dirty := true;
  case SNP_ACK:
  case SNP_ACK_WB:
    if isundefined(table[e].owner) then
      error "SNP_ACK_WB from a cluster that does not own the line";
    endif;
    if table[e].owner != s then
      error "SNP_ACK_WB from a cluster that does not own the line";
    endif;
    table[e].owner_left := true;
    if !table[e].wb_taken then
      table[e].wait_wb := true;
    endif;
  else
    error "unexpected answer to a snoop";
  endswitch;
  table[e].wait_snoop[s] := false;
  advance(e);
end;

procedure replica_ack(m: Message);
var found: boolean;
begin
  found := false;
  for e: Line do
    if active(e) & !found then
      if table[e].wait_rep & !table[e].send_rep & table[e].victim = m.line then
        found := true;
        table[e].wait_rep := false;
        advance(e);
      endif;
    endif;
  endfor;
  if !found then
    error "REP_ACK that no entry waits for";
  endif;
end;

procedure memory_data(m: Message);
var c: Cluster;
begin
  if !active(m.line) then
    error "MEM_DATA without a table entry";
  endif;
  alias e: table[m.line] do
    if e.phase != PH_MEMWAIT then
      error "MEM_DATA that the entry does not wait for";
    endif;
    assert m.fresh "memory returned an old line";
    c := cluster_of(e.requester);
    home.data_line := m.line;
    home.fresh := m.fresh;
    if e.op = GETS then
      home.state := ST_SHARED;
    else
      home.state := ST_OWNED;
    endif;
    for s: Cluster do
      home.sharers[s] := s = c;
    endfor;
    home.replica := false;
    e.phase := PH_REPLY;
  endalias;
end;


-- cores

procedure core_response(i: Core; m: Message);
begin
  alias k: core[i][m.line] do
    switch m.op
    case DATA_S:
      if isundefined(k.pending) then
        error "DATA_S without a request";
      endif;
      if k.pending != GETS then
        error "DATA_S for a request other than GETS";
      endif;
      assert m.fresh "reader got old data";
      k.state := CORE_S;
      k.fresh := m.fresh;
      undefine k.pending;
    case DATA_X:
      if isundefined(k.pending) then
        error "DATA_X without a request";
      endif;
      if k.pending != GETX & k.pending != UPGR then
        error "DATA_X for a request other than GETX or UPGR";
      endif;
      assert m.fresh "writer got old data";
      k.state := CORE_E;
      k.fresh := m.fresh;
      undefine k.pending;
    case GRANT:
      if isundefined(k.pending) then
        error "GRANT without a request";
      endif;
      if k.pending != UPGR | k.state != CORE_S then
        error "GRANT to a core that holds no shared copy";
      endif;
      k.state := CORE_E;
      undefine k.pending;
    case RETRY:
      if !requesting(i, m.line) then
        error "RETRY without a request";
      endif;
      undefine k.pending;
    case PUT_ACK:
      if !putting(i, m.line) then
        error "PUT_ACK without a write-back";
      endif;
      undefine k.pending;
    else
      error "unexpected message at a core";
    endswitch;
  endalias;
end;

function cluster_putting(i: Core; L: Line): boolean;
begin
  for j: Core do
    if cluster_of(j) = cluster_of(i) & putting(j, L) then
      return true;
    endif;
  endfor;
  return false;
end;

-- PUTX and PUTS wait while the cluster has a request on the line
function put_allowed(i: Core; L: Line): boolean;
begin
  if VARIANT = PUT_BESIDE_REQUEST then
    return true;
  endif;
  if VARIANT = PUTX_BESIDE_REQUEST & core[i][L].state = CORE_M then
    return true;
  endif;
  for j: Core do
    if cluster_of(j) = cluster_of(i) & requesting(j, L) then
      return false;
    endif;
  endfor;
  return true;
end;

function last_copy(i: Core; L: Line): boolean;
begin
  for j: Core do
    if j != i & cluster_of(j) = cluster_of(i) & core[j][L].state != CORE_I then
      return false;
    endif;
  endfor;
  return true;
end;


-- agents

-- a snoop waits while another core of the cluster has a request on the line,
-- because its data or grant may still be on rsp behind the snoop
function agent_holds(s: Cluster; m: Message): boolean;
begin
  if VARIANT = NO_SNOOP_HOLD then
    return false;
  endif;
  for i: Core do
    if cluster_of(i) = s & requesting(i, m.line) then
      if VARIANT = HOLD_EVERY_SNOOP | isundefined(m.core) then
        return true;
      endif;
      if i != m.core then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure agent_snoop(s: Cluster; m: Message);
var dirty: boolean; data: boolean; wb: boolean; keep: boolean; a: Message;
begin
  dirty := false;
  data := false;
  wb := false;
  for i: Core do
    if cluster_of(i) = s then
      alias k: core[i][m.line] do
        if k.state = CORE_M then
          dirty := true;
          data := k.fresh;
        endif;
        if !isundefined(k.pending) then
          if k.pending = PUTX then
            wb := true;
          endif;
        endif;
        switch m.op
        case SNP_SHR:
          if k.state = CORE_E | k.state = CORE_M then
            k.state := CORE_S;
          endif;
        case SNP_INV:
          keep := false;
          if !isundefined(m.core) then
            keep := i = m.core;
          endif;
          if !keep & k.state != CORE_I then
            k.state := CORE_I;
            undefine k.fresh;
          endif;
        else
          error "unexpected snoop at an agent";
        endswitch;
      endalias;
    endif;
  endfor;

  if dirty then
    a := message(SNP_DATA, m.line);
    a.fresh := data;
  elsif wb then
    a := message(SNP_ACK_WB, m.line);
  else
    a := message(SNP_ACK, m.line);
  endif;
  send(CH_AGENT_HOME_RSP + s, a);
end;


-- replica bank

procedure replica_snoop(m: Message);
var a: Message;
begin
  switch m.op
  case REP_FILL:
    replica.tag := m.line;
    replica.fresh := m.fresh;
  case REP_INV:
    if !isundefined(replica.tag) then
      if replica.tag = m.line then
        undefine replica;
      endif;
    endif;
    a := message(REP_ACK, m.line);
    send(CH_REPLICA_HOME_RSP, a);
  else
    error "unexpected snoop at the replica bank";
  endswitch;
end;

function replica_hit(m: Message): boolean;
begin
  if m.op != GETS | isundefined(replica.tag) then
    return false;
  endif;
  return replica.tag = m.line;
end;


startstate "reset"
begin
  for c: ChannelId do
    net[c].count := 0;
    undefine net[c].slot;
  endfor;
  for i: Core do
    for L: Line do
      core[i][L].state := CORE_I;
      undefine core[i][L].fresh;
      undefine core[i][L].pending;
    endfor;
  endfor;
  undefine home;
  undefine table;
  undefine replica;
  undefine forward;
  for L: Line do
    memory_fresh[L] := true;
  endfor;
end;


-- core rules

ruleset i: Core; L: Line do
  alias k: core[i][L] do

    rule "core reads"
      k.state = CORE_I & isundefined(k.pending) & (L < SHARED_LINES | cluster_of(i) = CLUSTER_H) & !cluster_putting(i, L) & room(local_channel(i))
    ==>
    var m: Message;
    begin
      m := message(GETS, L);
      m.core := i;
      send(local_channel(i), m);
      k.pending := GETS;
    end;

    rule "core asks to write"
      k.state = CORE_I & isundefined(k.pending) & (L < SHARED_LINES | cluster_of(i) = CLUSTER_H) & !cluster_putting(i, L) & room(local_channel(i))
    ==>
    var m: Message;
    begin
      m := message(GETX, L);
      m.core := i;
      send(local_channel(i), m);
      k.pending := GETX;
    end;

    rule "core upgrades"
      k.state = CORE_S & isundefined(k.pending) & !cluster_putting(i, L) & room(local_channel(i))
    ==>
    var m: Message;
    begin
      m := message(UPGR, L);
      m.core := i;
      send(local_channel(i), m);
      k.pending := UPGR;
    end;

    rule "core stores"
      k.state = CORE_E
    ==>
    begin
      k.state := CORE_M;
      overwrite(i, L);
    end;

    rule "core drops a clean copy"
      (k.state = CORE_S | k.state = CORE_E) & isundefined(k.pending)
    ==>
    begin
      k.state := CORE_I;
      undefine k.fresh;
    end;

    rule "core writes back"
      k.state = CORE_M & isundefined(k.pending) & put_allowed(i, L) & room(CH_CORE_HOME_REQ + i)
    ==>
    var m: Message;
    begin
      m := message(PUTX, L);
      m.core := i;
      m.fresh := k.fresh;
      send(CH_CORE_HOME_REQ + i, m);
      k.state := CORE_I;
      undefine k.fresh;
      k.pending := PUTX;
    end;

    rule "cluster drops its last clean copy"
      (k.state = CORE_S | k.state = CORE_E) & isundefined(k.pending)
      & last_copy(i, L) & put_allowed(i, L) & room(CH_CORE_HOME_REQ + i)
    ==>
    var m: Message;
    begin
      m := message(PUTS, L);
      m.core := i;
      send(CH_CORE_HOME_REQ + i, m);
      k.state := CORE_I;
      undefine k.fresh;
      k.pending := PUTS;
    end;

  endalias;
endruleset;

ruleset i: Core do

  rule "core takes a response from the home"
    waiting(CH_HOME_CORE_RSP + i)
  ==>
  var m: Message;
  begin
    m := net[CH_HOME_CORE_RSP + i].slot[0];
    pop(CH_HOME_CORE_RSP + i);
    core_response(i, m);
  end;

  rule "core takes a response from the replica bank"
    waiting(CH_REPLICA_CORE_RSP + i)
  ==>
  var m: Message;
  begin
    m := net[CH_REPLICA_CORE_RSP + i].slot[0];
    pop(CH_REPLICA_CORE_RSP + i);
    core_response(i, m);
  end;

endruleset;


-- agent rules

ruleset s: Cluster do
  rule "agent answers a snoop"
    waiting(CH_HOME_AGENT_SNP + s) & room(CH_AGENT_HOME_RSP + s)
    & !agent_holds(s, net[CH_HOME_AGENT_SNP + s].slot[0])
  ==>
  var m: Message;
  begin
    m := net[CH_HOME_AGENT_SNP + s].slot[0];
    pop(CH_HOME_AGENT_SNP + s);
    agent_snoop(s, m);
  end;
endruleset;


-- home rules

-- a request is consumed only when rsp has room for its answer
ruleset i: Core; fill: boolean do
  rule "home takes a request from a core"
    waiting(CH_CORE_HOME_REQ + i) & room(CH_HOME_CORE_RSP + i)
  ==>
  var m: Message;
  begin
    m := net[CH_CORE_HOME_REQ + i].slot[0];
    pop(CH_CORE_HOME_REQ + i);
    home_request(m, fill);
  end;
endruleset;

ruleset fill: boolean do
  rule "home takes a request from the replica bank"
    waiting(CH_REPLICA_HOME_REQ)
    & room(CH_HOME_CORE_RSP + net[CH_REPLICA_HOME_REQ].slot[0].core)
  ==>
  var m: Message;
  begin
    m := net[CH_REPLICA_HOME_REQ].slot[0];
    pop(CH_REPLICA_HOME_REQ);
    home_request(m, fill);
  end;
endruleset;

ruleset s: Cluster do
  rule "home takes a snoop answer"
    waiting(CH_AGENT_HOME_RSP + s)
  ==>
  var m: Message;
  begin
    m := net[CH_AGENT_HOME_RSP + s].slot[0];
    pop(CH_AGENT_HOME_RSP + s);
    snoop_answer(s, m);
  end;
endruleset;

rule "home takes REP_ACK"
  waiting(CH_REPLICA_HOME_RSP)
==>
var m: Message;
begin
  m := net[CH_REPLICA_HOME_RSP].slot[0];
  pop(CH_REPLICA_HOME_RSP);
  if m.op != REP_ACK then
    error "unexpected response from the replica bank";
  endif;
  replica_ack(m);
end;

rule "home takes MEM_DATA"
  waiting(CH_MEMORY_HOME_RSP)
==>
var m: Message;
begin
  m := net[CH_MEMORY_HOME_RSP].slot[0];
  pop(CH_MEMORY_HOME_RSP);
  if m.op != MEM_DATA then
    error "unexpected response from memory";
  endif;
  memory_data(m);
end;

ruleset L: Line do
  alias e: table[L] do

    rule "home sends REP_INV"
      active(L) & e.send_rep & room(CH_HOME_REPLICA_SNP)
    ==>
    begin
      send(CH_HOME_REPLICA_SNP, message(REP_INV, e.victim));
      e.send_rep := false;
    end;

    ruleset s: Cluster do
      rule "home sends a snoop"
        active(L) & e.phase = PH_SNOOP & e.send_snoop[s] & room(CH_HOME_AGENT_SNP + s)
      ==>
      var m: Message;
      begin
        if e.kind = K_READ then
          m := message(SNP_SHR, e.victim);
          m.core := e.requester;
        else
          m := message(SNP_INV, e.victim);
          if e.kind = K_WRITE then
            m.core := e.requester;
          endif;
        endif;
        send(CH_HOME_AGENT_SNP + s, m);
        e.send_snoop[s] := false;
      end;
    endruleset;

    rule "home sends MEM_WR"
      active(L) & e.phase = PH_MEMWR & room(CH_HOME_MEMORY_REQ)
    ==>
    var m: Message;
    begin
      assert home.data_line = e.victim "MEM_WR from a way holding another line";
      m := message(MEM_WR, e.victim);
      m.fresh := home.fresh;
      send(CH_HOME_MEMORY_REQ, m);
      e.phase := PH_MEMRD;
    end;

    rule "home sends MEM_RD"
      active(L) & e.phase = PH_MEMRD & room(CH_HOME_MEMORY_REQ)
    ==>
    begin
      send(CH_HOME_MEMORY_REQ, message(MEM_RD, L));
      e.phase := PH_MEMWAIT;
    end;

    rule "home answers from its table entry"
      active(L) & e.phase = PH_REPLY & room(CH_HOME_CORE_RSP + e.requester)
    ==>
    begin
      assert !e.wait_wb "entry ends before the announced PUTX";
      switch e.kind
      case K_READ:
        answer(e.requester, DATA_S, L);
      case K_WRITE:
        if e.grant then
          answer(e.requester, GRANT, L);
        else
          answer(e.requester, DATA_X, L);
        endif;
      case K_MISS:
        if e.op = GETS then
          answer(e.requester, DATA_S, L);
        else
          answer(e.requester, DATA_X, L);
        endif;
      endswitch;
      undefine e;
    end;

  endalias;
endruleset;


-- replica bank rules

ruleset i: Core do

  rule "replica bank takes a core request"
    cluster_of(i) = CLUSTER_R & waiting(CH_CORE_REPLICA_REQ + i)
    & (!replica_hit(net[CH_CORE_REPLICA_REQ + i].slot[0]) | room(CH_REPLICA_CORE_RSP + i))
  ==>
  var m: Message; a: Message;
  begin
    m := net[CH_CORE_REPLICA_REQ + i].slot[0];
    pop(CH_CORE_REPLICA_REQ + i);
    if m.op != GETS & m.op != GETX & m.op != UPGR then
      error "unexpected request at the replica bank";
    endif;
    if replica_hit(m) then
      a := message(DATA_S, m.line);
      a.fresh := replica.fresh;
      send(CH_REPLICA_CORE_RSP + i, a);
    else
      assert isundefined(forward[i][m.line].op) "second request from one core";
      forward[i][m.line] := m;
    endif;
  end;

  ruleset L: Line do
    rule "replica bank sends a request on"
      !isundefined(forward[i][L].op) & room(CH_REPLICA_HOME_REQ)
    ==>
    begin
      send(CH_REPLICA_HOME_REQ, forward[i][L]);
      undefine forward[i][L];
    end;
  endruleset;

endruleset;

rule "replica bank takes a snoop"
  waiting(CH_HOME_REPLICA_SNP)
  & (net[CH_HOME_REPLICA_SNP].slot[0].op != REP_INV | room(CH_REPLICA_HOME_RSP))
==>
var m: Message;
begin
  m := net[CH_HOME_REPLICA_SNP].slot[0];
  pop(CH_HOME_REPLICA_SNP);
  replica_snoop(m);
end;

rule "replica bank takes a fill on rsp"
  waiting(CH_HOME_REPLICA_RSP)
==>
var m: Message;
begin
  m := net[CH_HOME_REPLICA_RSP].slot[0];
  pop(CH_HOME_REPLICA_RSP);
  if m.op != REP_FILL then
    error "unexpected response at the replica bank";
  endif;
  replica_snoop(m);
end;

rule "replica bank drops a replica"
  !isundefined(replica.tag)
==>
begin
  undefine replica;
end;


-- memory

rule "memory takes a request"
  waiting(CH_HOME_MEMORY_REQ)
  & (net[CH_HOME_MEMORY_REQ].slot[0].op != MEM_RD | room(CH_MEMORY_HOME_RSP))
==>
var m: Message; a: Message;
begin
  m := net[CH_HOME_MEMORY_REQ].slot[0];
  pop(CH_HOME_MEMORY_REQ);
  switch m.op
  case MEM_RD:
    a := message(MEM_DATA, m.line);
    a.fresh := memory_fresh[m.line];
    send(CH_MEMORY_HOME_RSP, a);
  case MEM_WR:
    memory_fresh[m.line] := m.fresh;
  else
    error "unexpected request at memory";
  endswitch;
end;


-- checks

invariant "one owner, and no other copy beside it"
  forall L: Line do forall i: Core do forall j: Core do
    (i != j & (core[i][L].state = CORE_E | core[i][L].state = CORE_M))
    -> core[j][L].state = CORE_I
  endforall endforall endforall;

invariant "every copy, replica and data message in flight to one holds the latest data"
  (forall L: Line do forall i: Core do
    core[i][L].state != CORE_I -> core[i][L].fresh
  endforall endforall)
  & (!isundefined(replica.tag) -> replica.fresh)
  & (forall c: ChannelId do forall n: Slot do
      (n < net[c].count
       & (net[c].slot[n].op = DATA_S | net[c].slot[n].op = DATA_X | net[c].slot[n].op = REP_FILL))
      -> net[c].slot[n].fresh
  endforall endforall);

invariant "every copy and replica is known to the home"
  (forall L: Line do forall i: Core do
    (core[i][L].state != CORE_I & !busy(L))
    -> (present(L) & home.sharers[cluster_of(i)])
  endforall endforall)
  & ((!isundefined(replica.tag) & !busy(replica.tag))
     -> (present(replica.tag) & home.replica & home.sharers[CLUSTER_R]));

invariant "a clean home line equals memory"
  forall L: Line do
    (present(L) & !busy(L))
    -> ((home.state = ST_SHARED -> (home.fresh & memory_fresh[L]))
        & (home.state = ST_SHARED_DIRTY -> home.fresh))
  endforall;

-- races that the passing run must reach

cover "REP_FILL and REP_INV on snp together"
  net[CH_HOME_REPLICA_SNP].count = 2
  & net[CH_HOME_REPLICA_SNP].slot[0].op = REP_FILL
  & net[CH_HOME_REPLICA_SNP].slot[1].op = REP_INV;

cover "replica read in flight while its line is written"
  exists i: Core do exists L: Line do
    waiting(CH_REPLICA_CORE_RSP + i) & active(L) & table[L].kind = K_WRITE
  endexists endexists;

cover "agent holds a snoop"
  exists s: Cluster do
    waiting(CH_HOME_AGENT_SNP + s) & agent_holds(s, net[CH_HOME_AGENT_SNP + s].slot[0])
  endexists;

cover "SNP_INV to the writer's own cluster"
  exists s: Cluster do
    waiting(CH_HOME_AGENT_SNP + s)
    & net[CH_HOME_AGENT_SNP + s].slot[0].op = SNP_INV
    & !isundefined(net[CH_HOME_AGENT_SNP + s].slot[0].core)
    & cluster_of(net[CH_HOME_AGENT_SNP + s].slot[0].core) = s
  endexists;

cover "SNP_ACK_WB while its PUTX is on the way"
  exists L: Line do active(L) & table[L].wait_wb endexists;

cover "PUTX taken by a busy entry"
  exists L: Line do active(L) & table[L].wb_taken endexists;

cover "PUTS while the replica bit is set"
  exists i: Core do
    waiting(CH_CORE_HOME_REQ + i) & net[CH_CORE_HOME_REQ + i].slot[0].op = PUTS
    & present(net[CH_CORE_HOME_REQ + i].slot[0].line) & home.replica
  endexists;

-- victims need the second line
cover "victim with a replica"
  LINES = 1 | exists L: Line do active(L) & table[L].kind = K_MISS & table[L].wait_rep endexists;

cover "victim owner answers SNP_ACK_WB"
  LINES = 1 | exists L: Line do active(L) & table[L].kind = K_MISS & table[L].owner_left endexists;

function quiet(): boolean;
begin
  for c: ChannelId do
    if net[c].count != 0 then
      return false;
    endif;
  endfor;
  for L: Line do
    if active(L) then
      return false;
    endif;
    for i: Core do
      if !isundefined(core[i][L].pending) then
        return false;
      endif;
    endfor;
  endfor;
  for i: Core do
    for L: Line do
      if !isundefined(forward[i][L].op) then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

liveness "every transaction ends" quiet();
