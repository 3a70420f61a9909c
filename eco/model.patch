diff --git a/model/README.rst b/model/README.rst
index a2235a9..619abea 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -48,6 +48,38 @@ allows such a take and counts any other stale take as an error. The 6-bit count
 needs 64 recycles while a response is still on its way, and a timeout, which carries only two
 count bits, enters the tracker after at most one other event in round-robin order.
 
+Quiesce
+-------
+
+Two more runs of the message model, ``messages_quiesce`` and ``messages_drain``, add quiesce. The
+model holds QUIESCE as the core sees it, the STATUS bit 4 register, and the number of accepted host
+enqueues whose descriptors have not yet left on TX or completion. QUIESCE is set and cleared by
+rules at any time, no host enqueue is accepted while it is set, and a core reset clears it.
+QUIESCED rises by a rule of its own once its terms hold: QUIESCE set, every descriptor free and no
+accepted enqueue outstanding. The seven-cycle hold is left out, because acceptance and counting are
+one step here. In these runs the error of a live connection may be retryable, so a connected
+destination with an empty chain can reconnect after QUIESCED (design review, H1).
+
+The quiesce run checks that QUIESCED is set only under QUIESCE, that it implies every descriptor
+free and no host enqueue in the tracker, that wherever the terms hold no host enqueue is in the
+tracker, and that once QUIESCED has risen the terms hold in every later state until QUIESCE is
+cleared or the core is reset, so STATUS bit 4 never falls. Six covers must each be hit after
+QUIESCED, or the run fails: a late acknowledgment dropped, an acknowledgment taken, a timeout
+taken, a retryable error on a connected context, a reconnect and a teardown. Nothing requires the
+tracker to be empty under QUIESCED.
+
+The drain run holds QUIESCE once it is set (no clear and no core reset while it is set) and checks
+the liveness property that a state with QUIESCED can be reached from every state. QUIESCE changes
+nothing but the intake, so every state with QUIESCE set in the quiesce run is also reached in the
+drain run, and the result covers the quiesce run's states. The property says that no state traps
+the drain. It does not say that every run gets there, since a transport that keeps failing delays
+it; the bound for that is in the specification.
+
+To keep both runs under five minutes, their tracker has two entries (one host entry) instead of
+three, and a core reset empties the network, so no message of an older epoch arrives. The
+``messages`` run, with QUIESCE never set, keeps three entries and the epoch, and its errors after
+an acknowledgment are not retryable.
+
 Pipeline model
 --------------
 
@@ -75,7 +107,7 @@ the previous generation of its context at any time.
 Negative cases
 --------------
 
-``make model`` also builds three faulty variants from the same sources and expects each to fail:
+``make model`` also builds six faulty variants from the same sources and expects each to fail:
 
 * ``pipeline_youngest``: an entry waits only for its youngest match. An enqueue then issues while
   an older acknowledgment's destination write is still in flight, and one update is lost.
@@ -84,21 +116,37 @@ Negative cases
   same variant an enqueue connects a destination whose teardown flush has not finished.
 * ``pipeline_candidate``: an enqueue issues without a candidate while another enqueue still holds
   the last free context. An enqueue to an idle destination then finds no context.
+* ``messages_quiesced_early``: QUIESCED rises without the term that every accepted enqueue has left.
+  An enqueue accepted just before QUIESCE waits in the tracker while every descriptor is still free,
+  and QUIESCED rises before its descriptor is taken.
+* ``messages_intake_open``: the intake ignores QUIESCE. An enqueue accepted after QUIESCED takes a
+  descriptor, and QUIESCED would fall.
+* ``messages_drain_sweeper``: the sweeper stops under QUIESCE. A connecting destination whose
+  request is lost never times out, and QUIESCED cannot be reached. This run uses four threads,
+  because the liveness property is decided only after the whole state space.
 
 Results
 -------
 
