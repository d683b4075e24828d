-- Komarom-LLC tag-directory pipeline, one rule firing per clock cycle

const
  TAGS: 3;
  OTHER_TAGS: 1;
  QUEUE: 2;
  BUDGET: 7;
  VARIANT: 0;

  -- variants: 0 is the pipeline as modelled, every other one must fail
  FIXED: 0;
  NO_REPLAY: 1;
  NO_PORT_STALL: 2;
  NO_P2_FORWARD: 3;
  NO_OLDER_FORWARD: 4;

  -- sets 0 and 1 share tag macro 0, set 2 sits on tag macro 1
  SETS: 3;
  WAYS: 2;

  -- pick values: a queue index, the replay slot, or a bubble
  PICK_REPLAY: QUEUE;
  PICK_BUBBLE: QUEUE + 1;

type
  SetIndex: 0..SETS-1;
  Way: 0..WAYS-1;
  Tag: 0..TAGS-1;
  QueueIndex: 0..QUEUE-1;
  Pick: 0..QUEUE+1;
  Macro: 0..1;

  -- tag undefined in a row stands for whatever an invalid way holds
  TagRow: array [Way] of Tag;

  DirWay: record
    valid: boolean;
    flip: boolean;
    lru: 0..1;
  end;

  DirRow: array [Way] of DirWay;

  -- masked directory write: an undefined field is not written
  DirWrite: record
    set: SetIndex;
    field: DirRow;
  end;

  Kind: enum { LOOKUP, COMPLETE };

  -- ahead counts the older lookups of the same set that have not yet passed P1
  Request: record
    kind: Kind;
    set: SetIndex;
    tag: Tag;
    ahead: 0..QUEUE+3;
  end;

  Stage: record
    request: Request;
    tags: TagRow;
    dir: DirRow;
  end;

  -- what a lookup in P2 writes
  Writes: record
    request: Request;
    dir: DirWrite;
    tag_write: boolean;
    tags: TagRow;
  end;

var
  arrivals: 0..BUDGET;
  tag_macro: array [SetIndex] of TagRow;
  directory: array [SetIndex] of DirRow;
  table: array [SetIndex] of array [Tag] of Way;
  closing: array [SetIndex] of array [Tag] of boolean;

  queue: array [QueueIndex] of Request;
  replay: Request;
  p1: Stage;
  p2: Writes;
  older: DirWrite;

  -- the arrays as they would be if every lookup acted alone, in order
  golden_tags: array [SetIndex] of TagRow;
  golden_dir: array [SetIndex] of DirRow;


function macro_of(s: SetIndex): Macro;
begin
  if s < 2 then
    return 0;
  endif;
  return 1;
end;

function queued(q: QueueIndex): boolean;
begin
  return !isundefined(queue[q].kind);
end;

function same_tag(a: TagRow; b: TagRow; w: Way): boolean;
begin
  if isundefined(a[w]) | isundefined(b[w]) then
    return isundefined(a[w]) & isundefined(b[w]);
  endif;
  return a[w] = b[w];
end;

function same_tags(a: TagRow; b: TagRow): boolean;
begin
  for w: Way do
    if !same_tag(a, b, w) then
      return false;
    endif;
  endfor;
  return true;
end;

function same_dir(a: DirRow; b: DirRow): boolean;
begin
  for w: Way do
    if a[w].valid != b[w].valid then
      return false;
    endif;
    if a[w].valid then
      if a[w].flip != b[w].flip | a[w].lru != b[w].lru then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- merge a masked write over a row, field by field
function merge(row: DirRow; w: DirWrite): DirRow;
var r: DirRow;
begin
  r := row;
  for k: Way do
    if !isundefined(w.field[k].valid) then
      r[k].valid := w.field[k].valid;
    endif;
    if !isundefined(w.field[k].flip) then
      r[k].flip := w.field[k].flip;
    endif;
    if !isundefined(w.field[k].lru) then
      r[k].lru := w.field[k].lru;
    endif;
  endfor;
  return r;
end;

function writes_dir(w: Writes): boolean;
begin
  return !isundefined(w.request.kind) & !isundefined(w.dir.set);
end;

function writes_tag(w: Writes): boolean;
begin
  if isundefined(w.request.kind) then
    return false;
  endif;
  return w.tag_write;
end;

-- the oldest waiting lookup of a set may go, and the replay slot goes first
function may_issue(p: Pick): boolean;
begin
  if p = PICK_BUBBLE then
    return isundefined(replay.kind);
  endif;
  if p = PICK_REPLAY then
    return !isundefined(replay.kind);
  endif;
  if !isundefined(replay.kind) | !queued(p) then
    return false;
  endif;
  return !exists k: QueueIndex do k < p & queued(k) & queue[k].set = queue[p].set endexists;
end;

function make_access(row: DirRow; w: Way): DirWrite;
var d: DirWrite;
begin
  undefine d;
  for k: Way do
    if k = w then
      d.field[k].lru := 0;
    elsif row[k].valid then
      d.field[k].lru := 1;
    endif;
  endfor;
  return d;
