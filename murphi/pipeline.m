-- ============================================================================
-- pipeline.m : slice request pipeline, page table and walker, cycle by cycle
-- ============================================================================

-- One slice with one set, two ways, two lines per page and two home pages.
-- Every rule is one clock cycle, and the rulesets choose what arrives at the
-- slice port and whether a media credit returns. Values are request ids, and 0
-- is the initial contents. Home pages are media pages 0 and 1, and the shadow
-- page of way W is page 2 + W.
--
-- With two home pages in two ways a set is never full, so the full-set stall
-- and the early walk are left to messages.m. One marker is sent, and the core
-- reset and ENABLE at 0 are not modelled.

const
  WAYS          : 2;
  LINES         : 2;
  PAGES         : 2;
  REQUESTS      : 4;
  QUEUE_DEPTH   : 2;

  -- One place more than the requests that can hold a place behind a store that
  -- waits for the walker. With one place less the walker starves.
  MEDIA_QUEUE   : 4;
  MEDIA_CREDITS : 1;
  THRESHOLD     : 1;

  -- A request that has read its set and then waits, at way select or behind
  -- a request that waits there, reads the set again before it decides. With
  -- false only the two older requests and the walker entry are bypassed.
  READ_AGAIN : true;

  -- The walker puts a command into the media queue only in a cycle in which no
  -- request leaves way select. A request that has left way select was steered
  -- by the entry as it was, so its command must come before the last command
  -- of that entry. With false the walker never waits for requests.
  WALKER_YIELDS : true;

type
  WayId     : 0..WAYS-1;
  LineId    : 0..LINES-1;
  PageId    : 0..PAGES-1;
  MediaPage : 0..PAGES+WAYS-1;
  RequestId : 1..REQUESTS;
  Value     : 0..REQUESTS;
  Count     : 0..REQUESTS;
  LineSet   : array [LineId] of boolean;

  Entry : record
    valid : boolean;
    page  : PageId;
    epoch : boolean;
    lines : LineSet;
  end;
  Word : array [WayId] of Entry;

  Item : record
    valid  : boolean;
    marker : boolean;
    id     : RequestId;
  end;

  -- Stage register: a request with its epoch, SRAM word and decision
  Stage : record
    valid  : boolean;
    id     : RequestId;
    epoch  : boolean;
    older  : boolean;
    fresh  : boolean;
    word   : Word;
    write  : boolean;
    way    : WayId;
    entry  : Entry;
    page   : MediaPage;
  end;

  CommandKind : enum { READ, WRITE, COPY, SWAP };
  Command : record
    kind   : CommandKind;
    line   : LineId;
    page   : MediaPage;
    second : MediaPage;
    id     : RequestId;
    walk   : boolean;
  end;

  WalkPhase : enum { IDLE, STARTING, LOOKUP, FOLDING, CLEARING, ENDING };

  Request : record
    store    : boolean;
    page     : PageId;
    line     : LineId;
    expected : Value;
  end;

var
  -- stream
  arrived      : Count;
  markers      : 0..1;
  port         : Item;
  queue        : array [0..QUEUE_DEPTH-1] of Item;
  queue_count  : 0..QUEUE_DEPTH;
  request      : array [RequestId] of Request;
  last_store   : array [PageId] of array [LineId] of Value;

  -- pipeline and tables
  s1, s2, s3, s4, s5 : Stage;
  sram         : Word;
  epoch        : boolean;
  turn         : 0..3;

  -- walker
  phase        : WalkPhase;
  walk_way     : WayId;
  walk_step    : 0..LINES;
  held         : Word;
  done_way     : 0..WAYS;
  cmt_done     : boolean;

  -- media queue, channel and controller
  media        : array [0..MEDIA_QUEUE-1] of Command;
  media_count  : 0..MEDIA_QUEUE;
  reserved     : 0..MEDIA_QUEUE;
  media_credit : 0..MEDIA_CREDITS;
  media_busy   : 0..MEDIA_CREDITS;
  last_sent    : Count;
  frame        : array [MediaPage] of MediaPage;
  memory       : array [MediaPage] of array [LineId] of Value;
  latest_sent  : array [PageId] of array [LineId] of Value;
  at_marker    : array [PageId] of array [LineId] of Value;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_stage(var stage : Stage);