-The last full ``make model`` run, on 4 threads of a shared 15-core machine:
-
-=================== ============ ============ ==================================================
-Model               States       Time (s)     Result
-=================== ============ ============ ==================================================
-messages            11,622,928   163          no error
-pipeline            14,079,312   150          no error
-pipeline_youngest                under 5      caught: two operations on one destination in flight
-messages_youngest                under 1      caught: reconnect for an idle destination
-pipeline_candidate               under 1      caught: enqueue to an idle destination without a context
-=================== ============ ============ ==================================================
+The last full ``make eco-model`` run, on 4 threads of a shared 15-core machine under a load of
+about 10 to 12:
+
+======================== ============ ============ ===============================================
+Run                      States       Time (s)     Result
+======================== ============ ============ ===============================================
+messages                 11,622,928   253          no error
+pipeline                 14,079,312   219          no error
+messages_quiesce         4,175,560    78           no error, every cover hit
+messages_drain           4,171,752    142          no error, liveness proved
+pipeline_youngest                     under 5      caught: one operation per destination in flight
+messages_youngest                     under 1      caught: reconnect for an idle destination
+pipeline_candidate                    under 1      caught: enqueue to an idle destination without a context
+messages_quiesced_early  14           under 1      caught: QUIESCED before an accepted enqueue left
+messages_intake_open     14           under 1      caught: QUIESCED before an accepted enqueue left
+messages_drain_sweeper   4,171,496    222          caught: QUIESCED not reachable
+======================== ============ ============ ===============================================
+
+The ``messages`` run is close to the limit on a loaded machine. It had taken 163 s on a quieter one.
 
 The passing runs use the rule that an enqueue does not issue while the free map is empty and a
 candidate is still claimed. Without it, ``pipeline_candidate`` shows an enqueue to an idle
diff --git a/model/eru_messages.m b/model/eru_messages.m
index bb6a161..2dfe1f1 100644
--- a/model/eru_messages.m
+++ b/model/eru_messages.m
@@ -1,12 +1,16 @@
 -- Destination and context protocol of the error-recovery unit, message level
 
 const
+  -- Set by the quiesce runs, which make room for QUIESCE with a tracker of
+  -- two entries and a core reset that empties the network
+  QUIESCE_MODEL : false;
+
   AGE_ALIAS : 4;
   AGE_OLD_EPOCH : 5;
   NUM_DEST : 2;
   NUM_CTX : 2;
   NUM_DESC : 3;
-  TRACKER_DEPTH : 3;
+  TRACKER_DEPTH : QUIESCE_MODEL ? 2 : 3;
   HOST_LIMIT : 1;
   NET_SLOTS : 1;
   WALK_SLOTS : 2;
@@ -19,6 +23,19 @@ const
   -- is still claimed; false restores the rule as first written
   WAIT_FOR_CANDIDATE : true;
 
+  RESET_KEEPS_NETWORK : !QUIESCE_MODEL;
+
+  -- Set by the drain run: once set, QUIESCE stays and no core reset comes,
+  -- so the liveness property below must find QUIESCED on the path
+  QUIESCE_HELD : false;
+
+  -- Set by negative variants in model.mk, which must fail: QUIESCED rises
+  -- without the term that every accepted enqueue has left, the intake
+  -- ignores QUIESCE, or the sweeper stops under QUIESCE
+  QUIESCED_WITHOUT_LEFT : false;
+  INTAKE_IGNORES_QUIESCE : false;
+  SWEEPER_STOPS_UNDER_QUIESCE : false;
+
 type
   dest_t : scalarset(NUM_DEST);
   ctx_t : scalarset(NUM_CTX);
@@ -131,6 +148,12 @@ var
   walk_fill : array [stream_t] of walk_fill_t;
   walker : walker_t;
 
+  -- quiesce: CONTROL bit 0 as the core holds it, the STATUS bit 4 register,
+  -- and host enqueues accepted less descriptors left on TX or completion
+  quiesce : boolean;
+  quiesced : boolean;
+  outstanding : len_t;
+
   -- environment
   net : array [net_t] of net_rec_t;
   net_fill : net_fill_t;
@@ -174,6 +197,13 @@ begin
   return exists c : ctx_t do context[c].state = CTX_FREE & !context[c].claimed end;
 end;
 
+-- The three terms of QUIESCED; the seven-cycle hold covers the intake's
+-- latency to the counter, which is one step here
+function quiesced_terms() : boolean;
+begin
+  return quiesce & free_count = NUM_DESC & (outstanding = 0 | QUIESCED_WITHOUT_LEFT);
+end;
+
 function teardown_pending(d : dest_t) : boolean;
 begin
   for i : entry_t do
@@ -497,6 +527,9 @@ begin
   endfor;
   undefine walker;
   walker.active := false;
+  quiesce := false;
+  quiesced := false;
+  outstanding := 0;
 end;
 
 startstate "reset"
@@ -510,10 +543,11 @@ end;
 -- Host enqueue through the intake
 ruleset d : dest_t do
   rule "host enqueue"
