-- Request and cut-through pipeline

const
  PORTS: 2;
  PATHS: 2;
  PACKETS: 3;
  WORDS: 3;
  CREDITS: 2;
  STALLS: 3;
  WINDOW: 3;
  LAST_AGE: 8;

type
  port_t: 0..PORTS-1;
  path_t: 0..PATHS-1;
  id_t: 0..PACKETS-1;
  count_t: 0..PACKETS;
  word_t: 0..WORDS-1;
  beats_t: 1..2;
  sent_t: 0..2;
  age_t: 1..LAST_AGE;
  credit_t: 0..CREDITS;
  window_t: 0..WINDOW;

  -- Where a packet is, from the ingress's point of view
  phase_t: enum {
    FRONT,         -- in the rx register, checks or lookup register
    CUT_WAIT,      -- cut-through request at the egress
    CUT,           -- granted, beats leave the delay line for the crossbar
    TO_BUFFER,     -- refused or sent to the buffer, beats still in the delay line
    QUEUED,        -- all beats in the buffer, on its path's queue
    REQUESTED,     -- buffered request in the egress slot, first word fetched
    READING,       -- granted, beats leave through the read stream
    STALLED,       -- cut-through beat refused by the egress, rest diverted to the buffer
    STALLED_WAIT,  -- rest of a stalled packet all in the buffer
    RESUMING,      -- stalled packet leaving through the read stream
    SENT           -- every beat taken by the egress
  };

  packet_t: record
    ingress: port_t;
    path: path_t;
    beats: beats_t;
    age: age_t;
    phase: phase_t;
    sent: sent_t;
    delivered: sent_t;
    word: word_t;
  end;

  request_t: record
    valid: boolean;
    id: id_t;
    ok: boolean;
  end;

  beat_t: record
    valid: boolean;
    id: id_t;
    index: 0..1;
  end;

  window_entry_t: record
    timer: window_t;
    path: path_t;
  end;

  egress_t: record
    credits: credit_t;
    owed: credit_t;
    check: array [port_t] of request_t;
    arbitrate: array [port_t] of request_t;
    slot: array [port_t] of request_t;
    window: array [port_t] of window_entry_t;
    locked: boolean;
    lock_id: id_t;
    turn: port_t;
    tx: beat_t;
    skid: beat_t;
    open: boolean;
    open_id: id_t;
  end;

  queue_t: record
    count: 0..WORDS;
    head: word_t;
    tail: word_t;
  end;

  ingress_t: record
    queue: array [path_t] of queue_t;
    passed: array [path_t] of boolean;
    owner: array [word_t] of request_t;
    next: array [word_t] of word_t;
    stream_ready: boolean;
  end;

  state_t: record
    arrived: count_t;
    stalls_left: 0..STALLS;
    packet: array [id_t] of packet_t;
    ingress: array [port_t] of ingress_t;
    egress: array [port_t] of egress_t;
  end;

var
  s: state_t;

-- Path table: path h of either ingress leaves on egress h

function route(h: path_t): port_t;
begin
  return h;
end;

function live(k: id_t): boolean;
begin
  if k >= s.arrived then return false; end;
  return s.packet[k].phase != SENT;
end;

function has_phase(i: port_t; p: phase_t): boolean;
begin
  return exists k: id_t do live(k) & s.packet[k].ingress = i & s.packet[k].phase = p end;
end;

function buffer_bound(p: phase_t): boolean;
begin
  return p = TO_BUFFER | p = QUEUED | p = REQUESTED | p = READING
         | p = STALLED | p = STALLED_WAIT | p = RESUMING;
end;

-- A packet of the same path is in the buffer or on its way there
function path_buffered(k: id_t): boolean;
begin
  return exists j: id_t do
    j < k & live(j) & s.packet[j].ingress = s.packet[k].ingress
    & s.packet[j].path = s.packet[k].path & buffer_bound(s.packet[j].phase)
  end;
end;