end;


-- P1 decision: hit, allocation, completion or retry, from the lookup's view
procedure decide(r: Request; tags: TagRow; dir: DirRow; var out: Writes);
var hit: boolean; way: Way; found: boolean; held: boolean; d: DirWrite; row: TagRow;
begin
  undefine out;
  out.request := r;
  out.tag_write := false;

  if r.kind = COMPLETE then
    way := table[r.set][r.tag];
    undefine d;
    d.set := r.set;
    d.field[way].flip := !dir[way].flip;
    out.dir := d;
    undefine table[r.set][r.tag];
    undefine closing[r.set][r.tag];
    return;
  endif;

  -- a line held by the table is busy and gets RETRY
  if !isundefined(table[r.set][r.tag]) then
    return;
  endif;

  hit := false;
  for k: Way do
    if dir[k].valid & !isundefined(tags[k]) then
      if tags[k] = r.tag then
        hit := true;
        way := k;
      endif;
    endif;
  endfor;

  if hit then
    d := make_access(dir, way);
    d.set := r.set;
    d.field[way].flip := !dir[way].flip;
    out.dir := d;
    return;
  endif;

  -- miss: invalid way of lowest index, else the least recent way that the table does not hold
  found := false;
  for k: Way do
    if !found & !dir[k].valid then
      found := true;
      way := k;
    endif;
  endfor;
  if !found then
    for rank: 0..1 do
      for k: Way do
        held := false;
        for t: Tag do
          if !isundefined(table[r.set][t]) then
            if table[r.set][t] = k then
              held := true;
            endif;
          endif;
        endfor;
        if !found & !held & dir[k].lru = 1 - rank then
          found := true;
          way := k;
        endif;
      endfor;
    endfor;
  endif;
  if !found then
    return;
  endif;

  d := make_access(dir, way);
  d.set := r.set;
  d.field[way].valid := true;
  d.field[way].flip := false;
  out.dir := d;
  row := tags;
  row[way] := r.tag;
  out.tags := row;
  out.tag_write := true;
  table[r.set][r.tag] := way;
  closing[r.set][r.tag] := false;
end;

procedure apply_golden(w: Writes);
begin
  if !isundefined(w.dir.set) then
    golden_dir[w.dir.set] := merge(golden_dir[w.dir.set], w.dir);
  endif;
  if w.tag_write then
    golden_tags[w.request.set] := w.tags;
  endif;
end;

procedure passed_p1(s: SetIndex; var issued: Stage);
begin
  if !isundefined(issued.request.kind) then
    if issued.request.set = s & issued.request.ahead > 0 then
      issued.request.ahead := issued.request.ahead - 1;
    endif;
  endif;
  for q: QueueIndex do
    if queued(q) then
      if queue[q].set = s & queue[q].ahead > 0 then
        queue[q].ahead := queue[q].ahead - 1;
      endif;
    endif;
  endfor;
  if !isundefined(replay.kind) then
    if replay.set = s & replay.ahead > 0 then
      replay.ahead := replay.ahead - 1;
    endif;
  endif;
end;

function count_ahead(s: SetIndex): 0..QUEUE+3;
var n: 0..QUEUE+3;
begin
  n := 0;
  for q: QueueIndex do
    if queued(q) then
      if queue[q].set = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  if !isundefined(replay.kind) then
    if replay.set = s then
      n := n + 1;
    endif;
  endif;
  if !isundefined(p1.request.kind) then
    if p1.request.set = s then
      n := n + 1;
    endif;
  endif;
  return n;
end;

procedure arrive(r: Request);
var q: QueueIndex; placed: boolean; n: 0..QUEUE+3;
begin
  n := count_ahead(r.set);
  placed := false;
  for k: QueueIndex do
    if !placed & !queued(k) then
      placed := true;
      q := k;
    endif;
  endfor;
  assert placed "arrival into a full queue";
  arrivals := arrivals + 1;
  queue[q] := r;
  queue[q].ahead := n;
end;

procedure take(q: QueueIndex);
begin
  for k: QueueIndex do
    if k >= q & k + 1 < QUEUE then
      queue[k] := queue[k + 1];
    endif;
  endfor;
  undefine queue[QUEUE - 1];
end;