begin
  stage.valid := false;
  undefine stage.id;
  undefine stage.epoch;
  undefine stage.older;
  undefine stage.fresh;
  undefine stage.word;
  undefine stage.write;
  undefine stage.way;
  undefine stage.entry;
  undefine stage.page;
end;

function shadow_page(way : WayId) : MediaPage;
begin
  return PAGES + way;
end;

function line_count(entry : Entry) : 0..LINES;
var n : 0..LINES;
begin
  n := 0;
  for l : LineId do
    if entry.lines[l] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- SRAM word seen at way select: the word read in stage 2 with the ways
-- written by the two older requests in place. A read also takes the walker
-- entry as cleared once its last command is queued. A store sees that entry
-- until the clear is written, so no new entry can be overwritten by the clear.
function view(stage : Stage; read : boolean) : Word;
var word : Word;
begin
  word := stage.word;
  if s5.valid & s5.write then
    word[s5.way] := s5.entry;
  end;
  if s4.valid & s4.write then
    word[s4.way] := s4.entry;
  end;
  if read & done_way < WAYS then
    word[done_way].valid := false;
    undefine word[done_way].page;
    undefine word[done_way].epoch;
    undefine word[done_way].lines;
  end;
  return word;
end;

-- Entries as they will be once every issued way write is done
function truth() : Word;
var word : Word;
begin
  word := sram;
  if s5.valid & s5.write then
    word[s5.way] := s5.entry;
  end;
  if s4.valid & s4.write then
    word[s4.way] := s4.entry;
  end;
  return word;
end;

function match_way(word : Word; page : PageId) : 0..WAYS;
begin
  for w : WayId do
    if word[w].valid & word[w].page = page then
      return w;
    end;
  end;
  return WAYS;
end;

function free_way(word : Word) : 0..WAYS;
begin
  for w : WayId do
    if !word[w].valid then
      return w;
    end;
  end;
  return WAYS;
end;

-- A store waits while its page has an entry of the other epoch
function waits(stage : Stage) : boolean;
var word : Word; w : 0..WAYS;
begin
  if !request[stage.id].store then
    return false;
  end;
  word := view(stage, false);
  w := match_way(word, request[stage.id].page);
  return w < WAYS & word[w].epoch != stage.epoch;
end;

-- Way select, home or shadow decision and page-table update
procedure decide(var stage : Stage);
var word : Word; w : 0..WAYS; r : RequestId; truth_word : Word;
begin
  r := stage.id;
  word := view(stage, !request[stage.id].store);
  w := match_way(word, request[r].page);
  stage.write := false;
  undefine stage.way;
  undefine stage.entry;
  if !request[r].store then
    if w < WAYS & word[w].lines[request[r].line] then
      stage.page := shadow_page(w);
    else
      stage.page := request[r].page;
    end;
    return;
  end;

  if w = WAYS then
    w := free_way(word);
    assert w < WAYS "store finds no free way";
    truth_word := truth();
    assert !truth_word[w].valid "new entry on a way in use";
    for v : WayId do
      assert v >= w | truth_word[v].valid "new entry not in the lowest free way";
    end;
    word[w].valid := true;
    word[w].page := request[r].page;
    word[w].epoch := stage.epoch;
    for l : LineId do
      word[w].lines[l] := false;
    end;
  end;
  stage.page := shadow_page(w);
  if !word[w].lines[request[r].line] then
    word[w].lines[request[r].line] := true;
    stage.write := true;
    stage.way := w;
    stage.entry := word[w];
  end;
end;

procedure push_command(kind : CommandKind; line : LineId; page : MediaPage;
                       second : MediaPage; id : Value; walk : boolean);