-- Head of a path queue that may be requested
function candidate(i: port_t; h: path_t): boolean;
var w: word_t;
begin
  if s.ingress[i].queue[h].count = 0 | s.ingress[i].passed[h] then return false; end;
  w := s.ingress[i].queue[h].head;
  return s.packet[s.ingress[i].owner[w].id].phase = QUEUED;
end;

function any_candidate(i: port_t): boolean;
begin
  return exists h: path_t do candidate(i, h) end;
end;

function stalled_ready(i: port_t): boolean;
begin
  return exists k: id_t do
    live(k) & s.packet[k].ingress = i & s.packet[k].phase = STALLED_WAIT
    & !s.egress[route(s.packet[k].path)].skid.valid
  end;
end;

function source_cut(i: port_t): boolean;
begin
  return has_phase(i, CUT_WAIT) | has_phase(i, CUT);
end;

function source_reserved(i: port_t): boolean;
begin
  return has_phase(i, REQUESTED) | has_phase(i, READING) | has_phase(i, RESUMING);
end;

function stalled(i: port_t): boolean;
begin
  return has_phase(i, STALLED) | has_phase(i, STALLED_WAIT);
end;

-- Credits that requests in the arbitration stage may spend this cycle
function reserved(e: port_t; self_ingress: port_t; self_slot: boolean): 0..4;
var total: 0..4;
begin
  total := 0;
  for i: port_t do
    if s.egress[e].arbitrate[i].valid & s.egress[e].arbitrate[i].ok then
      total := total + 1;
    end;
    if s.egress[e].slot[i].valid & s.egress[e].slot[i].ok & !(self_slot & i = self_ingress) then
      total := total + 1;
    end;
  end;
  return total;
end;

-- The rx pins of an ingress are free once the previous packet's last beat has passed
function rx_idle(i: port_t): boolean;
begin
  for k: id_t do
    if k < s.arrived then
      if s.packet[k].ingress = i & !isundefined(s.packet[k].age) then
        if s.packet[k].age < s.packet[k].beats then return false; end;
      end;
    end;
  end;
  return true;
end;

function live_at(i: port_t): count_t;
var total: count_t;
begin
  total := 0;
  for k: id_t do
    if live(k) then
      if s.packet[k].ingress = i then total := total + 1; end;
    end;
  end;
  return total;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.id;
  undefine r.ok;
end;

procedure clear_beat(var b: beat_t);
begin
  b.valid := false;
  undefine b.id;
  undefine b.index;
end;

startstate
begin
  undefine s;
  s.arrived := 0;
  s.stalls_left := STALLS;
  for i: port_t do
    for h: path_t do
      s.ingress[i].queue[h].count := 0;
      s.ingress[i].passed[h] := false;
    end;
    for w: word_t do clear_request(s.ingress[i].owner[w]); end;
    s.ingress[i].stream_ready := false;
  end;
  for e: port_t do
    s.egress[e].credits := CREDITS;
    s.egress[e].owed := 0;
    for i: port_t do
      clear_request(s.egress[e].check[i]);
      clear_request(s.egress[e].arbitrate[i]);
      clear_request(s.egress[e].slot[i]);
      s.egress[e].window[i].timer := 0;
    end;
    s.egress[e].locked := false;
    s.egress[e].turn := 0;
    clear_beat(s.egress[e].tx);
    clear_beat(s.egress[e].skid);
    s.egress[e].open := false;
  end;
end;

-- One clock cycle. Inputs: a new packet on each ingress (0 none, else path and length),
-- tx_ready and a one-word credit grant on each egress. The partner holds ready low for at
-- most STALLS cycles in all, and only while tx holds a beat, where it matters. It grants a
-- word again once a packet charged to it has left through its tx pins.

ruleset a0: 0..4; a1: 0..4; ready0: boolean; ready1: boolean; grant0: boolean; grant1: boolean do
rule "clock"
  (a0 = 0 | (s.arrived < PACKETS & rx_idle(0) & live_at(0) < WORDS))
  & (a1 = 0 | (s.arrived + (a0 = 0 ? 0 : 1) < PACKETS & rx_idle(1) & live_at(1) < WORDS))
  & (!grant0 | s.egress[0].owed > 0)
  & (!grant1 | s.egress[1].owed > 0)
  & (ready0 | (s.egress[0].tx.valid & s.stalls_left > 0))
  & (ready1 | (s.egress[1].tx.valid & s.stalls_left > (ready0 ? 0 : 1)))
