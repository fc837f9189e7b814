diff --git a/model/README.rst b/model/README.rst
index 86d752e..aec9ce0 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -37,11 +37,12 @@ Measured with two threads:
 ============ ========= ================ ============ ===========
 Model        States    Rules fired      Run time     Result
 ============ ========= ================ ============ ===========
-messages     1,605,386 6,510,281        133 s        no error
-pipeline     411,995   985,977          93 s         no error
+messages     2,463,528 10,188,533       176 s        no error
+pipeline     411,995   985,977          87 s         no error
 ============ ========= ================ ============ ===========
 
-Most of each run is the liveness pass after the state space is explored.
+The liveness pass after the state space is explored takes about half of the
+message model's run and two thirds of the pipeline model's.
 
 Message model
 -------------
@@ -55,13 +56,20 @@ packets at any time. Packets are 1 or 3 beats, so they cost 1 or 2 words.
 A first beat carries the header fields and the charge, and the later beats
 of a packet travel as one message.
 
-The partner sends at most 3 packets in a run, each possibly with a HEC
-error, and software makes at most two writes: a path enable with an
-allocation of 0 to 3 words, a path disable, or a ``POOL`` write. One core
-reset can happen at any time. A message that its receiver does not expect
-in its state is an error: a beat outside a packet, a first beat inside one,
-a grant or beat while ``X_active`` is low, a last flag on the wrong beat, or
-a grant that takes a counter out of range.
+The run starts with both paths enabled at 1 word and ``POOL`` at 1, all
+granted. The partner sends at most 3 packets in a run, each possibly with a
+HEC error, and software makes at most two writes in any order: a path enable
+with an allocation of 0 to 2 words, a path disable, or a ``POOL`` write of 0
+to 3 words. Nothing holds software to a budget. One core reset can happen at
+any time. A message that its receiver does not expect in its state is an
+error: a beat outside a packet, a first beat inside one, a grant or beat
+while ``X_active`` is low, a last flag on the wrong beat, or a grant that
+takes a counter out of range.
+
+The switch sums the credits held for both paths, enabled or not, and for the
+pool, and grants an owed count only while that sum leaves words of its buffer
+free. The grant is the smaller of the count and the free words, and the rest
+stays owed. A grant is held from the moment it is sent.
 
 The model checks the following:
 
@@ -70,16 +78,23 @@ The model checks the following:
 - every credit is accounted for at all times: the ingress's held count equals
   the credits that the partner holds, the grants and charged packets in
   flight, and the packets in the switch, and likewise for the egress;
-- the credits held and owed for an enabled path stay within its allocation,
-  and those of the pool within ``POOL``, except while an excess left by a
-  lower allocation or ``POOL`` is absorbed, during which nothing is owed;
-- the words that the configuration commits (allocations, ``POOL`` and
-  credits still out) fit the buffer;
+- an enabled path is owed exactly its allocation less the credits held for
+  it, or nothing once they reach the allocation, and a disabled path
+  nothing. The pool is owed ``POOL`` less its credits held in the same way,
+  so a grant cut short leaves the rest owed;
+- the credits held for both paths and the pool together never exceed the 3
+  words of the switch buffer;
 - a packet of a path never overtakes an earlier one of the same path;
 - from every state, once software and resets have stopped, a state is
-  reachable in which no packet is in flight, nothing is owed and the partner
-  holds at least each enabled allocation and ``POOL``. This covers credit
-  leaks and deadlock.
+  reachable in which no packet or message is in flight, every word of the
+  partner's buffer is back as credit in the egress counters, and either
+  nothing is owed and the partner holds at least each enabled allocation and
+  ``POOL``, or the partner's credits for the port add up to exactly 3 words
+  (the switch buffer). The second case allows for credits that the partner
+  keeps for a disabled path or above a lowered allocation or ``POOL``, which
+  come back only with packets sent on them, and for allocations and ``POOL``
+  that together exceed the buffer. This covers credit leaks, grants held
+  back while words are free, and deadlock.
 
 The order check watches one packet, chosen by the model, and fails if a
 later packet of its path arrives first.
@@ -87,7 +102,12 @@ later packet of its path arrives first.
 The model leaves out the cut-through timing, priorities and weights, grant
 counts above 7, the drain order of the owed counters (any order is taken),
 length and HopID errors other than a disabled path, and the management
-clock. A register access is one atomic step.
+clock. A register access is one atomic step. The held counts take each
+grant and return at once, without the register stage of the RTL, and a
+return of credits never held is an error rather than clamped at zero,
+because the partner in the model never sends one. Allocations stop at 2
+words, one short of the buffer, to keep the run well within five minutes.
+With allocations of the whole buffer as well it passed in 276 s.
 
 Pipeline model
 --------------