-- one clock cycle
procedure cycle(pick: Pick; lose_write: boolean);
var issued: Stage; next: Writes; view: DirRow; land: Writes; r: Request; conflict: boolean;
begin
  undefine issued;
  undefine next;
  land := p2;
  conflict := false;

  -- P0: arbitration and array reads, before this cycle's P2 writes land
  if pick != PICK_BUBBLE then
    if pick = PICK_REPLAY then
      r := replay;
      undefine replay;
    else
      r := queue[pick];
      take(pick);
    endif;
    issued.request := r;
    issued.dir := directory[r.set];
    issued.tags := tag_macro[r.set];
    if writes_tag(land) then
      if macro_of(land.request.set) = macro_of(r.set) then
        -- both on one single-port macro: one access is lost
        conflict := true;
        if !lose_write then
          undefine issued.tags;
        endif;
      endif;
    endif;
  endif;

  -- P1: view with forwarding, replay check, decision
  if !isundefined(p1.request.kind) then
    if writes_tag(land) & land.request.set = p1.request.set & VARIANT != NO_REPLAY then
      -- the row this lookup read is older than the tag being written, so it runs again
      replay := p1.request;
    else
      view := p1.dir;
      if !isundefined(older.set) & VARIANT != NO_OLDER_FORWARD then
        if older.set = p1.request.set then
          view := merge(view, older);
        endif;
      endif;
      if writes_dir(land) & VARIANT != NO_P2_FORWARD then
        if land.dir.set = p1.request.set then
          view := merge(view, land.dir);
        endif;
      endif;
      assert p1.request.ahead = 0 "lookup passes an older lookup of its set";
      assert same_tags(p1.tags, golden_tags[p1.request.set]) "lookup misses a tag written by an older lookup";
      assert same_dir(view, golden_dir[p1.request.set]) "lookup misses a directory write of an older lookup";
      decide(p1.request, p1.tags, view, next);
      apply_golden(next);
      passed_p1(p1.request.set, issued);
    endif;
  endif;

  -- P2: writes land at the end of the cycle
  undefine older;
  if writes_dir(land) then
    directory[land.dir.set] := merge(directory[land.dir.set], land.dir);
    older := land.dir;
  endif;
  if writes_tag(land) & !(conflict & lose_write) then
    tag_macro[land.request.set] := land.tags;
  endif;

  p2 := next;
  p1 := issued;
end;


startstate "reset"
begin
  arrivals := 0;
  for s: SetIndex do
    for w: Way do
      undefine tag_macro[s][w];
      directory[s][w].valid := false;
      undefine directory[s][w].flip;
      undefine directory[s][w].lru;
    endfor;
  endfor;
  golden_tags := tag_macro;
  golden_dir := directory;
  undefine table;
  undefine closing;
  undefine queue;
  undefine replay;
  undefine p1;
  undefine p2;
  undefine older;
end;


-- the P2 tag write owns its macro, so P0 issues for the other macro or a bubble
function port_free(pick: Pick): boolean;
var s: SetIndex;
begin
  if pick = PICK_BUBBLE | !writes_tag(p2) | VARIANT = NO_PORT_STALL then
    return true;
  endif;
  if pick = PICK_REPLAY then
    s := replay.set;
  else
    s := queue[pick].set;
  endif;
  return macro_of(s) != macro_of(p2.request.set);
end;

ruleset pick: Pick; lose_write: boolean do

  rule "cycle"
    may_issue(pick) & port_free(pick) & (!lose_write | VARIANT = NO_PORT_STALL)
  ==>
  begin
    cycle(pick, lose_write);
  end;

  ruleset s: SetIndex; t: Tag do
    rule "cycle with a lookup arriving"
      may_issue(pick) & port_free(pick) & (!lose_write | VARIANT = NO_PORT_STALL)
      & arrivals < BUDGET & exists q: QueueIndex do !queued(q) endexists
      & (s = 0 | t < OTHER_TAGS)
    ==>
    var r: Request;
    begin
      cycle(pick, lose_write);
      if exists q: QueueIndex do !queued(q) endexists then
        undefine r;
        r.kind := LOOKUP;
        r.set := s;
        r.tag := t;
        arrive(r);
      endif;
    end;

    rule "cycle with an entry completing"
      may_issue(pick) & port_free(pick) & (!lose_write | VARIANT = NO_PORT_STALL)
      & arrivals < BUDGET & exists q: QueueIndex do !queued(q) endexists
      & !isundefined(table[s][t]) & !closing[s][t]
    ==>
    var r: Request;
    begin
      cycle(pick, lose_write);
      if exists q: QueueIndex do !queued(q) endexists & !isundefined(table[s][t]) then
        undefine r;
        r.kind := COMPLETE;
        r.set := s;
        r.tag := t;
        arrive(r);
        closing[s][t] := true;
      endif;
    end;
  endruleset;

endruleset;


-- cases that the passing run must reach

cover "same-set lookup replayed behind a tag write"
  !isundefined(replay.kind);

cover "lookup waits one cycle for the tag port"
  writes_tag(p2) & queued(0) & isundefined(replay.kind)
  & macro_of(queue[0].set) = macro_of(p2.request.set) & queue[0].set != p2.request.set;

cover "P2 write forwarded into P1"
  writes_dir(p2) & !isundefined(p1.request.kind) & p2.dir.set = p1.request.set & !writes_tag(p2);

cover "one-cycle-older write forwarded into P1"
  !isundefined(older.set) & !isundefined(p1.request.kind) & older.set = p1.request.set;

cover "allocation over a valid way"
  writes_tag(p2) & directory[p2.request.set][0].valid & directory[p2.request.set][1].valid;

invariant "no directory or tag write is lost"
  forall s: SetIndex do
    (writes_dir(p2) & p2.request.set = s)
    | (same_dir(directory[s], golden_dir[s]) & same_tags(tag_macro[s], golden_tags[s]))
  endforall;