-    credit > 0 & tracker_fill < TRACKER_DEPTH & host_entries() < HOST_LIMIT
+    credit > 0 & tracker_fill < TRACKER_DEPTH & host_entries() < HOST_LIMIT & (!quiesce | INTAKE_IGNORES_QUIESCE)
   ==>
   begin
     credit := credit - 1;
+    outstanding := outstanding + 1;
     admit_enqueue(d);
   end;
 endruleset;
@@ -615,6 +649,14 @@ ruleset i : entry_t do
     endfor;
 
     outcome := decision(i);
+
+    -- transport work goes on after QUIESCED
+    cover "late acknowledgment dropped after QUIESCED" !QUIESCE_MODEL | (quiesced & tracker[i].kind = K_ACK & outcome = D_DROP);
+    cover "acknowledgment taken after QUIESCED" !QUIESCE_MODEL | (quiesced & tracker[i].kind = K_ACK & outcome = D_ACK);
+    cover "timeout taken after QUIESCED" !QUIESCE_MODEL | (quiesced & tracker[i].kind = K_TMO & outcome != D_DROP);
+    cover "retryable error on a connected context after QUIESCED"
+      !QUIESCE_MODEL | (quiesced & tracker[i].kind = K_ERR & outcome = D_RECONNECT & context[c].state = CTX_CONNECTED);
+
     if outcome = D_DROP then
       release_ctx(i);
       release_dest(i);
@@ -671,11 +713,13 @@ ruleset i : entry_t do
       endif;
     case A_RECONNECT:
       assert destination[d].state != DEST_IDLE "reconnect for an idle destination";
+      cover "reconnect after QUIESCED" !QUIESCE_MODEL | (quiesced);
       destination[d].state := DEST_CONNECTING;
       release_dest(i);
       retire(i);
     case A_TEARDOWN:
       assert destination[d].state != DEST_IDLE "teardown of an idle destination";
+      cover "teardown after QUIESCED" !QUIESCE_MODEL | (quiesced);
       destination[d].state := DEST_IDLE;
       if destination[d].count > 0 then
         queue_walk(1, i, d);
@@ -705,6 +749,8 @@ begin
   endfor;
   order[d].count := order[d].count - 1;
   undefine order[d].item[order[d].count];
+  assert outstanding > 0 "descriptor leaves that was never accepted";
+  outstanding := outstanding - 1;
 
   if walker.remaining > 1 then
     walker.ptr := next[walker.ptr];
@@ -767,7 +813,7 @@ end;
 -- armed while no timeout can enter
 ruleset c : ctx_t do
   rule "deadline expires"
-    context[c].armed & tracker_fill < TRACKER_DEPTH
+    context[c].armed & tracker_fill < TRACKER_DEPTH & !(SWEEPER_STOPS_UNDER_QUIESCE & quiesce)
   ==>
   var g : gen_t;
   begin
@@ -781,8 +827,9 @@ ruleset c : ctx_t do
 endruleset;
 
 -- Remote targets and network: a request is answered by an acknowledgment or
--- an error, a live connection may fail later (not retryable, to keep the run
--- short), and anything may be lost
+-- an error, a live connection may fail later, and anything may be lost. A
+-- live connection's error is retryable only in the quiesce runs, to keep
+-- the first run short.
 ruleset n : net_t do
   rule "acknowledgment arrives"
     n < net_fill & net[n].kind = N_REQ & tracker_fill < TRACKER_DEPTH
@@ -794,7 +841,7 @@ ruleset n : net_t do
 
   ruleset r : boolean do
     rule "target error arrives"
-      n < net_fill & tracker_fill < TRACKER_DEPTH & (r -> net[n].kind = N_REQ)
+      n < net_fill & tracker_fill < TRACKER_DEPTH & (r -> (net[n].kind = N_REQ | QUIESCE_MODEL))
     ==>
     begin
       admit_event(K_ERR, net[n].ctx, net[n].gen, r, net[n].age);
@@ -815,16 +862,46 @@ endruleset;
 -- with epoch 3, so the state after a reset is an ordinary state and resets
 -- may repeat. Epoch wrap after four resets is left out.
 rule "core reset"
-  true
+  !(QUIESCE_HELD & quiesce)
 ==>
 begin
   core_init();
