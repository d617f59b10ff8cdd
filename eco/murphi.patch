diff -ruN a/murphi/messages.m b/murphi/messages.m
--- a/murphi/messages.m
+++ b/murphi/messages.m
@@ -10,15 +10,25 @@
 --
 -- A slice looks up its queue head in one step and puts the command into its
 -- media queue, so this model covers the messages and leaves the pipeline to
--- pipeline.m. The media controller applies a command when it is sent. The
--- core reset, ENABLE at 0 and the configuration registers are not modelled.
+-- pipeline.m. The media controller applies a command when it is sent. ENABLE
+-- at 0 and the configuration registers are not modelled.
+--
+-- Software makes one COMMIT write with START set, which the register file
+-- turns into a software commit request. One core reset may come once that
+-- request has been made and every request word has left the host. It keeps the
+-- media frames and their contents, since the media controller has carried out
+-- every command sent, and drops everything else. A write that was not answered
+-- when the reset came is made again after it. One host commit request and
+-- these bounds keep the run within five minutes.
 
 const
   SLICES        : 2;
   PAGES         : 2;
   WAYS          : 1;
   REQUESTS      : 2;
-  COMMITS       : 2;
+  COMMITS       : 1;
+  SOFT_COMMITS  : 1;
+  RESETS        : 1;
   CREDITS       : 2;
   MEDIA_CREDITS : 1;
   MEDIA_QUEUE   : 2;
@@ -102,15 +112,23 @@
   last_store    : array [SliceId] of array [PageId] of Value;
   at_commit     : array [1..COMMITS] of array [SliceId] of array [PageId] of Value;
 
+  -- software and resets
+  soft_writes   : 0..SOFT_COMMITS;
+  soft_again    : boolean;
+  resets        : 0..RESETS;
+
   -- spine
   credit        : array [SliceId] of QueueSize;
   running       : boolean;
   sequence_host : 0..COMMITS;
+  sequence_done : boolean;
+  sequence_early: boolean;
   bound         : Count;
   waiting       : array [SliceId] of boolean;
   marker_ready  : array [SliceId] of boolean;
   held_host     : 0..COMMITS;
   held_early    : boolean;
+  held_soft     : boolean;
   snapshot      : array [SliceId] of array [PageId] of Value;
 
   -- slices and media
@@ -126,6 +144,13 @@
   done_wire     : array [SliceId] of 0..1;
   commit_done   : 0..COMMITS;
 
+  -- starters as the requests made them, for the invariants
+  host_unstarted : 0..COMMITS;
+  host_started   : boolean;
+  done_owed      : 0..COMMITS;
+  soft_pending   : boolean;
+  soft_started   : boolean;
+
 -- ----------------------------------------------------------------------------
 -- Helpers
 -- ----------------------------------------------------------------------------
@@ -180,10 +205,17 @@
   return memory[s][frame[s][page]];
 end;
 
-procedure start_sequence(host : 0..COMMITS);
+procedure start_sequence(host : 0..COMMITS; soft : boolean);
 begin
   running := true;
   sequence_host := host;
+  sequence_done := host > 0;
+  sequence_early := host = 0 & !soft;
+  host_started := host_unstarted > 0;
+  host_unstarted := 0;
+  if soft_pending then
+    soft_started := true;
+  end;
   bound := issued;
   for s : SliceId do
     waiting[s] := true;
@@ -254,12 +286,23 @@
     undefine request[r];
   end;
   undefine at_commit;
+  soft_writes := 0;
+  soft_again := false;
+  resets := 0;
   running := false;
   sequence_host := 0;
+  sequence_done := false;
+  sequence_early := false;
   bound := 0;
   held_host := 0;
   held_early := false;
+  held_soft := false;
   commit_done := 0;
+  host_unstarted := 0;
+  host_started := false;
+  done_owed := 0;
+  soft_pending := false;
+  soft_started := false;
   for s : SliceId do
     credit[s] := CREDITS;
     waiting[s] := false;
@@ -334,10 +377,11 @@
       at_commit[commits][s][p] := last_store[s][p];
     end;
   end;
+  host_unstarted := host_unstarted + 1;
   if running then
     held_host := held_host + 1;
   else
-    start_sequence(1);
+    start_sequence(1, false);
   end;
 end;
 
@@ -347,6 +391,114 @@
 begin
   commit_done := commit_done - 1;
   assert answered <= commits "commit_done for a commit that was never requested";
