-- ============================================================================
-- messages.m : request, commit and media messages of Bonaire-SRE
-- ============================================================================

-- Two slices, two lanes, two requests and two commit requests. Each slice has
-- one set with one way, so a second home page of a slice finds the set full.
-- Every slice holds two home pages. Its shadow page is page PAGES, and the
-- media frames start as the identity map. A value is the request id of the
-- store that wrote it, and 0 is the initial contents.
--
-- A slice looks up its queue head in one step and puts the command into its
-- media queue, so this model covers the messages and leaves the pipeline to
-- pipeline.m. The media controller applies a command when it is sent. The
-- core reset, ENABLE at 0 and the configuration registers are not modelled.

const
  SLICES        : 2;
  PAGES         : 2;
  WAYS          : 1;
  REQUESTS      : 2;
  COMMITS       : 2;
  CREDITS       : 2;
  MEDIA_CREDITS : 1;
  MEDIA_QUEUE   : 2;
  THRESHOLD     : 0;

  -- The slice reports cmt_done only after the last command of its walk has
  -- left the media queue. With false it reports at the end of the walk, and
  -- commit_done can come while the folding SWAP still waits for a credit.
  DONE_AFTER_SEND : true;

type
  SliceId   : 0..SLICES-1;
  PageId    : 0..PAGES-1;
  WayId     : 0..WAYS-1;
  MediaPage : 0..PAGES+WAYS-1;
  LaneId    : 0..1;
  RequestId : 1..REQUESTS;
  Value     : 0..REQUESTS;
  Count     : 0..REQUESTS;
  QueueSize : 0..CREDITS;
  MediaSize : 0..MEDIA_QUEUE;

  ItemKind  : enum { REQUEST, MARKER };
  Item : record
    kind  : ItemKind;
    id    : RequestId;
    bound : Count;
  end;

  CommandKind : enum { READ, WRITE, COPY, SWAP };
  Command : record
    kind   : CommandKind;
    page   : MediaPage;
    second : MediaPage;
    id     : RequestId;
    walk   : boolean;
  end;

  Entry : record
    valid      : boolean;
    page       : PageId;
    committing : boolean;
    newest     : RequestId;
  end;

  Lane : record
    valid : boolean;
    id    : RequestId;
  end;

  Slice : record
    queue        : array [0..CREDITS-1] of Item;
    count        : QueueSize;
    entry        : array [WayId] of Entry;
    walking      : boolean;
    marker_walk  : boolean;
    walk_bound   : Count;
    done_pending : boolean;
    media        : array [0..MEDIA_QUEUE-1] of Command;
    media_count  : MediaSize;
    media_credit : 0..MEDIA_CREDITS;
    last_taken   : Count;
    last_sent    : Count;
  end;

  Request : record
    slice    : SliceId;
    page     : PageId;
    store    : boolean;
    expected : Value;
    taken    : boolean;
  end;

var
  -- host and lanes
  issued        : Count;
  commits       : 0..COMMITS;
  answered      : 0..COMMITS;
  lane          : array [LaneId] of Lane;
  request       : array [RequestId] of Request;
  last_store    : array [SliceId] of array [PageId] of Value;
  at_commit     : array [1..COMMITS] of array [SliceId] of array [PageId] of Value;

  -- spine
  credit        : array [SliceId] of QueueSize;
  running       : boolean;
  sequence_host : 0..COMMITS;
  bound         : Count;
  waiting       : array [SliceId] of boolean;
  marker_ready  : array [SliceId] of boolean;
  held_host     : 0..COMMITS;
  held_early    : boolean;
  snapshot      : array [SliceId] of array [PageId] of Value;

  -- slices and media
  slice         : array [SliceId] of Slice;
  frame         : array [SliceId] of array [MediaPage] of MediaPage;
  memory        : array [SliceId] of array [MediaPage] of Value;
  latest_sent   : array [SliceId] of array [PageId] of Value;

  -- messages in flight
  credit_wire   : array [SliceId] of QueueSize;
  media_wire    : array [SliceId] of 0..MEDIA_CREDITS;
  early_wire    : array [SliceId] of 0..2;
  done_wire     : array [SliceId] of 0..1;
  commit_done   : 0..COMMITS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function shadow_page(way : WayId) : MediaPage;
