diff --git a/model/README.rst b/model/README.rst
index 4d57337..ba70135 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -165,10 +165,8 @@ The model checks the following:
 - every beat leaves once, in order, on its own egress and without another
   packet's beats between it and its neighbours, and packets of a path leave
   in order;
-- the request bus never drops a buffered request or a cancel for a
-  cut-through request in the same cycle, a request never overwrites a
-  buffered request that is still waiting, and an ingress has at most one
-  buffered request at the egresses;
+- a request never overwrites a buffered request that is still waiting, and
+  an ingress has at most one buffered request at the egresses;
 - a packet is granted once, egress credits are conserved and never go below
   0, and a lock names a granted packet with beats left to send;
 - from every state, every packet can still leave, except one for an egress
@@ -182,7 +180,7 @@ stall, a packet from the buffer left at a stall and resumed from its word, a
 next packet taken while the stream carries a packet, dropped for a stall or
 for a packet of its path left at a stall, cancelled for a stall or for a
 resume, withdrawn for credit, and a stream that goes on into its next packet
-by fetching its first word. It never reaches three rules, which the model
+by fetching its first word. It never reaches four rules, which the model
 therefore does not check:
 
 - the early read of a next packet's first word, which needs a packet of
@@ -190,6 +188,12 @@ therefore does not check:
 - the resume of a packet left after the first beat of a word, because a
   3-beat packet takes both credits of its egress and so always finds tx
   empty;
+- a buffered request or a cancel displaced from the request bus by a
+  cut-through request, which is then held or made again. The ingress's
+  stream is idle during a cut-through decision, so a request can wait then
+  only after a packet of its path was left at a stall. That needs a fourth
+  packet, the one that keeps the egress busy. The bench's ``stalls`` case
+  (t) covers it;
 - a grant that reaches the ingress while the stream still carries the packet
   before, with the stream going straight on into the granted packet. A
   request to another egress is sent from the stream's last word and its
diff --git a/model/pipeline.m b/model/pipeline.m
index efcfad9..58cdcbf 100644
--- a/model/pipeline.m
+++ b/model/pipeline.m
@@ -396,6 +396,8 @@ var send_now: boolean;
 var drop_now: boolean;
 var drop_stall: boolean;
 var cancel_now: boolean;
+var request_out: boolean;
+var cancel_out: boolean;
 var stream_abort: boolean;
 var abort_mark: boolean;
 var abort_stall: boolean;
@@ -733,8 +735,8 @@ begin
     src.last := stream_last;
   end;
 
-  assert !(cut_now & q.request_send) "buffered request displaced from the request bus";
-  assert !((cut_now | q.request_send) & cancel_now) "cancel displaced from the request bus";
+  request_out := q.request_send & !cut_now;
+  cancel_out := cancel_now & !cut_now & !q.request_send;
   bus.cut := false;
   bus.buffered := false;
   bus.cancel := false;
@@ -1051,14 +1053,14 @@ begin
   end;
 
   -- Update the request registers
-  r.request_send := send_now;
-  if q.request_send then
+  r.request_send := send_now | (q.request_send & cut_now);
+  if request_out then
     r.request_wait := true;
     r.cancel_sent := false;
   elsif go | withdrawn then
     r.request_wait := false;
   end;
-  if cancel_now then
+  if cancel_out then
     r.cancel_sent := true;
     r.cancel_stall := !q.resume_wait;
   end;