+  done_owed := done_owed - 1;
+end;
+
+-- ----------------------------------------------------------------------------
+-- Software, register file and resets
+-- ----------------------------------------------------------------------------
+
+procedure make_commit_write();
+begin
+  soft_pending := true;
+  soft_started := false;
+  if running then
+    held_soft := true;
+  else
+    start_sequence(0, true);
+  end;
+end;
+
+rule "register file makes COMMIT write"
+  soft_writes < SOFT_COMMITS
+==>
+begin
+  soft_writes := soft_writes + 1;
+  make_commit_write();
+end;
+
+rule "register file makes COMMIT write again"
+  soft_again
+==>
+begin
+  soft_again := false;
+  make_commit_write();
+end;
+
+-- The write response is not a step of its own. With one write and one reset,
+-- whether the response had come is chosen at the reset.
+ruleset responded : boolean do
+  rule "core reset"
+    resets < RESETS & issued = REQUESTS & soft_writes = SOFT_COMMITS
+    & (soft_pending | !responded)
+  ==>
+  begin
+    resets := resets + 1;
+
+    -- Host side: words in flight dropped, commit requests unanswered
+    for l : LaneId do
+      lane[l].valid := false;
+      undefine lane[l].id;
+    end;
+    for r : RequestId do
+      if r <= issued then
+        request[r].taken := true;
+      end;
+    end;
+    undefine at_commit;
+    answered := commits;
+    commit_done := 0;
+
+    -- The slave keeps an unanswered write and makes it again
+    soft_again := !responded;
+
+    -- Spine
+    running := false;
+    sequence_host := 0;
+    sequence_done := false;
+    sequence_early := false;
+    bound := issued;
+    held_host := 0;
+    held_early := false;
+    held_soft := false;
+    host_unstarted := 0;
+    host_started := false;
+    done_owed := 0;
+    soft_pending := false;
+    soft_started := false;
+
+    -- Slices restart with empty tables, reads go home
+    for s : SliceId do
+      credit[s] := CREDITS;
+      waiting[s] := false;
+      marker_ready[s] := false;
+      credit_wire[s] := 0;
+      media_wire[s] := 0;
+      early_wire[s] := 0;
+      done_wire[s] := 0;
+      undefine slice[s].queue;
+      slice[s].count := 0;
+      for w : WayId do
+        slice[s].entry[w].valid := false;
+        undefine slice[s].entry[w].page;
+        undefine slice[s].entry[w].committing;
+        undefine slice[s].entry[w].newest;
+      end;
+      slice[s].walking := false;
+      undefine slice[s].walk_bound;
+      undefine slice[s].marker_walk;
+      slice[s].done_pending := false;
+      undefine slice[s].media;
+      slice[s].media_count := 0;
+      slice[s].media_credit := MEDIA_CREDITS;
+      slice[s].last_taken := issued;
+      slice[s].last_sent := issued;
+      for p : PageId do
+        last_store[s][p] := home_value(s, p);
+        latest_sent[s][p] := home_value(s, p);
+      end;
+    end;
+  end;
 end;
 
 -- ----------------------------------------------------------------------------
@@ -416,14 +568,14 @@
     if running then
       held_early := true;
     else
-      start_sequence(0);
+      start_sequence(0, false);
     end;
   end;
 
   rule "spine takes cmt_done"
     done_wire[s] > 0
   ==>
-  var host : 0..COMMITS;
+  var host : 0..COMMITS; soft : boolean;
   begin
     done_wire[s] := 0;
     assert running & waiting[s] & !marker_ready[s] "unexpected cmt_done";
@@ -458,16 +610,28 @@
       end;
 
       running := false;
-      if sequence_host > 0 then
-        answered := answered + sequence_host;
+      answered := answered + sequence_host;
+      if sequence_done then
         commit_done := commit_done + 1;
       end;
+      if host_started then
+        done_owed := done_owed + 1;
+      end;
+      if soft_started then
+        soft_pending := false;
+      end;
       sequence_host := 0;
-      if held_host > 0 | held_early then
+      sequence_done := false;
+      sequence_early := false;
+      host_started := false;
+      soft_started := false;
+      if held_host > 0 | held_early | held_soft then
         host := held_host;
+        soft := held_soft;
         held_host := 0;
         held_early := false;
-        start_sequence(host);
+        held_soft := false;
+        start_sequence(host, soft);
       end;
     end;
   end;
@@ -663,7 +827,8 @@
 function quiet() : boolean;
 begin
   return issued = REQUESTS & commits = COMMITS & commit_done = 0
-         & !running & held_host = 0 & !held_early
+         & soft_writes = SOFT_COMMITS & !soft_again
+         & !running & held_host = 0 & !held_early & !held_soft
          & forall l : LaneId do !lane[l].valid end
          & forall s : SliceId do
              slice[s].count = 0 & !slice[s].walking & !slice[s].done_pending
@@ -681,6 +846,18 @@
 invariant "every commit request answered at the end"
   quiet() -> answered = commits;
 
+invariant "commit_done only for a sequence with a commit_req among its starters"
+  commit_done = done_owed;
+
+invariant "EARLY_COUNT only for a sequence that cmt_early alone started"
+  running -> sequence_early = (!host_started & !soft_started);
+
+invariant "software commit held only until a sequence starts"
+  held_soft -> soft_pending & !soft_started;
+
+invariant "every software commit request gets a sequence"
+  quiet() -> !soft_pending;
+
 invariant "one owner per shadow slot"
   forall s : SliceId do
     forall w : WayId do