begin
  return PAGES + way;
end;

function match_way(s : SliceId; page : PageId) : 0..WAYS;
begin
  for w : WayId do
    if slice[s].entry[w].valid & slice[s].entry[w].page = page then
      return w;
    end;
  end;
  return WAYS;
end;

function free_way(s : SliceId) : 0..WAYS;
begin
  for w : WayId do
    if !slice[s].entry[w].valid then
      return w;
    end;
  end;
  return WAYS;
end;

function committing_way(s : SliceId) : 0..WAYS;
begin
  for w : WayId do
    if slice[s].entry[w].valid & slice[s].entry[w].committing then
      return w;
    end;
  end;
  return WAYS;
end;

function walk_queued(s : SliceId) : boolean;
begin
  for i : 0..MEDIA_QUEUE-1 do
    if i < slice[s].media_count & slice[s].media[i].walk then
      return true;
    end;
  end;
  return false;
end;

function home_value(s : SliceId; page : PageId) : Value;
begin
  return memory[s][frame[s][page]];
end;

procedure start_sequence(host : 0..COMMITS);
begin
  running := true;
  sequence_host := host;
  bound := issued;
  for s : SliceId do
    waiting[s] := true;
    marker_ready[s] := true;
    for p : PageId do
      snapshot[s][p] := last_store[s][p];
    end;
  end;
end;

procedure change_epoch(s : SliceId; marker : boolean; walk_bound : Count);
begin
  assert committing_way(s) = WAYS "epoch change with committing entries left";
  for w : WayId do
    if slice[s].entry[w].valid then
      slice[s].entry[w].committing := true;
    end;
  end;
  slice[s].walking := true;
  slice[s].marker_walk := marker;
  slice[s].walk_bound := walk_bound;
end;

procedure pop_queue(s : SliceId);
begin
  for i : 0..CREDITS-1 do
    if i + 1 < slice[s].count then
      slice[s].queue[i] := slice[s].queue[i + 1];
    end;
  end;
  slice[s].count := slice[s].count - 1;
  undefine slice[s].queue[slice[s].count];
  credit_wire[s] := credit_wire[s] + 1;
end;

procedure push_command(s : SliceId; kind : CommandKind; page : MediaPage;
                       second : MediaPage; id : RequestId; walk : boolean);
var i : MediaSize;
begin
  assert slice[s].media_count < MEDIA_QUEUE "media queue overflow";
  i := slice[s].media_count;
  slice[s].media[i].kind := kind;
  slice[s].media[i].page := page;
  slice[s].media[i].second := second;
  if kind = READ | kind = WRITE then
    slice[s].media[i].id := id;
  else
    undefine slice[s].media[i].id;
  end;
  slice[s].media[i].walk := walk;
  slice[s].media_count := i + 1;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  issued := 0;
  commits := 0;
  answered := 0;
  for l : LaneId do
    lane[l].valid := false;
    undefine lane[l].id;
  end;
  for r : RequestId do
    undefine request[r];
  end;
  undefine at_commit;
  running := false;
  sequence_host := 0;
  bound := 0;
  held_host := 0;
  held_early := false;
  commit_done := 0;
  for s : SliceId do
    credit[s] := CREDITS;
    waiting[s] := false;
    marker_ready[s] := false;
    credit_wire[s] := 0;
    media_wire[s] := 0;
    early_wire[s] := 0;
    done_wire[s] := 0;
    undefine slice[s].queue;
    slice[s].count := 0;
    for w : WayId do
      slice[s].entry[w].valid := false;
      undefine slice[s].entry[w].page;
      undefine slice[s].entry[w].committing;
      undefine slice[s].entry[w].newest;
    end;
    slice[s].walking := false;
    undefine slice[s].walk_bound;
    undefine slice[s].marker_walk;
    slice[s].done_pending := false;
    undefine slice[s].media;
    slice[s].media_count := 0;
    slice[s].media_credit := MEDIA_CREDITS;
    slice[s].last_taken := 0;
    slice[s].last_sent := 0;
    for p : PageId do
      last_store[s][p] := 0;
      snapshot[s][p] := 0;
      latest_sent[s][p] := 0;
    end;
    for m : MediaPage do
      frame[s][m] := m;
      memory[s][m] := 0;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Host