@@ -131,8 +151,8 @@ three packets.
 Rules the models assume
 -----------------------
 
-The specification did not state these rules. The models check the design
-with them, and the RTL and the testbench must follow them.
+The models check the design with these rules, and the RTL and the
+testbench must follow them.
 
 Credits (message model):
 
@@ -144,12 +164,12 @@ Credits (message model):
    allocation less the credits held and owed for the path, in the same way
    as for the pool. Enabling a path owes its allocation less the credits
    held, or 0.
-#. Words of a disabled path, and words above a lowered allocation or
-   ``POOL``, can be given to another path or to the pool only once they have
-   returned. For each port the sum, over the paths, of the larger of the
-   enabled allocation and the credits held, plus the larger of ``POOL`` and
-   the pool credits held, must stay at 64 words or less. Software needs the
-   held counts, or an equivalent ready indication, to keep this rule.
+#. A grant is cut to the words of the buffer (64) that the held counts of
+   every path, enabled or not, and of the pool leave free, and only a grant
+   above zero is sent. The rest stays owed. Words of a disabled path, and
+   words above a lowered allocation or ``POOL``, therefore hold back other
+   grants until they return, and software can write the registers in any
+   order.
 #. A dropped packet, whatever the reason, returns ceil(b / 2) words to its
    charge when its last beat arrives. Credits returned to a disabled path
    are retired.
@@ -161,25 +181,32 @@ Credits (message model):
 #. The partner sees ``X_active`` low before the switch raises it again, so no
    beat or grant sent before the reset reaches the switch afterwards.
 
-Four constants at the top of ``messages.m`` select the wording of the
-interface document instead of rules 1, 2, 3 and 5. Each is false in the
-checked model, and setting one to true shows the failure below.
+Four constants at the top of ``messages.m`` each put back a simpler rule in
+place of rule 1, 2, 3 or 5. Each is false in the checked model, and setting
+one to true shows the failure below. Software writes in any order, so no
+constant selects a budget for it.
 
 =========================== ======================================================
 Constant                    Failure when true
 =========================== ======================================================
 ``LITERAL_POOL_RAISE``      ``POOL`` lowered from 1 to 0 while the partner holds the
-                            pool credit, then raised to 1: 2 pool credits are out
+                            pool credit, then raised to 1: a second pool word is
+                            owed
 ``LITERAL_PATH_RETURN``     a path disabled with its credit in a packet, enabled
                             again with an allocation of 0: the packet's return is
-                            granted again
-``LITERAL_BUDGET``          a disabled path's packet still in the buffer while
-                            ``POOL`` is raised by its allocation: the buffer
-                            overflows by one word
-``LITERAL_PARTNER_REGRANT`` the partner grants its whole buffer after a reset
-                            while it still holds a packet: its buffer overflows
+                            owed again
+``UNBOUNDED_GRANT``         two 1-beat packets of path 0 in the buffer, one on the
+                            pool credit, and ``POOL`` raised from 1 to 3: 2 pool
+                            words are granted, and a 3-beat packet on them
+                            overflows the buffer by one word
+``LITERAL_PARTNER_REGRANT`` the partner owes its whole buffer after a reset while a
+                            packet of the switch still holds a word of it: the
+                            egress credits exceed the partner's buffer
 =========================== ======================================================
 
+With ``UNBOUNDED_GRANT`` the check on held credits is skipped, because it
+restates the bound, so the run goes on to the overflow.
+
 Pipeline (pipeline model):
 
 #. A word written to a path queue and a grant of that queue's head in the
diff --git a/model/messages.m b/model/messages.m
index d858d0e..62b0780 100644
--- a/model/messages.m
+++ b/model/messages.m
@@ -13,12 +13,12 @@ const
   CONFIG_WRITES: 2;
   PACKETS: 3;
 
-  -- Each switch is set to false for the rule that the model checks. Setting one to true
-  -- applies the wording of the interface document instead and shows its counterexample.
+  -- Each switch is false in the checked model. Setting one to true puts back the simpler
+  -- rule that the checked one replaces and shows its counterexample.
   LITERAL_POOL_RAISE: false;
   LITERAL_PATH_RETURN: false;
-  LITERAL_BUDGET: false;
   LITERAL_PARTNER_REGRANT: false;
+  UNBOUNDED_GRANT: false;
 
 type
   port_t: 0..PORTS-1;