-  for n : net_t do
-    if n < net_fill then
-      net[n].gen.epoch := 3;
-      net[n].age := AGE_OLD_EPOCH;
-    endif;
-  endfor;
+  if RESET_KEEPS_NETWORK then
+    for n : net_t do
+      if n < net_fill then
+        net[n].gen.epoch := 3;
+        net[n].age := AGE_OLD_EPOCH;
+      endif;
+    endfor;
+  else
+    undefine net;
+    net_fill := 0;
+  endif;
+end;
+
+-- CONTROL write as the core receives it. A write of the value already held
+-- changes nothing, so only changes are modelled.
+rule "QUIESCE set"
+  QUIESCE_MODEL & !quiesce
+==>
+begin
+  quiesce := true;
+end;
+
+rule "QUIESCE cleared"
+  quiesce & !QUIESCE_HELD
+==>
+begin
+  quiesce := false;
+  quiesced := false;
+end;
+
+-- The design computes the terms every cycle; the register may take its time
+rule "QUIESCED rises"
+  !quiesced & quiesced_terms()
+==>
+begin
+  quiesced := true;
 end;
 
 -- Invariants
@@ -933,3 +1010,26 @@ invariant "the tracker never stalls"
           | (tracker[i].phase = P_WAIT & tracker[i].kind != K_ENQ & ready_ctx(i))
           | (tracker[i].phase = P_DEST_WAIT & ready_dest(i)))
      end;
+
+-- Quiesce
+invariant "QUIESCED only under QUIESCE"
+  quiesced -> quiesce;
+
+invariant "QUIESCED implies every descriptor free"
+  quiesced -> free_count = NUM_DESC;
+
+invariant "QUIESCED implies every accepted enqueue has left"
+  quiesced -> (host_entries() = 0 & free_count = NUM_DESC & !walker.active);
+
+-- The design's terms, wherever they hold, mean that nothing is held, and
+-- under QUIESCE nothing can bring a descriptor back, so STATUS bit 4 never
+-- falls before QUIESCE is cleared or the core is reset
+invariant "the quiesce terms imply that nothing is held"
+  (quiesce & free_count = NUM_DESC & outstanding = 0) -> host_entries() = 0;
+
+invariant "QUIESCED never falls while QUIESCE is held"
+  quiesced -> quiesced_terms();
+
+-- Drain run only: with QUIESCE held, QUIESCED is reachable from every state
+liveness "QUIESCED is reachable under QUIESCE"
+  !QUIESCE_HELD | !quiesce | quiesced;
diff --git a/model/model.mk b/model/model.mk
index 1f9dc95..9725988 100644
--- a/model/model.mk
+++ b/model/model.mk
@@ -6,20 +6,40 @@ MODEL_THREADS := 4
 MODEL_TIME_LIMIT := 300
 MODEL_BUILD := build/model
 
-# model name and deadlock detection mode
-MODEL_PASS := messages:stuck pipeline:off
+# run name, model, deadlock detection mode, constants to flip (comma list)
+MODEL_QUIESCE := QUIESCE_MODEL
+MODEL_PASS := \
+  messages:messages:stuck: \
+  pipeline:pipeline:off: \
+  messages_quiesce:messages:stuck:$(MODEL_QUIESCE) \
+  messages_drain:messages:off:$(MODEL_QUIESCE),QUIESCE_HELD
 
-# negative variants: name, model, constant to flip, messages that count as caught
+# negative variants: name, model, constants to flip, threads (1 unless given),
+# then the messages that count as caught
 MODEL_FAIL := \
   pipeline_youngest:pipeline:YOUNGEST_ONLY \
   messages_youngest:messages:YOUNGEST_ONLY \
-  pipeline_candidate:pipeline:WAIT_FOR_CANDIDATE
+  pipeline_candidate:pipeline:WAIT_FOR_CANDIDATE \
+  messages_quiesced_early:messages:$(MODEL_QUIESCE),QUIESCED_WITHOUT_LEFT \
+  messages_intake_open:messages:$(MODEL_QUIESCE),INTAKE_IGNORES_QUIESCE \
+  messages_drain_sweeper:messages:$(MODEL_QUIESCE),QUIESCE_HELD,SWEEPER_STOPS_UNDER_QUIESCE:$(MODEL_THREADS)
 