-- ----------------------------------------------------------------------------

ruleset l : LaneId; s : SliceId; p : PageId; store : boolean do
  rule "host request"
    issued < REQUESTS & !lane[l].valid
  ==>
  var r : RequestId;
  begin
    r := issued + 1;
    issued := r;
    lane[l].valid := true;
    lane[l].id := r;
    request[r].slice := s;
    request[r].page := p;
    request[r].store := store;
    request[r].taken := false;
    if store then
      request[r].expected := r;
      last_store[s][p] := r;
    else
      request[r].expected := last_store[s][p];
    end;
  end;
end;

rule "host commit request"
  commits < COMMITS
==>
begin
  commits := commits + 1;
  for s : SliceId do
    for p : PageId do
      at_commit[commits][s][p] := last_store[s][p];
    end;
  end;
  if running then
    held_host := held_host + 1;
  else
    start_sequence(1);
  end;
end;

rule "host takes commit_done"
  commit_done > 0
==>
begin
  commit_done := commit_done - 1;
  assert answered <= commits "commit_done for a commit that was never requested";
end;

-- ----------------------------------------------------------------------------
-- Spine
-- ----------------------------------------------------------------------------

-- The oldest item for a slice goes first. A lane head waits while an older
-- request to the same slice is in the other lane, and the marker waits for
-- every request accepted before its sequence began.
ruleset l : LaneId do
  rule "spine sends request"
    lane[l].valid
    & credit[request[lane[l].id].slice] > 0
    & !(lane[1 - l].valid
        & request[lane[1 - l].id].slice = request[lane[l].id].slice
        & lane[1 - l].id < lane[l].id)
    & !(marker_ready[request[lane[l].id].slice] & bound < lane[l].id)
  ==>
  var s : SliceId; n : QueueSize;
  begin
    s := request[lane[l].id].slice;
    n := slice[s].count;
    assert n < CREDITS "request queue overflow";
    credit[s] := credit[s] - 1;
    slice[s].queue[n].kind := REQUEST;
    slice[s].queue[n].id := lane[l].id;
    undefine slice[s].queue[n].bound;
    slice[s].count := n + 1;
    lane[l].valid := false;
    undefine lane[l].id;
  end;
end;

ruleset s : SliceId do
  rule "spine sends marker"
    marker_ready[s] & credit[s] > 0
    & !exists l : LaneId do
         lane[l].valid & request[lane[l].id].slice = s & lane[l].id <= bound
       end
  ==>
  var n : QueueSize;
  begin
    n := slice[s].count;
    assert n < CREDITS "request queue overflow";
    credit[s] := credit[s] - 1;
    slice[s].queue[n].kind := MARKER;
    undefine slice[s].queue[n].id;
    slice[s].queue[n].bound := bound;
    slice[s].count := n + 1;
    marker_ready[s] := false;
  end;

  rule "spine takes credit"
    credit_wire[s] > 0
  ==>
  begin
    credit_wire[s] := credit_wire[s] - 1;
    assert credit[s] < CREDITS "request credit overflow";
    credit[s] := credit[s] + 1;
  end;

  rule "spine takes cmt_early"
    early_wire[s] > 0
  ==>
  begin
    early_wire[s] := early_wire[s] - 1;
    if running then
      held_early := true;
    else
      start_sequence(0);
    end;
  end;

  rule "spine takes cmt_done"
    done_wire[s] > 0
  ==>
  var host : 0..COMMITS;
  begin
    done_wire[s] := 0;
    assert running & waiting[s] & !marker_ready[s] "unexpected cmt_done";
    waiting[s] := false;
    if !exists t : SliceId do waiting[t] end then

      -- Every store accepted before the sequence began is home
      for t : SliceId do
        for p : PageId do
          assert home_value(t, p) = snapshot[t][p]
                 | (home_value(t, p) > snapshot[t][p]
                    & request[home_value(t, p)].slice = t
                    & request[home_value(t, p)].page = p)
                 "commit ended before a committed store reached its home page";
        end;
      end;

      -- Every store accepted before an answered commit request is home
      for c : 1..COMMITS do
        if c > answered & c <= answered + sequence_host then
          for t : SliceId do
            for p : PageId do
              assert home_value(t, p) = at_commit[c][t][p]
                     | (home_value(t, p) > at_commit[c][t][p]
                        & request[home_value(t, p)].slice = t
                        & request[home_value(t, p)].page = p)
                     "commit_done before a store of its epoch reached its home page";
            end;
          end;
          undefine at_commit[c];
        end;
      end;

      running := false;
      if sequence_host > 0 then
        answered := answered + sequence_host;
        commit_done := commit_done + 1;
      end;
      sequence_host := 0;
      if held_host > 0 | held_early then
        host := held_host;
        held_host := 0;
        held_early := false;
        start_sequence(host);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Slice