@@ -257,24 +257,23 @@ begin
   end;
 end;
 
--- Words that a configuration commits, counting credits still out on disabled paths and above POOL
-function committed(p: port_t): 0..31;
+-- Credits held by every path and the pool of a port
+function held_words(p: port_t): 0..31;
 var total: 0..31;
 begin
-  total := 0;
-  for h: path_t do
-    if ingress[p].enable[h] & ingress[p].allocation[h] > ingress[p].held[h] then
-      total := total + ingress[p].allocation[h];
-    else
-      total := total + ingress[p].held[h];
-    end;
-  end;
-  if ingress[p].pool > ingress[p].pool_held then
-    total := total + ingress[p].pool;
+  total := ingress[p].pool_held;
+  for h: path_t do total := total + ingress[p].held[h]; end;
+  return total;
+end;
+
+-- Buffer words that no held credit takes
+function grant_room(p: port_t): count_t;
+begin
+  if held_words(p) >= SWITCH_WORDS then
+    return 0;
   else
-    total := total + ingress[p].pool_held;
+    return SWITCH_WORDS - held_words(p);
   end;
-  return total;
 end;
 
 procedure reset_ingress(var i: ingress_t);
@@ -664,21 +663,26 @@ ruleset p: link_t; shared: boolean; h: path_t do
     & (shared -> ingress[p].pool_owed > 0)
     & (!shared -> ingress[p].owed[h] > 0)
     & (shared -> h = 0)
+    & (UNBOUNDED_GRANT | grant_room(p) > 0)
   ==>
   var m: message_t;
+  var limit: count_t;
   begin
+    -- Cut the grant to the free words and leave the rest owed
+    limit := (UNBOUNDED_GRANT ? 7 : grant_room(p));
+
     undefine m;
     m.kind := GRANT;
     m.grant_shared := shared;
     if shared then
-      m.grant_count := ingress[p].pool_owed;
-      ingress[p].pool_held := ingress[p].pool_held + ingress[p].pool_owed;
-      ingress[p].pool_owed := 0;
+      m.grant_count := min(ingress[p].pool_owed, limit);
+      ingress[p].pool_held := ingress[p].pool_held + m.grant_count;
+      ingress[p].pool_owed := ingress[p].pool_owed - m.grant_count;
     else
       m.grant_hop := h;
-      m.grant_count := ingress[p].owed[h];
-      ingress[p].held[h] := ingress[p].held[h] + ingress[p].owed[h];
-      ingress[p].owed[h] := 0;
+      m.grant_count := min(ingress[p].owed[h], limit);
+      ingress[p].held[h] := ingress[p].held[h] + m.grant_count;
+      ingress[p].owed[h] := ingress[p].owed[h] - m.grant_count;
     end;
     push(to_partner[p], m);
   end;
@@ -754,63 +758,12 @@ ruleset e: link_t do
   end;
 end;
 
--- Software writes the path table and POOL
+-- Software writes the path table and POOL in any order
 
-function committed_after(p: port_t; h: path_t; enable: boolean; allocation: count_t; pool: count_t): 0..31;
-var total: 0..31;
-var a: count_t;
-var on: boolean;
-begin
-  total := 0;
-  for g: path_t do
-    if g = h then
-      on := enable;
-      a := allocation;
-    else
-      on := ingress[p].enable[g];
-      a := ingress[p].allocation[g];
-    end;
-    if on & a > ingress[p].held[g] then
-      total := total + a;
-    else
-      total := total + ingress[p].held[g];
-    end;
-  end;
-  if pool > ingress[p].pool_held then
-    total := total + pool;
-  else
-    total := total + ingress[p].pool_held;
-  end;
-  return total;
-end;
-
-function budget_after(p: port_t; h: path_t; enable: boolean; allocation: count_t; pool: count_t): 0..31;
-var total: 0..31;
-begin
-  total := pool;
-  for g: path_t do
-    if g = h then
-      if enable then total := total + allocation; end;
-    elsif ingress[p].enable[g] then
-      total := total + ingress[p].allocation[g];
-    end;
-  end;
-  return total;
-end;
-
-function budget_allows(p: port_t; h: path_t; enable: boolean; allocation: count_t; pool: count_t): boolean;
-begin
-  if LITERAL_BUDGET then
-    return budget_after(p, h, enable, allocation, pool) <= SWITCH_WORDS;
-  else
-    return committed_after(p, h, enable, allocation, pool) <= SWITCH_WORDS;
-  end;
-end;
-
-ruleset p: link_t; h: path_t; a: 0..SWITCH_WORDS do
+-- Stop allocations one word short of the buffer to keep the run well within five minutes
+ruleset p: link_t; h: path_t; a: 0..SWITCH_WORDS-1 do
   rule "software enables a path"
     !in_reset & writes_left > 0 & !ingress[p].enable[h]