var i : 0..MEDIA_QUEUE;
begin
  assert media_count < MEDIA_QUEUE "media queue overflow";
  i := media_count;
  media[i].kind := kind;
  media[i].line := line;
  media[i].page := page;
  media[i].second := second;
  if kind = READ | kind = WRITE then
    media[i].id := id;
  else
    undefine media[i].id;
  end;
  media[i].walk := walk;
  media_count := i + 1;
end;

function home_value(page : PageId; line : LineId) : Value;
begin
  return memory[frame[page]][line];
end;

function walk_queued() : boolean;
begin
  for i : 0..MEDIA_QUEUE-1 do
    if i < media_count & media[i].walk then
      return true;
    end;
  end;
  return false;
end;

-- Walker command number `step` of the held entry of `way`
procedure fold_command(way : WayId; step : 0..LINES; var last : boolean);
var entry : Entry; n : 0..LINES; home : PageId;
begin
  entry := held[way];
  home := entry.page;
  n := 0;
  last := false;
  if line_count(entry) <= THRESHOLD then
    for l : LineId do
      if entry.lines[l] then
        if n = step then
          push_command(COPY, l, shadow_page(way), home, 0, true);
          last := n + 1 = line_count(entry);
        end;
        n := n + 1;
      end;
    end;
  else
    for l : LineId do
      if !entry.lines[l] then
        if n = step then
          push_command(COPY, l, home, shadow_page(way), 0, true);
        end;
        n := n + 1;
      end;
    end;
    if n = step then
      push_command(SWAP, 0, home, shadow_page(way), 0, true);
      last := true;
    end;
  end;
end;

function committing(way : WayId) : boolean;
begin
  return held[way].valid & held[way].epoch != epoch;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  arrived := 0;
  markers := 0;
  port.valid := false;
  undefine port.marker;
  undefine port.id;
  undefine queue;
  queue_count := 0;
  undefine request;
  for p : PageId do
    for l : LineId do
      last_store[p][l] := 0;
      latest_sent[p][l] := 0;
      at_marker[p][l] := 0;
    end;
  end;
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  clear_stage(s5);
  for w : WayId do
    sram[w].valid := false;
    undefine sram[w].page;
    undefine sram[w].epoch;
    undefine sram[w].lines;
  end;
  epoch := false;
  turn := 0;
  phase := IDLE;
  undefine walk_way;
  undefine walk_step;
  undefine held;
  done_way := WAYS;
  cmt_done := false;
  undefine media;
  media_count := 0;
  reserved := 0;
  media_credit := MEDIA_CREDITS;
  media_busy := 0;
  last_sent := 0;
  for m : MediaPage do
    frame[m] := m;
    for l : LineId do
      memory[m][l] := 0;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