-- ----------------------------------------------------------------------------

ruleset s : SliceId do
  rule "slice takes marker"
    slice[s].count > 0 & slice[s].queue[0].kind = MARKER
    & !slice[s].walking & !slice[s].done_pending
  ==>
  begin
    assert slice[s].last_taken <= slice[s].queue[0].bound "marker behind a later request";
    assert !exists r : RequestId do
              r <= slice[s].queue[0].bound & request[r].slice = s & !request[r].taken
            end "marker ahead of an older request";
    change_epoch(s, true, slice[s].queue[0].bound);
    pop_queue(s);
  end;

  rule "slice reads"
    slice[s].count > 0 & slice[s].queue[0].kind = REQUEST
    & !request[slice[s].queue[0].id].store
    & slice[s].media_count < MEDIA_QUEUE
  ==>
  var r : RequestId; w : 0..WAYS;
  begin
    r := slice[s].queue[0].id;
    assert r > slice[s].last_taken "slice order";
    slice[s].last_taken := r;
    request[r].taken := true;
    w := match_way(s, request[r].page);
    if w < WAYS then
      push_command(s, READ, shadow_page(w), 0, r, false);
    else
      push_command(s, READ, request[r].page, 0, r, false);
    end;
    pop_queue(s);
  end;

  rule "slice stores"
    slice[s].count > 0 & slice[s].queue[0].kind = REQUEST
    & request[slice[s].queue[0].id].store
    & slice[s].media_count < MEDIA_QUEUE
    & (match_way(s, request[slice[s].queue[0].id].page) < WAYS
       -> !slice[s].entry[match_way(s, request[slice[s].queue[0].id].page)].committing)
    & (match_way(s, request[slice[s].queue[0].id].page) = WAYS -> free_way(s) < WAYS)
  ==>
  var r : RequestId; w : 0..WAYS;
  begin
    r := slice[s].queue[0].id;
    assert r > slice[s].last_taken "slice order";
    slice[s].last_taken := r;
    request[r].taken := true;
    w := match_way(s, request[r].page);
    if w = WAYS then
      w := free_way(s);
      slice[s].entry[w].valid := true;
      slice[s].entry[w].page := request[r].page;
      slice[s].entry[w].committing := false;
    end;
    slice[s].entry[w].newest := r;
    push_command(s, WRITE, shadow_page(w), 0, r, false);
    pop_queue(s);
  end;

  rule "slice starts early walk"
    slice[s].count > 0 & slice[s].queue[0].kind = REQUEST
    & request[slice[s].queue[0].id].store
    & match_way(s, request[slice[s].queue[0].id].page) = WAYS
    & free_way(s) = WAYS
    & !slice[s].walking
  ==>
  begin
    change_epoch(s, false, slice[s].queue[0].id - 1);
    assert early_wire[s] < 2 "cmt_early overflow";
    early_wire[s] := early_wire[s] + 1;
  end;

  rule "walker folds entry"
    slice[s].walking & committing_way(s) < WAYS
    & slice[s].media_count < MEDIA_QUEUE
  ==>
  var w : WayId; home : PageId;
  begin
    w := committing_way(s);
    home := slice[s].entry[w].page;
    assert slice[s].entry[w].newest <= slice[s].walk_bound
           "commit carries a store accepted after it began";
    if 1 <= THRESHOLD then
      push_command(s, COPY, shadow_page(w), home, 1, true);
    else
      push_command(s, SWAP, home, shadow_page(w), 1, true);
    end;
    slice[s].entry[w].valid := false;
    undefine slice[s].entry[w].page;
    undefine slice[s].entry[w].committing;
    undefine slice[s].entry[w].newest;
  end;

  rule "walk ends"
    slice[s].walking & committing_way(s) = WAYS
  ==>
  begin
    slice[s].walking := false;
    if slice[s].marker_walk then
      if DONE_AFTER_SEND then
        slice[s].done_pending := true;
      else
        done_wire[s] := 1;
      end;
    end;
    undefine slice[s].marker_walk;
    undefine slice[s].walk_bound;
  end;

  rule "slice reports cmt_done"
    slice[s].done_pending & !walk_queued(s)
  ==>
  begin
    slice[s].done_pending := false;
    assert done_wire[s] = 0 "cmt_done overflow";
    done_wire[s] := 1;
  end;

  -- --------------------------------------------------------------------------
  -- Media channel and controller
  -- --------------------------------------------------------------------------

  rule "slice sends media command"
    slice[s].media_count > 0 & slice[s].media_credit > 0
  ==>
  var command : Command; old : Value;
  begin
    command := slice[s].media[0];
    for i : 0..MEDIA_QUEUE-1 do
      if i + 1 < slice[s].media_count then
        slice[s].media[i] := slice[s].media[i + 1];
      end;
    end;
    slice[s].media_count := slice[s].media_count - 1;
    undefine slice[s].media[slice[s].media_count];
    slice[s].media_credit := slice[s].media_credit - 1;
    media_wire[s] := media_wire[s] + 1;

    switch command.kind
    case READ:
      assert command.id > slice[s].last_sent "media order";
      slice[s].last_sent := command.id;
      assert memory[s][frame[s][command.page]] = request[command.id].expected
             "read returns stale data";
    case WRITE:
      assert command.id > slice[s].last_sent "media order";
      slice[s].last_sent := command.id;

      -- A shadow frame must not be overwritten while it holds the only copy
      -- of the latest value of another page
      old := memory[s][frame[s][command.page]];
      if old > 0 then
        assert request[old].page = request[command.id].page
               | latest_sent[s][request[old].page] != old
               | home_value(s, request[old].page) = old
               "shadow slot taken while it holds unfolded data";
      end;
      memory[s][frame[s][command.page]] := command.id;
      latest_sent[s][request[command.id].page] := command.id;
    case COPY:
      memory[s][frame[s][command.second]] := memory[s][frame[s][command.page]];
    case SWAP:
      old := frame[s][command.page];
      frame[s][command.page] := frame[s][command.second];
      frame[s][command.second] := old;
    end;
  end;

  rule "media returns credit"
    media_wire[s] > 0
  ==>
  begin
    media_wire[s] := media_wire[s] - 1;
    assert slice[s].media_credit < MEDIA_CREDITS "media credit overflow";
    slice[s].media_credit := slice[s].media_credit + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- End of the run
-- ----------------------------------------------------------------------------

function quiet() : boolean;
begin
  return issued = REQUESTS & commits = COMMITS & commit_done = 0
         & !running & held_host = 0 & !held_early
         & forall l : LaneId do !lane[l].valid end
         & forall s : SliceId do
             slice[s].count = 0 & !slice[s].walking & !slice[s].done_pending
             & slice[s].media_count = 0 & credit_wire[s] = 0 & media_wire[s] = 0
             & early_wire[s] = 0 & done_wire[s] = 0 & !marker_ready[s]
           end;
end;

rule "finished"
  quiet()
==>
begin
end;

invariant "every commit request answered at the end"
  quiet() -> answered = commits;

invariant "one owner per shadow slot"
  forall s : SliceId do
    forall w : WayId do
      forall v : WayId do
        (w != v & slice[s].entry[w].valid & slice[s].entry[v].valid)
          -> slice[s].entry[w].page != slice[s].entry[v].page
      end
    end
  end;

liveness "every state can finish"
  quiet();