-# any order or ownership check counts; negative runs use one thread so the first error repeats
-MODEL_CAUGHT := one walk per destination|one operation per destination in flight|destination word update lost|context written by a stale operation|connect request while a teardown|overtakes an older event|enqueue to an idle destination without a free context|for a destination that is not connecting|of an idle destination|for an idle destination|out of enqueue order|at most one context
+# any order or ownership check counts; negative runs use one thread so the first error repeats,
+# except the drain run's, whose liveness is decided only after the whole state space
+MODEL_CAUGHT := one walk per destination|one operation per destination in flight|destination word update lost|context written by a stale operation|connect request while a teardown|overtakes an older event|enqueue to an idle destination without a free context|for a destination that is not connecting|of an idle destination|for an idle destination|out of enqueue order|at most one context|every accepted enqueue has left|QUIESCED never falls|QUIESCED is reachable under QUIESCE
 
 .PHONY: model model-tools
 
+# Copies model/eru_$$base.m to $(MODEL_BUILD)/$$name.m with each boolean
+# constant in $$flags inverted, and fails when a constant is not found once
+MODEL_VARIANT = \
+  cp model/eru_$$base.m $(MODEL_BUILD)/$$name.m; \
+  for flag in $$(echo $$flags | tr , ' '); do \
+    [ "$$(grep -c "^  $$flag : \(true\|false\);" $(MODEL_BUILD)/$$name.m)" = 1 ] \
+      || { echo "model $$name: constant $$flag not found"; status=1; continue 2; }; \
+    sed -i -e "/^  $$flag : /{s/true/FLIP/;s/false/true/;s/FLIP/false/}" $(MODEL_BUILD)/$$name.m; \
+  done
+
 model-tools:
 	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
 	@command -v $(MODEL_CC) >/dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
@@ -28,9 +48,11 @@ model: model-tools
 	@mkdir -p $(MODEL_BUILD)
 	@status=0; \
 	for entry in $(MODEL_PASS); do \
-	  name=$${entry%%:*}; deadlock=$${entry##*:}; \
+	  name=$$(echo $$entry | cut -d: -f1); base=$$(echo $$entry | cut -d: -f2); \
+	  deadlock=$$(echo $$entry | cut -d: -f3); flags=$$(echo $$entry | cut -d: -f4); \
+	  $(MODEL_VARIANT); \
 	  $(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $$deadlock --pack-state off \
-	    -o $(MODEL_BUILD)/$$name.c model/eru_$$name.m || { echo "model $$name: generation failed"; status=1; continue; }; \
+	    -o $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || { echo "model $$name: generation failed"; status=1; continue; }; \
 	  $(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread \
 	    || { echo "model $$name: compile failed"; status=1; continue; }; \
 	  start=$$(date +%s); \
@@ -47,17 +69,16 @@ model: model-tools
 	  fi; \
 	done; \
 	for entry in $(MODEL_FAIL); do \
-	  name=$${entry%%:*}; rest=$${entry#*:}; base=$${rest%%:*}; flag=$${rest##*:}; \
-	  if [ "$$flag" = YOUNGEST_ONLY ]; then edit="s/^  YOUNGEST_ONLY : false;/  YOUNGEST_ONLY : true;/"; \
-	  else edit="s/^  WAIT_FOR_CANDIDATE : true;/  WAIT_FOR_CANDIDATE : false;/"; fi; \
-	  sed -e "$$edit" model/eru_$$base.m > $(MODEL_BUILD)/$$name.m; \
+	  name=$$(echo $$entry | cut -d: -f1); base=$$(echo $$entry | cut -d: -f2); flags=$$(echo $$entry | cut -d: -f3); \
+	  threads=$$(echo $$entry | cut -d: -f4); threads=$${threads:-1}; \
+	  $(MODEL_VARIANT); \
 	  if cmp -s model/eru_$$base.m $(MODEL_BUILD)/$$name.m; then echo "model $$name: FAIL (variant not applied)"; status=1; continue; fi; \
-	  $(RUMUR) --threads 1 --deadlock-detection off --pack-state off \
+	  $(RUMUR) --threads $$threads --deadlock-detection off --pack-state off \
 	    -o $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || { echo "model $$name: generation failed"; status=1; continue; }; \
 	  $(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread \
 	    || { echo "model $$name: compile failed"; status=1; continue; }; \
 	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; rc=$$?; \
-	  caught=$$(grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log | grep -E -o '$(MODEL_CAUGHT)' | head -1); \
+	  caught=$$(grep -E -A2 'error trace for|property .* violated' $(MODEL_BUILD)/$$name.log | grep -E -o '$(MODEL_CAUGHT)' | head -1); \
 	  if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && [ -n "$$caught" ]; then \
 	    echo "model $$name: bug caught as expected ($$caught)"; \
 	  else \