-- arrival 0 is an idle port, 1 a request and 2 a marker
ruleset arrival : 0..2; store : boolean; page : PageId; line : LineId; credit : boolean do
  rule "clock"
    (arrival != 1 -> (!store & page = 0 & line = 0))
    & (arrival = 1 -> arrived < REQUESTS)
    & (arrival = 2 -> markers = 0)
    & (arrival != 0 -> queue_count + (port.valid ? 1 : 0) < QUEUE_DEPTH)
    & (credit -> media_busy > 0)
  ==>
  var
    command   : Command;
    old       : Value;
    port_used : boolean;
    s3_leaves : boolean;
    s3_waits  : boolean;
    s2_leaves : boolean;
    s1_leaves : boolean;
    walker    : boolean;
    last      : boolean;
    r         : RequestId;
  begin

    -- Way select sees the tables as they stand at the start of the cycle
    s3_waits := s3.valid & s3.fresh & waits(s3);
    s3_leaves := s3.valid & s3.fresh & !s3_waits;
    if s3_leaves then
      decide(s3);
    end;

    -- Media channel and controller
    if credit then
      media_busy := media_busy - 1;
      assert media_credit < MEDIA_CREDITS "media credit overflow";
      media_credit := media_credit + 1;
    end;
    if media_count > 0 & media_credit > 0 then
      command := media[0];
      for i : 0..MEDIA_QUEUE-1 do
        if i + 1 < media_count then
          media[i] := media[i + 1];
        end;
      end;
      media_count := media_count - 1;
      undefine media[media_count];
      media_credit := media_credit - 1;
      media_busy := media_busy + 1;
      switch command.kind
      case READ:
        assert command.id > last_sent "media order";
        last_sent := command.id;
        assert memory[frame[command.page]][command.line] = request[command.id].expected
               "read returns stale data";
      case WRITE:
        assert command.id > last_sent "media order";
        last_sent := command.id;

        -- A shadow frame must not be overwritten while it holds the only copy
        -- of the latest value of another page
        old := memory[frame[command.page]][command.line];
        if old > 0 then
          assert request[old].page = request[command.id].page
                 | latest_sent[request[old].page][command.line] != old
                 | home_value(request[old].page, command.line) = old
                 "shadow slot taken while it holds unfolded data";
        end;
        memory[frame[command.page]][command.line] := command.id;
        latest_sent[request[command.id].page][command.line] := command.id;
      case COPY:
        memory[frame[command.second]][command.line] := memory[frame[command.page]][command.line];
      case SWAP:
        old := frame[command.page];
        frame[command.page] := frame[command.second];
        frame[command.second] := old;
      end;
    end;

    -- SRAM port: the way write of stage 5, then the walker on its fourth
    -- waiting cycle, then the reads of way select and stage 2, then the
    -- walker in an idle lookup cycle
    port_used := s5.valid & s5.write;
    if port_used then
      sram[s5.way] := s5.entry;
    end;
    walker := !port_used & (phase = LOOKUP | phase = CLEARING)
              & (turn = 3 | !((s3.valid & !s3.fresh) | (s2.valid & !s2.fresh)));
    if walker then
      port_used := true;
      turn := 0;
      if phase = LOOKUP then
        held := sram;
        walk_way := 0;
        walk_step := 0;
        phase := FOLDING;
      else
        sram[walk_way].valid := false;
        undefine sram[walk_way].page;
        undefine sram[walk_way].epoch;
        undefine sram[walk_way].lines;
        done_way := WAYS;
        phase := FOLDING;
        walk_step := LINES;
      end;
    elsif (phase = LOOKUP | phase = CLEARING) & turn < 3 then
      turn := turn + 1;
    end;
    if !port_used & s3.valid & !s3.fresh then
      s3.word := sram;
      s3.fresh := true;
      port_used := true;
    end;
    if !port_used & s2.valid & !s2.fresh then
      s2.word := sram;
      s2.fresh := true;
      port_used := true;
    end;

    -- Stage 4: command into its reserved media queue place
    if s4.valid then
      r := s4.id;
      if request[r].store then
        push_command(WRITE, request[r].line, s4.page, 0, r, false);
      else
        push_command(READ, request[r].line, s4.page, 0, r, false);
      end;
      reserved := reserved - 1;
    end;

    -- Walker: one command per cycle after the request command of the cycle.
    -- walk_step LINES marks a way that is finished.
    if phase = FOLDING & walk_step = LINES then
      undefine held[walk_way];
      if walk_way = WAYS - 1 then
        phase := ENDING;
        undefine walk_way;
        undefine walk_step;
        undefine held;
      else
        walk_way := walk_way + 1;
        walk_step := 0;
      end;
    end;
    if phase = FOLDING then
      if !committing(walk_way) then
        walk_step := LINES;
      elsif media_count + reserved < MEDIA_QUEUE & !(WALKER_YIELDS & s3_leaves) then
        fold_command(walk_way, walk_step, last);
        if last then
          done_way := walk_way;
          phase := CLEARING;
        else
          walk_step := walk_step + 1;
        end;
      end;
    end;

    -- cmt_done once the last walker command has left the media queue. The
    -- home pages hold exactly the stores accepted before the marker.
    if phase = ENDING & !walk_queued() then
      for p : PageId do
        for l : LineId do
          assert home_value(p, l) = at_marker[p][l]
                 "walk ended without exactly the stores ahead of the marker at home";
        end;
      end;
      phase := IDLE;
      cmt_done := true;
    end;

    -- Stage moves
    s2_leaves := s2.valid & s2.fresh & (!s3.valid | s3_leaves);
    s1_leaves := s1.valid & (!s2.valid | s2_leaves);

    s5 := s4;
    if s5.valid & !s5.write then
      clear_stage(s5);
    end;
    if s3_leaves then
      s4 := s3;
      undefine s4.word;
      undefine s4.fresh;
      clear_stage(s3);
    else
      clear_stage(s4);
    end;
    if READ_AGAIN & s3_waits then
      s3.fresh := false;
      undefine s3.word;
    end;
    if s2_leaves then
      s3 := s2;
      clear_stage(s2);
    elsif READ_AGAIN & s2.valid & s2.fresh then
      s2.fresh := false;
      undefine s2.word;
    end;
    if s1_leaves then
      s2 := s1;
      clear_stage(s1);
    end;

    -- Walker starts once every request ahead of the marker has written
    if phase = STARTING
       & !(s2.valid & s2.older) & !(s3.valid & s3.older)
       & !(s4.valid & s4.older) & !(s5.valid & s5.older) then
      phase := LOOKUP;
      turn := 0;
    end;

    -- Stage 1: a request enters with a reserved media queue place. A marker
    -- changes the epoch when it leaves the queue and the walker is idle.
    if queue_count > 0 & !s1.valid then
      if queue[0].marker then
        if phase = IDLE then
          epoch := !epoch;
          phase := STARTING;
          turn := 0;
          if s2.valid then s2.older := true; end;
          if s3.valid then s3.older := true; end;
          if s4.valid then s4.older := true; end;
          if s5.valid then s5.older := true; end;
          for i : 0..QUEUE_DEPTH-1 do
            if i + 1 < queue_count then
              queue[i] := queue[i + 1];
            end;
          end;
          queue_count := queue_count - 1;
          undefine queue[queue_count];
        end;
      elsif media_count + reserved < MEDIA_QUEUE then
        reserved := reserved + 1;
        s1.valid := true;
        s1.id := queue[0].id;
        s1.epoch := epoch;
        s1.older := false;
        s1.fresh := false;
        for i : 0..QUEUE_DEPTH-1 do
          if i + 1 < queue_count then
            queue[i] := queue[i + 1];
          end;
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
      end;
    end;

    -- Port register into the request queue
    if port.valid then
      queue[queue_count] := port;
      queue_count := queue_count + 1;
    end;
    port.valid := arrival != 0;
    if arrival = 1 then
      r := arrived + 1;
      arrived := r;
      port.marker := false;
      port.id := r;
      request[r].store := store;
      request[r].page := page;
      request[r].line := line;
      if store then
        request[r].expected := r;
        last_store[page][line] := r;
      else
        request[r].expected := last_store[page][line];
      end;
    elsif arrival = 2 then
      markers := 1;
      port.marker := true;
      undefine port.id;
      at_marker := last_store;
    else
      undefine port.marker;
      undefine port.id;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function quiet() : boolean;
begin
  return arrived = REQUESTS & markers = 1 & !port.valid & queue_count = 0
         & !s1.valid & !s2.valid & !s3.valid & !s4.valid & !s5.valid
         & phase = IDLE & media_count = 0 & media_busy = 0;
end;

rule "finished"
  quiet()
==>
begin
end;

invariant "one owner per shadow slot"
  forall v : WayId do
    forall w : WayId do
      (v != w & sram[v].valid & sram[w].valid) -> sram[v].page != sram[w].page
    end
  end;

invariant "cmt_done for the marker"
  quiet() -> cmt_done;

liveness "every state can finish"
  quiet();