==>
var n: state_t;
var ready: array [port_t] of boolean;
var grant: array [port_t] of boolean;
var arrive: array [port_t] of 0..4;
var presented: array [port_t] of boolean;
var present_id: array [port_t] of id_t;
var present_index: array [port_t] of 0..1;
var accepted: array [port_t] of boolean;
var last_in: array [port_t] of boolean;
var writing: array [port_t] of boolean;
var k: id_t;
var i: port_t;
var w: word_t;
var found: boolean;
var winner_found: boolean;
var winner: port_t;
var winner_slot: boolean;
var charged: 0..1;
var space: boolean;
var b: beat_t;
begin
  n := s;
  ready[0] := ready0;
  ready[1] := ready1;
  grant[0] := grant0;
  grant[1] := grant1;
  arrive[0] := a0;
  arrive[1] := a1;

  -- Deliver the tx beat to the partner
  for e: port_t do
    if s.egress[e].tx.valid & ready[e] then
      k := s.egress[e].tx.id;
      assert route(s.packet[k].path) = e "beat on the wrong egress";
      assert s.egress[e].tx.index = s.packet[k].delivered "beat out of order or twice";
      if s.egress[e].tx.index = 0 then
        assert !s.egress[e].open "packets interleaved on an egress";
        assert !(exists j: id_t do
          j < k & j < s.arrived & s.packet[j].ingress = s.packet[k].ingress & s.packet[j].path = s.packet[k].path
          & s.packet[j].delivered < s.packet[j].beats end) "packet overtook an earlier one of its path";
      else
        assert s.egress[e].open & s.egress[e].open_id = k "beat outside its packet";
      end;
      n.packet[k].delivered := s.packet[k].delivered + 1;
      if n.packet[k].delivered = s.packet[k].beats then
        n.egress[e].owed := s.egress[e].owed + 1;
        n.egress[e].open := false;
        undefine n.egress[e].open_id;
      else
        n.egress[e].open := true;
        n.egress[e].open_id := k;
      end;
    end;
  end;

  -- Buffer writes: a word is written with the last beat at the end of the delay line
  for j: port_t do writing[j] := false; end;
  for m: id_t do
    if m < s.arrived then
      if !isundefined(s.packet[m].age) then
        if (s.packet[m].phase = TO_BUFFER | s.packet[m].phase = STALLED)
           & s.packet[m].age = 5 + s.packet[m].beats then
          writing[s.packet[m].ingress] := true;
        end;
      end;
    end;
  end;

  -- Crossbar: each locked egress sees its packet's next beat
  for e: port_t do
    presented[e] := false;
    accepted[e] := false;
    last_in[e] := false;
    undefine present_id[e];
    undefine present_index[e];
    if s.egress[e].locked then
      k := s.egress[e].lock_id;
      i := s.packet[k].ingress;
      if s.packet[k].phase = CUT then
        if s.packet[k].age = 6 + s.packet[k].sent then
          presented[e] := true;
        end;
      elsif s.packet[k].phase = READING | s.packet[k].phase = RESUMING then
        if s.ingress[i].stream_ready then
          presented[e] := true;
        end;
      end;
      if presented[e] then
        present_id[e] := k;
        present_index[e] := s.packet[k].sent;
        accepted[e] := !s.egress[e].skid.valid;
        last_in[e] := accepted[e] & s.packet[k].sent + 1 = s.packet[k].beats;
      end;
    end;
  end;

  -- Egress registers: tx, then skid
  for e: port_t do
    undefine b;
    b.valid := accepted[e];
    if accepted[e] then
      b.id := present_id[e];
      b.index := present_index[e];
    end;
    space := !s.egress[e].tx.valid | ready[e];
    if s.egress[e].skid.valid then
      if space then
        n.egress[e].tx := s.egress[e].skid;
        clear_beat(n.egress[e].skid);
      end;
    elsif space then
      if b.valid then
        n.egress[e].tx := b;
      else
        clear_beat(n.egress[e].tx);
      end;
    elsif b.valid then
      n.egress[e].skid := b;
    end;
  end;

  -- Beats taken or refused by the egress
  for e: port_t do
    if presented[e] then
      k := present_id[e];
      i := s.packet[k].ingress;
      if accepted[e] then
        n.packet[k].sent := s.packet[k].sent + 1;
        if last_in[e] then
          n.egress[e].locked := false;
          undefine n.egress[e].lock_id;
          if s.packet[k].phase = READING | s.packet[k].phase = RESUMING then
            clear_request(n.ingress[i].owner[s.packet[k].word]);
            undefine n.ingress[i].next[s.packet[k].word];
            n.ingress[i].stream_ready := false;
          end;
          n.packet[k].phase := SENT;
          undefine n.packet[k].word;
        end;
      elsif s.packet[k].phase = CUT then
        -- Divert the refused beat and the rest to the buffer; the egress stays locked
        n.packet[k].phase := STALLED;
        if s.packet[k].age = 5 + s.packet[k].beats then
          writing[i] := true;
        end;
      end;
    end;
  end;

  -- Write the words, lowest free word first
  for m: id_t do
    if m < s.arrived then
      if !isundefined(n.packet[m].age) then
        if (n.packet[m].phase = TO_BUFFER | n.packet[m].phase = STALLED)
           & n.packet[m].age = 5 + n.packet[m].beats then
          i := n.packet[m].ingress;
          found := false;
          for v: word_t do
            if !found & !n.ingress[i].owner[v].valid then
              found := true;
              w := v;
            end;
          end;
          assert found "packet buffer full";
          n.ingress[i].owner[w].valid := true;
          n.ingress[i].owner[w].id := m;
          n.packet[m].word := w;
          if n.packet[m].phase = STALLED then
            n.packet[m].phase := STALLED_WAIT;
          else
            n.packet[m].phase := QUEUED;
            if n.ingress[i].queue[n.packet[m].path].count = 0 then
              n.ingress[i].queue[n.packet[m].path].head := w;
            else
              n.ingress[i].next[n.ingress[i].queue[n.packet[m].path].tail] := w;
            end;
            n.ingress[i].queue[n.packet[m].path].tail := w;
            n.ingress[i].queue[n.packet[m].path].count := n.ingress[i].queue[n.packet[m].path].count + 1;
          end;
        end;
      end;
    end;
  end;

  -- Arbitrate each egress among the checked requests
  for e: port_t do
    winner_found := false;
    undefine winner;
    undefine winner_slot;
    if !s.egress[e].locked | last_in[e] then
      for step: port_t do
        i := (s.egress[e].turn + step) % PORTS;
        if !winner_found then
          if s.egress[e].arbitrate[i].valid & s.egress[e].arbitrate[i].ok then
            if s.egress[e].window[i].timer = 0
               | s.egress[e].window[i].path != s.packet[s.egress[e].arbitrate[i].id].path then
              winner_found := true;
              winner := i;
              winner_slot := false;
            end;
          elsif s.egress[e].slot[i].valid & s.egress[e].slot[i].ok then
            winner_found := true;
            winner := i;
            winner_slot := true;
          end;
        end;
      end;
    end;

    -- Count down the refusal windows
    for j: port_t do
      if s.egress[e].window[j].timer > 0 then
        n.egress[e].window[j].timer := s.egress[e].window[j].timer - 1;
        if n.egress[e].window[j].timer = 0 then undefine n.egress[e].window[j].path; end;
      end;
    end;

    charged := 0;
    if winner_found then
      charged := 1;
      n.egress[e].locked := true;
      n.egress[e].turn := (winner + 1) % PORTS;
      if winner_slot then
        k := s.egress[e].slot[winner].id;
        n.egress[e].lock_id := k;
        n.packet[k].phase := READING;
        clear_request(n.egress[e].slot[winner]);
        i := s.packet[k].ingress;
        -- The head leaves its path queue when granted. A word written to the same queue in
        -- this cycle is already linked behind it, so the dequeue works on the updated queue.
        n.ingress[i].queue[s.packet[k].path].count := n.ingress[i].queue[s.packet[k].path].count - 1;
        if n.ingress[i].queue[s.packet[k].path].count = 0 then
          undefine n.ingress[i].queue[s.packet[k].path].head;
          undefine n.ingress[i].queue[s.packet[k].path].tail;
        else
          n.ingress[i].queue[s.packet[k].path].head := n.ingress[i].next[s.packet[k].word];
        end;
      else
        k := s.egress[e].arbitrate[winner].id;
        n.egress[e].lock_id := k;
        n.packet[k].phase := CUT;
      end;
    end;

    -- Every other cut-through request in the arbitration stage is refused
    for j: port_t do
      if s.egress[e].arbitrate[j].valid & !(winner_found & !winner_slot & winner = j) then
        k := s.egress[e].arbitrate[j].id;
        n.packet[k].phase := TO_BUFFER;
        n.egress[e].window[j].timer := WINDOW;
        n.egress[e].window[j].path := s.packet[k].path;
      end;
    end;

    -- Credit check of the requests that enter the arbitration stage
    for j: port_t do
      if s.egress[e].check[j].valid then
        n.egress[e].arbitrate[j].valid := true;
        n.egress[e].arbitrate[j].id := s.egress[e].check[j].id;
        n.egress[e].arbitrate[j].ok := s.egress[e].credits >= 1 + reserved(e, j, false);
      else
        clear_request(n.egress[e].arbitrate[j]);
      end;
      clear_request(n.egress[e].check[j]);
    end;

    -- Buffered slots are checked every cycle, and withdrawn when the counter is empty
    for j: port_t do
      if n.egress[e].slot[j].valid then
        k := n.egress[e].slot[j].id;
        if s.egress[e].credits = 0 then
          clear_request(n.egress[e].slot[j]);
          n.packet[k].phase := QUEUED;
          n.ingress[j].passed[s.packet[k].path] := true;
          n.ingress[j].stream_ready := false;
        else
          n.egress[e].slot[j].ok := s.egress[e].credits >= 1 + reserved(e, j, true);
        end;
      end;
    end;

    -- A grant and a charge on one counter are both applied
    n.egress[e].credits := s.egress[e].credits - charged + (grant[e] ? 1 : 0);
    if grant[e] then n.egress[e].owed := n.egress[e].owed - 1; end;
    if !ready[e] then n.stalls_left := n.stalls_left - 1; end;
    if grant[e] then
      for j: port_t do
        for h: path_t do
          if route(h) = e then n.ingress[j].passed[h] := false; end;
        end;
      end;
    end;
  end;

  -- Ingress decisions, resume and buffered requests
  for j: port_t do
    for m: id_t do
      if m < s.arrived then
        if s.packet[m].ingress = j & s.packet[m].phase = FRONT & s.packet[m].age = 3 then
          if path_buffered(m) | source_reserved(j) | stalled_ready(j) | any_candidate(j) then
            n.packet[m].phase := TO_BUFFER;
          else
            n.packet[m].phase := CUT_WAIT;
            n.egress[route(s.packet[m].path)].check[j].valid := true;
            n.egress[route(s.packet[m].path)].check[j].id := m;
            undefine n.egress[route(s.packet[m].path)].check[j].ok;
          end;
        end;
      end;
    end;

    -- Resume a stalled packet ahead of everything else once its egress accepts
    if stalled_ready(j) & !source_cut(j) & !source_reserved(j) then
      for m: id_t do
        if live(m) then
          if s.packet[m].ingress = j & s.packet[m].phase = STALLED_WAIT
             & !s.egress[route(s.packet[m].path)].skid.valid then
            n.packet[m].phase := RESUMING;
          end;
        end;
      end;
    elsif !source_cut(j) & !source_reserved(j) & !stalled(j) & !writing[j] then
      -- Fetch the oldest candidate's first word and request its egress
      found := false;
      for m: id_t do
        if !found & live(m) then
          if s.packet[m].ingress = j & s.packet[m].phase = QUEUED then
            if candidate(j, s.packet[m].path) & s.ingress[j].queue[s.packet[m].path].head = s.packet[m].word then
              found := true;
              n.packet[m].phase := REQUESTED;
              n.egress[route(s.packet[m].path)].slot[j].valid := true;
              n.egress[route(s.packet[m].path)].slot[j].id := m;
              n.egress[route(s.packet[m].path)].slot[j].ok := false;
              n.ingress[j].stream_ready := true;
            end;
          end;
        end;
      end;
    end;

    -- A resumed packet's word is read in a cycle without a write
    if s.ingress[j].stream_ready = false & has_phase(j, RESUMING) & !writing[j] then
      n.ingress[j].stream_ready := true;
    end;
  end;

  -- Age the packets and take new ones
  for m: id_t do
    if m < s.arrived then
      if !isundefined(s.packet[m].age) then
        if s.packet[m].age + 1 >= LAST_AGE then
          undefine n.packet[m].age;
        else
          n.packet[m].age := s.packet[m].age + 1;
        end;
      end;
      if n.packet[m].phase = SENT & n.packet[m].delivered = n.packet[m].beats then
        undefine n.packet[m].sent;
        undefine n.packet[m].age;
      end;
    end;
  end;
  for j: port_t do
    if arrive[j] != 0 then
      k := n.arrived;
      n.packet[k].ingress := j;
      n.packet[k].path := (arrive[j] - 1) / 2;
      n.packet[k].beats := (arrive[j] - 1) % 2 + 1;
      n.packet[k].age := 1;
      n.packet[k].phase := FRONT;
      n.packet[k].sent := 0;
      n.packet[k].delivered := 0;
      n.arrived := n.arrived + 1;
    end;
  end;

  s := n;