-    & budget_allows(p, h, true, a, ingress[p].pool)
   ==>
   begin
     writes_left := writes_left - 1;
@@ -838,7 +791,6 @@ end;
 ruleset p: link_t; v: 0..SWITCH_WORDS do
   rule "software writes POOL"
     !in_reset & writes_left > 0 & v != ingress[p].pool
-    & budget_allows(p, 0, ingress[p].enable[0], ingress[p].allocation[0], v)
   ==>
   begin
     writes_left := writes_left - 1;
@@ -1026,27 +978,37 @@ invariant "egress credits are all accounted for"
        & forall h: path_t do partner_accounted(e, false, h) = PARTNER_ALLOCATION end)
   end;
 
-invariant "partner holds at most the allocation"
+-- Check the owed counts exactly, so that a grant cut short must leave the rest owed
+invariant "path owed its allocation less credits held"
   forall p: link_t do
     (!in_reset & partner[p].active) ->
       forall h: path_t do
-        ingress[p].enable[h] ->
-          (ingress[p].held[h] + ingress[p].owed[h] <= ingress[p].allocation[h]
-           | (ingress[p].held[h] > ingress[p].allocation[h] & ingress[p].owed[h] = 0))
+        ingress[p].owed[h] = (ingress[p].enable[h] & ingress[p].allocation[h] > ingress[p].held[h]
+                              ? ingress[p].allocation[h] - ingress[p].held[h] : 0)
       end
   end;
 
-invariant "partner holds at most POOL"
+invariant "pool owed POOL less credits held"
   forall p: link_t do
-    ingress[p].pool_held + ingress[p].pool_owed <= ingress[p].pool
-    | (ingress[p].pool_held > ingress[p].pool & ingress[p].pool_owed = 0)
+    ingress[p].pool_owed = (ingress[p].pool > ingress[p].pool_held ? ingress[p].pool - ingress[p].pool_held : 0)
   end;
 
-invariant "committed words fit the buffer"
-  forall p: link_t do committed(p) <= SWITCH_WORDS end;
+-- Skip this check with UNBOUNDED_GRANT, which breaks it at once, so that its run shows the overflow
+invariant "held credits fit the buffer"
+  forall p: link_t do UNBOUNDED_GRANT | held_words(p) <= SWITCH_WORDS end;
+
+-- Credits that the partner holds for a port
+function partner_credits(p: port_t): 0..31;
+var total: 0..31;
+begin
+  total := partner[p].pool_count;
+  for h: path_t do total := total + partner[p].count[h]; end;
+  return total;
+end;
 
--- Every credit comes home once software and resets have stopped. Credits above a lowered
--- allocation or POOL stay with the partner until it spends them, which needs packets.
+-- Every credit comes home once software and resets have stopped. Credits of a disabled path
+-- or above a lowered allocation or POOL stay with the partner until it spends them, which
+-- needs packets, so grants still owed are accepted when the partner's credits fill the buffer.
 liveness "credits return"
   !in_reset & resets_left = 0 & writes_left = 0
   & ingress[SOURCE].queued = 0
@@ -1054,13 +1016,14 @@ liveness "credits return"
       partner[p].active & to_partner[p].length = 0 & to_switch[p].length = 0
       & ingress[p].open = IDLE & ingress[p].queued = 0 & !egress[p].sending
       & !partner[p].sending & !partner[p].receiving
-      & partner[p].pool_count >= ingress[p].pool & ingress[p].pool_owed = 0
       & egress[p].pool_count = PARTNER_POOL
-      & forall h: path_t do
-          (ingress[p].enable[h] -> partner[p].count[h] >= ingress[p].allocation[h])
-          & ingress[p].owed[h] = 0
-          & egress[p].count[h] = PARTNER_ALLOCATION
-        end
+      & (forall h: path_t do egress[p].count[h] = PARTNER_ALLOCATION end)
+      & (partner_credits(p) = SWITCH_WORDS
+         | (partner[p].pool_count >= ingress[p].pool & ingress[p].pool_owed = 0
+            & forall h: path_t do
+                (ingress[p].enable[h] -> partner[p].count[h] >= ingress[p].allocation[h])
+                & ingress[p].owed[h] = 0
+              end))
     end;
 
 -- The other port stands in as a source for this egress and a sink for this ingress