end;
end;

-- Checks

invariant "each buffer word has one owner"
  forall i: port_t do
    forall w: word_t do
      s.ingress[i].owner[w].valid ->
        (s.packet[s.ingress[i].owner[w].id].ingress = i
         & s.packet[s.ingress[i].owner[w].id].word = w
         & buffer_bound(s.packet[s.ingress[i].owner[w].id].phase))
    end
  end;

invariant "each buffered packet owns its word"
  forall k: id_t do
    (k < s.arrived & !isundefined(s.packet[k].word)) ->
      (s.ingress[s.packet[k].ingress].owner[s.packet[k].word].valid
       & s.ingress[s.packet[k].ingress].owner[s.packet[k].word].id = k)
  end;

invariant "one source per ingress"
  forall i: port_t do
    !((source_cut(i) & (has_phase(i, READING) | has_phase(i, RESUMING)))
      | (has_phase(i, READING) & has_phase(i, RESUMING)))
  end;

function charged_to(e: port_t): count_t;
var total: count_t;
begin
  total := 0;
  for k: id_t do
    if k < s.arrived then
      if route(s.packet[k].path) = e & s.packet[k].delivered < s.packet[k].beats
         & (s.packet[k].phase = CUT | s.packet[k].phase = READING | s.packet[k].phase = STALLED
            | s.packet[k].phase = STALLED_WAIT | s.packet[k].phase = RESUMING | s.packet[k].phase = SENT) then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

invariant "egress credits are conserved"
  forall e: port_t do
    s.egress[e].credits + s.egress[e].owed + charged_to(e) = CREDITS
  end;

invariant "a lock names a packet on its way"
  forall e: port_t do
    s.egress[e].locked ->
      (route(s.packet[s.egress[e].lock_id].path) = e
       & (s.packet[s.egress[e].lock_id].phase = CUT | s.packet[s.egress[e].lock_id].phase = READING
          | s.packet[s.egress[e].lock_id].phase = STALLED | s.packet[s.egress[e].lock_id].phase = STALLED_WAIT
          | s.packet[s.egress[e].lock_id].phase = RESUMING))
  end;

-- Every packet leaves once the partner grants and takes beats again
liveness "every packet is delivered"
  forall k: id_t do
    k < s.arrived -> s.packet[k].delivered = s.packet[k].beats
  end;
