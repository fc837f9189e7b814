-- Port and partner credit messages

const
  PORTS: 2;
  LINK: 0;
  SOURCE: 1;
  PATHS: 2;
  SWITCH_WORDS: 3;
  PARTNER_WORDS: 4;
  PARTNER_ALLOCATION: 1;
  PARTNER_POOL: 2;
  CHANNEL: 2;
  CONFIG_WRITES: 2;
  PACKETS: 3;

  -- Each switch is set to false for the rule that the model checks. Setting one to true
  -- applies the wording of the interface document instead and shows its counterexample.
  LITERAL_POOL_RAISE: false;
  LITERAL_PATH_RETURN: false;
  LITERAL_BUDGET: false;
  LITERAL_PARTNER_REGRANT: false;

type
  port_t: 0..PORTS-1;
  link_t: LINK..LINK;
  path_t: 0..PATHS-1;
  beats_t: 1..3;
  received_t: 0..3;
  words_t: 0..2;
  count_t: 0..7;
  slot_t: 0..SWITCH_WORDS-1;
  queued_t: 0..SWITCH_WORDS;
  length_t: 0..CHANNEL;
  occupied_t: 0..PARTNER_WORDS;

  kind_t: enum { BEAT, GRANT, ACTIVE_LOW, ACTIVE_HIGH };
  mark_t: enum { PLAIN, WATCHED, LATER };
  open_t: enum { IDLE, QUEUED, DROPPING };

  message_t: record
    kind: kind_t;
    first: boolean;
    last: boolean;
    path: path_t;
    beats: beats_t;
    hec_bad: boolean;
    charge_shared: boolean;
    charge_hop: path_t;
    mark: mark_t;
    span: received_t;
    grant_shared: boolean;
    grant_hop: path_t;
    grant_count: count_t;
  end;

  channel_t: record
    length: length_t;
    entry: array [0..CHANNEL-1] of message_t;
  end;

  packet_t: record
    path: path_t;
    beats: beats_t;
    received: received_t;
    charge_shared: boolean;
    charge_hop: path_t;
    out_hop: path_t;
    out_shared: boolean;
    egress: port_t;
    mark: mark_t;
  end;

  ingress_t: record
    enable: array [path_t] of boolean;
    allocation: array [path_t] of 0..SWITCH_WORDS;
    pool: 0..SWITCH_WORDS;
    held: array [path_t] of count_t;
    owed: array [path_t] of count_t;
    pool_held: count_t;
    pool_owed: count_t;
    queued: queued_t;
    queue: array [slot_t] of packet_t;
    open: open_t;
    drop: packet_t;
  end;

  egress_t: record
    count: array [path_t] of count_t;
    pool_count: count_t;
    sending: boolean;
    source: port_t;
    current: packet_t;
    sent: received_t;
  end;

  partner_t: record
    active: boolean;
    count: array [path_t] of count_t;
    pool_count: count_t;
    sending: boolean;
    out: packet_t;
    occupied: array [path_t] of occupied_t;
    pool_occupied: occupied_t;
    owed: array [path_t] of count_t;
    pool_owed: count_t;
    receiving: boolean;
    incoming: packet_t;
  end;

var
  in_reset: boolean;
  ingress: array [port_t] of ingress_t;
  egress: array [port_t] of egress_t;
  partner: array [port_t] of partner_t;
  to_partner: array [port_t] of channel_t;
  to_switch: array [port_t] of channel_t;
  watch_active: boolean;
  watch_port: port_t;
  watch_path: path_t;
  resets_left: 0..1;
  writes_left: 0..CONFIG_WRITES;
  packets_left: 0..PACKETS;

-- Helpers

function words(beats: beats_t): words_t;
begin
  return (beats + 1) / 2;
end;

function min(a: count_t; b: count_t): count_t;
begin
  if a < b then return a; else return b; end;
end;

function route_egress(ingress_port: port_t; path: path_t): port_t;
begin
  if ingress_port = LINK & path = 1 then return SOURCE; else return LINK; end;
end;

function ingress_words(p: port_t): 0..15;
var total: 0..15;
begin
  total := 0;
  for s: slot_t do
    if s < ingress[p].queued then total := total + words(ingress[p].queue[s].beats); end;
  end;
  for e: port_t do
    if egress[e].sending & egress[e].source = p then total := total + words(egress[e].current.beats); end;
  end;
  return total;
end;

function partner_words(p: port_t): 0..15;
var total: 0..15;
begin
  total := partner[p].pool_occupied;
  for h: path_t do total := total + partner[p].occupied[h]; end;
  return total;
end;

-- Words of packets that the partner has received in full
function partner_free_words(p: port_t; shared: boolean; h: path_t): occupied_t;
var w: occupied_t;
begin
  if shared then w := partner[p].pool_occupied; else w := partner[p].occupied[h]; end;
  if partner[p].receiving then
    if partner[p].incoming.charge_shared = shared & (shared | partner[p].incoming.charge_hop = h) then
      w := w - words(partner[p].incoming.beats);
    end;
  end;
  return w;
end;

procedure push(var c: channel_t; m: message_t);
begin
  assert c.length < CHANNEL "channel overflow";
  c.entry[c.length] := m;
  c.length := c.length + 1;
end;

procedure pop(var c: channel_t);
begin
  for i: 0..CHANNEL-2 do
    if i + 1 < c.length then c.entry[i] := c.entry[i + 1]; end;
  end;
  c.length := c.length - 1;
  undefine c.entry[c.length];
end;

procedure remove_slot(p: port_t; s: slot_t);
begin
  for i: slot_t do
    if i >= s & i + 1 < ingress[p].queued then ingress[p].queue[i] := ingress[p].queue[i + 1]; end;
  end;
  ingress[p].queued := ingress[p].queued - 1;
  undefine ingress[p].queue[ingress[p].queued];
end;

procedure clear_later_mark(var m: mark_t);
begin
  if !isundefined(m) then
    if m = LATER then m := PLAIN; end;
  end;
end;

-- The watched packet has left or is gone, so the marks of its followers are cleared to keep states few
procedure end_watch();
begin
  watch_active := false;
  undefine watch_port;
  undefine watch_path;
  for p: port_t do
    for s: slot_t do
      if s < ingress[p].queued then clear_later_mark(ingress[p].queue[s].mark); end;
    end;
    for i: 0..CHANNEL-1 do
      if i < to_switch[p].length then clear_later_mark(to_switch[p].entry[i].mark); end;
      if i < to_partner[p].length then clear_later_mark(to_partner[p].entry[i].mark); end;
    end;
    if egress[p].sending then clear_later_mark(egress[p].current.mark); end;
    if partner[p].sending then clear_later_mark(partner[p].out.mark); end;
    if ingress[p].open = DROPPING then clear_later_mark(ingress[p].drop.mark); end;
  end;
end;

procedure packet_gone(m: mark_t);
begin
  if m = WATCHED then end_watch(); end;
end;

-- Return a departed or dropped packet's credits to its charge
procedure return_credits(p: port_t; shared: boolean; hop: path_t; amount: words_t);
var room: 0..15;
begin
  if p != LINK then
    return;
  end;
  if shared then
    assert ingress[p].pool_held >= amount "pool return exceeds credits held";
    ingress[p].pool_held := ingress[p].pool_held - amount;
    if ingress[p].pool_held + ingress[p].pool_owed < ingress[p].pool then
      room := ingress[p].pool - ingress[p].pool_held - ingress[p].pool_owed;
      ingress[p].pool_owed := ingress[p].pool_owed + min(room, amount);
    end;
  else
    assert ingress[p].held[hop] >= amount "path return exceeds credits held";
    ingress[p].held[hop] := ingress[p].held[hop] - amount;
    if ingress[p].enable[hop] then
      if LITERAL_PATH_RETURN then
        ingress[p].owed[hop] := ingress[p].owed[hop] + amount;
      elsif ingress[p].held[hop] + ingress[p].owed[hop] < ingress[p].allocation[hop] then
        room := ingress[p].allocation[hop] - ingress[p].held[hop] - ingress[p].owed[hop];
        ingress[p].owed[hop] := ingress[p].owed[hop] + min(room, amount);
      end;
    end;
  end;
end;

-- Words that a configuration commits, counting credits still out on disabled paths and above POOL
function committed(p: port_t): 0..31;
var total: 0..31;
begin
  total := 0;
  for h: path_t do
    if ingress[p].enable[h] & ingress[p].allocation[h] > ingress[p].held[h] then
      total := total + ingress[p].allocation[h];
    else
      total := total + ingress[p].held[h];
    end;
  end;
  if ingress[p].pool > ingress[p].pool_held then
    total := total + ingress[p].pool;
  else
    total := total + ingress[p].pool_held;
  end;
  return total;
end;

procedure reset_ingress(var i: ingress_t);
begin
  for h: path_t do
    i.enable[h] := false;
    i.held[h] := 0;
    i.owed[h] := 0;
  end;
  i.pool := 0;
  i.pool_held := 0;
  i.pool_owed := 0;
  i.queued := 0;
  undefine i.queue;
  i.open := IDLE;
  undefine i.drop;
end;

procedure reset_egress(var e: egress_t);
begin
  for h: path_t do e.count[h] := 0; end;
  e.pool_count := 0;
  e.sending := false;
  undefine e.source;
  undefine e.current;
  undefine e.sent;
end;

-- Start state

startstate
begin
  in_reset := false;
  for p: port_t do
    reset_ingress(ingress[p]);
    reset_egress(egress[p]);
    undefine to_partner[p].entry;
    to_partner[p].length := 0;
    undefine to_switch[p].entry;
    to_switch[p].length := 0;

    -- Configure each port with the whole buffer granted
    if p = LINK then
      for h: path_t do
        ingress[p].allocation[h] := 1;
        ingress[p].enable[h] := true;
        ingress[p].held[h] := 1;
      end;
      ingress[p].pool := SWITCH_WORDS - PATHS;
      ingress[p].pool_held := SWITCH_WORDS - PATHS;
    else
      for h: path_t do
        ingress[p].allocation[h] := 0;
      end;
    end;

    partner[p].active := (p = LINK);
    for h: path_t do
      partner[p].count[h] := ingress[p].held[h];
      partner[p].occupied[h] := 0;
      partner[p].owed[h] := 0;
      egress[p].count[h] := (p = LINK ? PARTNER_ALLOCATION : 0);
    end;
    partner[p].pool_count := ingress[p].pool_held;
    partner[p].pool_occupied := 0;
    partner[p].pool_owed := 0;
    egress[p].pool_count := (p = LINK ? PARTNER_POOL : 0);
    partner[p].sending := false;
    undefine partner[p].out;
    partner[p].receiving := false;
    undefine partner[p].incoming;
  end;
  watch_active := false;
  undefine watch_port;
  undefine watch_path;
  resets_left := 1;
  writes_left := CONFIG_WRITES;
  packets_left := PACKETS;
end;

-- Partner as sender

ruleset p: link_t; h: path_t; n: beats_t; hec_bad: boolean; watched: boolean do
  rule "partner starts a packet"
    packets_left > 0 & partner[p].active & !partner[p].sending & n != 2 & to_switch[p].length < CHANNEL - 1
    & (partner[p].count[h] >= words(n) | partner[p].pool_count >= words(n))
    & (!watched | !watch_active)
  ==>
  var m: message_t;
  begin
    packets_left := packets_left - 1;
    partner[p].out.path := h;
    partner[p].out.beats := n;
    partner[p].out.received := 1;
    partner[p].out.out_hop := h;
    partner[p].out.egress := p;

    -- Charge the dedicated credits when they cover the packet
    if partner[p].count[h] >= words(n) then
      partner[p].count[h] := partner[p].count[h] - words(n);
      partner[p].out.charge_shared := false;
      partner[p].out.charge_hop := h;
    else
      partner[p].pool_count := partner[p].pool_count - words(n);
      partner[p].out.charge_shared := true;
      partner[p].out.charge_hop := h;
    end;

    -- Mark for the order check
    if watched then
      partner[p].out.mark := WATCHED;
      watch_active := true;
      watch_port := p;
      watch_path := h;
    elsif watch_active & watch_port = p & watch_path = h then
      partner[p].out.mark := LATER;
    else
      partner[p].out.mark := PLAIN;
    end;

    undefine m;
    m.kind := BEAT;
    m.first := true;
    m.last := (n = 1);
    m.path := h;
    m.beats := n;
    m.hec_bad := hec_bad;
    m.charge_shared := partner[p].out.charge_shared;
    m.charge_hop := partner[p].out.charge_hop;
    m.mark := partner[p].out.mark;
    push(to_switch[p], m);

    if n = 1 then
      partner[p].sending := false;
      undefine partner[p].out;
    else
      partner[p].sending := true;
    end;
  end;
end;

ruleset p: link_t do
  rule "partner sends the later beats"
    partner[p].active & partner[p].sending & to_switch[p].length < CHANNEL - 1
  ==>
  var m: message_t;
  begin
    undefine m;
    m.kind := BEAT;
    m.first := false;
    m.last := true;
    m.span := partner[p].out.beats - partner[p].out.received;
    push(to_switch[p], m);
    partner[p].sending := false;
    undefine partner[p].out;
  end;
end;

-- Partner as receiver

ruleset p: link_t; shared: boolean; h: path_t do
  rule "partner grants credits"
    partner[p].active & to_switch[p].length < CHANNEL - 1
    & (shared -> partner[p].pool_owed > 0)
    & (!shared -> partner[p].owed[h] > 0)
    & (shared -> h = 0)
  ==>
  var m: message_t;
  begin
    undefine m;
    m.kind := GRANT;
    m.grant_shared := shared;
    if shared then
      m.grant_count := partner[p].pool_owed;
      partner[p].pool_owed := 0;
    else
      m.grant_hop := h;
      m.grant_count := partner[p].owed[h];
      partner[p].owed[h] := 0;
    end;
    push(to_switch[p], m);
  end;
end;

ruleset p: link_t; shared: boolean; h: path_t do
  rule "partner frees words"
    (shared -> h = 0) & partner_free_words(p, shared, h) > 0
  ==>
  var w: occupied_t;
  begin
    w := partner_free_words(p, shared, h);
    if shared then
      partner[p].pool_owed := partner[p].pool_owed + w;
      partner[p].pool_occupied := partner[p].pool_occupied - w;
    else
      partner[p].owed[h] := partner[p].owed[h] + w;
      partner[p].occupied[h] := partner[p].occupied[h] - w;
    end;
  end;
end;

-- Partner takes a message from the switch
ruleset p: link_t do
  rule "partner receives"
    to_partner[p].length > 0
  ==>
  var m: message_t;
  begin
    m := to_partner[p].entry[0];
    pop(to_partner[p]);
    switch m.kind
    case GRANT:
      assert partner[p].active "grant while X_active is low";
      if m.grant_shared then
        partner[p].pool_count := partner[p].pool_count + m.grant_count;
      else
        partner[p].count[m.grant_hop] := partner[p].count[m.grant_hop] + m.grant_count;
      end;

    case BEAT:
      assert partner[p].active "beat while X_active is low";
      if m.first then
        assert !partner[p].receiving "first beat inside a packet";
        assert !(m.mark = LATER & watch_active) "packet of a path overtook an earlier one";
        if m.charge_shared then
          partner[p].pool_occupied := partner[p].pool_occupied + words(m.beats);
        else
          partner[p].occupied[m.charge_hop] := partner[p].occupied[m.charge_hop] + words(m.beats);
        end;
        assert partner_words(p) <= PARTNER_WORDS "partner buffer overflow";
        packet_gone(m.mark);
        partner[p].incoming.beats := m.beats;
        partner[p].incoming.received := 1;
        partner[p].incoming.charge_shared := m.charge_shared;
        partner[p].incoming.charge_hop := m.charge_hop;
        if m.last then
          assert m.beats = 1 "last flag on the wrong beat";
          undefine partner[p].incoming;
        else
          partner[p].receiving := true;
        end;
      else
        assert partner[p].receiving "beat outside a packet";
        partner[p].incoming.received := partner[p].incoming.received + m.span;
        assert m.last = (partner[p].incoming.received = partner[p].incoming.beats) "last flag on the wrong beat";
        if m.last then
          partner[p].receiving := false;
          undefine partner[p].incoming;
        end;
      end;

    case ACTIVE_LOW:
      assert partner[p].active "X_active fell twice";
      partner[p].active := false;

      -- Clear the credits for the switch and abandon the packet being sent
      for h: path_t do partner[p].count[h] := 0; end;
      partner[p].pool_count := 0;
      if partner[p].sending then
        packet_gone(partner[p].out.mark);
      end;
      partner[p].sending := false;
      undefine partner[p].out;

      -- Free the words of a packet cut off by the reset
      if partner[p].receiving then
        if partner[p].incoming.charge_shared then
          partner[p].pool_occupied := partner[p].pool_occupied - words(partner[p].incoming.beats);
        else
          partner[p].occupied[partner[p].incoming.charge_hop] := partner[p].occupied[partner[p].incoming.charge_hop] - words(partner[p].incoming.beats);
        end;
        partner[p].receiving := false;
        undefine partner[p].incoming;
      end;

      -- Owe the switch its allocation less the words still held
      for h: path_t do
        if LITERAL_PARTNER_REGRANT then
          partner[p].owed[h] := PARTNER_ALLOCATION;
        else
          partner[p].owed[h] := PARTNER_ALLOCATION - partner[p].occupied[h];
        end;
      end;
      if LITERAL_PARTNER_REGRANT then
        partner[p].pool_owed := PARTNER_POOL;
      else
        partner[p].pool_owed := PARTNER_POOL - partner[p].pool_occupied;
      end;

    case ACTIVE_HIGH:
      assert !partner[p].active "X_active rose twice";
      partner[p].active := true;
    end;
  end;
end;

-- Switch ingress takes a message from the partner

ruleset p: link_t do
  rule "switch receives"
    to_switch[p].length > 0
  ==>
  var m: message_t;
  var drop: boolean;
  begin
    m := to_switch[p].entry[0];
    pop(to_switch[p]);

    -- Ignore everything while in reset
    if in_reset then
      if m.kind = BEAT then
        if m.first then packet_gone(m.mark); end;
      end;
    else
      switch m.kind
      case GRANT:
        if m.grant_shared then
          egress[p].pool_count := egress[p].pool_count + m.grant_count;
        else
          egress[p].count[m.grant_hop] := egress[p].count[m.grant_hop] + m.grant_count;
        end;

      case BEAT:
        if m.first then
          assert ingress[p].open = IDLE "first beat inside a packet";
          drop := m.hec_bad | !ingress[p].enable[m.path];
          if drop then
            ingress[p].drop.path := m.path;
            ingress[p].drop.beats := m.beats;
            ingress[p].drop.received := 1;
            ingress[p].drop.charge_shared := m.charge_shared;
            ingress[p].drop.charge_hop := m.charge_hop;
            ingress[p].drop.mark := m.mark;
            ingress[p].open := DROPPING;
            if m.mark = WATCHED then
              end_watch();
              ingress[p].drop.mark := PLAIN;
            end;
            if m.beats = 1 then
              return_credits(p, m.charge_shared, m.charge_hop, 1);
              ingress[p].open := IDLE;
              undefine ingress[p].drop;
            end;
          else
            assert ingress[p].queued < SWITCH_WORDS "queue entries exhausted";
            ingress[p].queue[ingress[p].queued].path := m.path;
            ingress[p].queue[ingress[p].queued].beats := m.beats;
            ingress[p].queue[ingress[p].queued].received := 1;
            ingress[p].queue[ingress[p].queued].charge_shared := m.charge_shared;
            ingress[p].queue[ingress[p].queued].charge_hop := m.charge_hop;
            ingress[p].queue[ingress[p].queued].egress := route_egress(p, m.path);
            ingress[p].queue[ingress[p].queued].out_hop := m.path;
            ingress[p].queue[ingress[p].queued].mark := m.mark;
            ingress[p].queued := ingress[p].queued + 1;
            assert ingress_words(p) <= SWITCH_WORDS "switch buffer overflow";
            ingress[p].open := (m.beats = 1 ? IDLE : QUEUED);
          end;
        else
          assert ingress[p].open != IDLE "beat outside a packet";
          if ingress[p].open = DROPPING then
            ingress[p].drop.received := ingress[p].drop.received + m.span;
            if ingress[p].drop.received = ingress[p].drop.beats then
              return_credits(p, ingress[p].drop.charge_shared, ingress[p].drop.charge_hop, words(ingress[p].drop.beats));
              ingress[p].open := IDLE;
              undefine ingress[p].drop;
            end;
          else
            ingress[p].queue[ingress[p].queued - 1].received := ingress[p].queue[ingress[p].queued - 1].received + m.span;
            if ingress[p].queue[ingress[p].queued - 1].received = ingress[p].queue[ingress[p].queued - 1].beats then
              ingress[p].open := IDLE;
            end;
          end;
        end;

      else
        error "unexpected message kind at the switch";
      end;
    end;
  end;
end;

-- Switch grants its own buffer

ruleset p: link_t; shared: boolean; h: path_t do
  rule "switch grants credits"
    !in_reset & to_partner[p].length < CHANNEL - 1
    & (shared -> ingress[p].pool_owed > 0)
    & (!shared -> ingress[p].owed[h] > 0)
    & (shared -> h = 0)
  ==>
  var m: message_t;
  begin
    undefine m;
    m.kind := GRANT;
    m.grant_shared := shared;
    if shared then
      m.grant_count := ingress[p].pool_owed;
      ingress[p].pool_held := ingress[p].pool_held + ingress[p].pool_owed;
      ingress[p].pool_owed := 0;
    else
      m.grant_hop := h;
      m.grant_count := ingress[p].owed[h];
      ingress[p].held[h] := ingress[p].held[h] + ingress[p].owed[h];
      ingress[p].owed[h] := 0;
    end;
    push(to_partner[p], m);
  end;
end;

-- Egress takes a complete packet, oldest of its path first

ruleset e: link_t; p: port_t; s: slot_t do
  rule "egress starts a packet"
    !in_reset & !egress[e].sending & s < ingress[p].queued
    & ingress[p].queue[s].egress = e
    & ingress[p].queue[s].received = ingress[p].queue[s].beats
    & !(exists t: slot_t do t < s & ingress[p].queue[t].path = ingress[p].queue[s].path end)
    & (egress[e].count[ingress[p].queue[s].out_hop] >= words(ingress[p].queue[s].beats)
       | egress[e].pool_count >= words(ingress[p].queue[s].beats))
  ==>
  var w: words_t;
  begin
    w := words(ingress[p].queue[s].beats);
    egress[e].current := ingress[p].queue[s];
    egress[e].source := p;
    egress[e].sent := 0;
    egress[e].sending := true;
    remove_slot(p, s);

    -- Charge as the partner's rule says
    if egress[e].count[egress[e].current.out_hop] >= w then
      egress[e].count[egress[e].current.out_hop] := egress[e].count[egress[e].current.out_hop] - w;
      egress[e].current.out_shared := false;
    else
      egress[e].pool_count := egress[e].pool_count - w;
      egress[e].current.out_shared := true;
    end;
  end;
end;

ruleset e: link_t do
  rule "egress sends a beat"
    !in_reset & egress[e].sending & to_partner[e].length < CHANNEL - 1
  ==>
  var m: message_t;
  var p: port_t;
  begin
    undefine m;
    m.kind := BEAT;
    m.first := (egress[e].sent = 0);
    if egress[e].sent = 0 then
      m.span := 1;
    else
      m.span := egress[e].current.beats - egress[e].sent;
    end;
    m.last := (egress[e].sent + m.span = egress[e].current.beats);
    if m.first then
      m.path := egress[e].current.out_hop;
      m.beats := egress[e].current.beats;
      m.hec_bad := false;
      m.charge_shared := egress[e].current.out_shared;
      m.charge_hop := egress[e].current.out_hop;
      m.mark := egress[e].current.mark;
    end;
    push(to_partner[e], m);
    egress[e].sent := egress[e].sent + m.span;

    -- Return the source ingress's credits with the last beat
    if m.last then
      p := egress[e].source;
      egress[e].sending := false;
      return_credits(p, egress[e].current.charge_shared, egress[e].current.charge_hop, words(egress[e].current.beats));
      undefine egress[e].current;
      undefine egress[e].source;
      undefine egress[e].sent;
    end;
  end;
end;

-- Software writes the path table and POOL

function committed_after(p: port_t; h: path_t; enable: boolean; allocation: count_t; pool: count_t): 0..31;
var total: 0..31;
var a: count_t;
var on: boolean;
begin
  total := 0;
  for g: path_t do
    if g = h then
      on := enable;
      a := allocation;
    else
      on := ingress[p].enable[g];
      a := ingress[p].allocation[g];
    end;
    if on & a > ingress[p].held[g] then
      total := total + a;
    else
      total := total + ingress[p].held[g];
    end;
  end;
  if pool > ingress[p].pool_held then
    total := total + pool;
  else
    total := total + ingress[p].pool_held;
  end;
  return total;
end;

function budget_after(p: port_t; h: path_t; enable: boolean; allocation: count_t; pool: count_t): 0..31;
var total: 0..31;
begin
  total := pool;
  for g: path_t do
    if g = h then
      if enable then total := total + allocation; end;
    elsif ingress[p].enable[g] then
      total := total + ingress[p].allocation[g];
    end;
  end;
  return total;
end;

function budget_allows(p: port_t; h: path_t; enable: boolean; allocation: count_t; pool: count_t): boolean;
begin
  if LITERAL_BUDGET then
    return budget_after(p, h, enable, allocation, pool) <= SWITCH_WORDS;
  else
    return committed_after(p, h, enable, allocation, pool) <= SWITCH_WORDS;
  end;
end;

ruleset p: link_t; h: path_t; a: 0..SWITCH_WORDS do
  rule "software enables a path"
    !in_reset & writes_left > 0 & !ingress[p].enable[h]
    & budget_allows(p, h, true, a, ingress[p].pool)
  ==>
  begin
    writes_left := writes_left - 1;
    ingress[p].allocation[h] := a;
    ingress[p].enable[h] := true;
    if a > ingress[p].held[h] then
      ingress[p].owed[h] := a - ingress[p].held[h];
    else
      ingress[p].owed[h] := 0;
    end;
  end;
end;

ruleset p: link_t; h: path_t do
  rule "software disables a path"
    !in_reset & writes_left > 0 & ingress[p].enable[h]
  ==>
  begin
    writes_left := writes_left - 1;
    ingress[p].enable[h] := false;
    ingress[p].owed[h] := 0;
  end;
end;

ruleset p: link_t; v: 0..SWITCH_WORDS do
  rule "software writes POOL"
    !in_reset & writes_left > 0 & v != ingress[p].pool
    & budget_allows(p, 0, ingress[p].enable[0], ingress[p].allocation[0], v)
  ==>
  begin
    writes_left := writes_left - 1;
    if LITERAL_POOL_RAISE then
      if v > ingress[p].pool then
        ingress[p].pool_owed := ingress[p].pool_owed + (v - ingress[p].pool);
      elsif ingress[p].pool_owed > ingress[p].pool - v then
        ingress[p].pool_owed := ingress[p].pool_owed - (ingress[p].pool - v);
      else
        ingress[p].pool_owed := 0;
      end;
    elsif v > ingress[p].pool_held then
      ingress[p].pool_owed := v - ingress[p].pool_held;
    else
      ingress[p].pool_owed := 0;
    end;
    ingress[p].pool := v;
  end;
end;

rule "software stops writing"
  writes_left > 0
==>
begin
  writes_left := 0;
end;

-- Core reset and X_active

function watched_in_switch(): boolean;
begin
  for p: port_t do
    for s: slot_t do
      if s < ingress[p].queued then
        if ingress[p].queue[s].mark = WATCHED then return true; end;
      end;
    end;
    if egress[p].sending then
      if egress[p].current.mark = WATCHED & egress[p].sent = 0 then return true; end;
    end;
  end;
  return false;
end;

rule "core reset"
  !in_reset & resets_left > 0
==>
var m: message_t;
begin
  resets_left := 0;
  in_reset := true;
  if watch_active then
    if watched_in_switch() then end_watch(); end;
  end;
  for p: port_t do
    reset_ingress(ingress[p]);
    reset_egress(egress[p]);
  end;
  undefine m;
  m.kind := ACTIVE_LOW;
  push(to_partner[LINK], m);
end;

rule "no further reset"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

-- Release only once every partner has seen X_active low and its last messages are gone
rule "core reset ends"
  in_reset & !partner[LINK].active & to_switch[LINK].length = 0
==>
var m: message_t;
begin
  in_reset := false;
  undefine m;
  m.kind := ACTIVE_HIGH;
  push(to_partner[LINK], m);
end;

-- Checks

function granted_in_flight(c: channel_t; shared: boolean; h: path_t): 0..31;
var total: 0..31;
begin
  total := 0;
  for i: 0..CHANNEL-1 do
    if i < c.length then
      if c.entry[i].kind = GRANT then
        if c.entry[i].grant_shared = shared & (shared | c.entry[i].grant_hop = h) then
          total := total + c.entry[i].grant_count;
        end;
      end;
    end;
  end;
  return total;
end;

function charged_in_flight(c: channel_t; shared: boolean; h: path_t): 0..31;
var total: 0..31;
begin
  total := 0;
  for i: 0..CHANNEL-1 do
    if i < c.length then
      if c.entry[i].kind = BEAT then
        if c.entry[i].first then
          if c.entry[i].charge_shared = shared & (shared | c.entry[i].charge_hop = h) then
            total := total + words(c.entry[i].beats);
          end;
        end;
      end;
    end;
  end;
  return total;
end;

function charges(k: packet_t; shared: boolean; h: path_t): boolean;
begin
  return k.charge_shared = shared & (shared | k.charge_hop = h);
end;

-- Credits of one ingress path or pool that are out with the partner or in packets
function ingress_outstanding(p: port_t; shared: boolean; h: path_t): 0..31;
var total: 0..31;
begin
  if shared then
    total := partner[p].pool_count;
  else
    total := partner[p].count[h];
  end;
  total := total + granted_in_flight(to_partner[p], shared, h) + charged_in_flight(to_switch[p], shared, h);
  if ingress[p].open = DROPPING then
    if charges(ingress[p].drop, shared, h) then total := total + words(ingress[p].drop.beats); end;
  end;
  for s: slot_t do
    if s < ingress[p].queued then
      if charges(ingress[p].queue[s], shared, h) then total := total + words(ingress[p].queue[s].beats); end;
    end;
  end;
  for e: port_t do
    if egress[e].sending & egress[e].source = p then
      if charges(egress[e].current, shared, h) then total := total + words(egress[e].current.beats); end;
    end;
  end;
  return total;
end;

-- Credits of one partner hop or pool, wherever they are
function partner_accounted(e: port_t; shared: boolean; h: path_t): 0..31;
var total: 0..31;
begin
  if shared then
    total := partner[e].pool_owed + partner[e].pool_occupied + egress[e].pool_count;
  else
    total := partner[e].owed[h] + partner[e].occupied[h] + egress[e].count[h];
  end;
  total := total + granted_in_flight(to_switch[e], shared, h) + charged_in_flight(to_partner[e], shared, h);
  if egress[e].sending & egress[e].sent = 0 then
    if egress[e].current.out_shared = shared & (shared | egress[e].current.out_hop = h) then
      total := total + words(egress[e].current.beats);
    end;
  end;
  return total;
end;

invariant "switch buffer holds at most its words"
  forall p: port_t do ingress_words(p) <= SWITCH_WORDS end;

invariant "partner buffer holds at most its words"
  forall p: link_t do partner_words(p) <= PARTNER_WORDS end;

invariant "ingress credits are all accounted for"
  forall p: link_t do
    (!in_reset & partner[p].active) ->
      (ingress_outstanding(p, true, 0) = ingress[p].pool_held
       & forall h: path_t do ingress_outstanding(p, false, h) = ingress[p].held[h] end)
  end;

invariant "egress credits are all accounted for"
  forall e: link_t do
    (!in_reset & partner[e].active) ->
      (partner_accounted(e, true, 0) = PARTNER_POOL
       & forall h: path_t do partner_accounted(e, false, h) = PARTNER_ALLOCATION end)
  end;

invariant "partner holds at most the allocation"
  forall p: link_t do
    (!in_reset & partner[p].active) ->
      forall h: path_t do
        ingress[p].enable[h] ->
          (ingress[p].held[h] + ingress[p].owed[h] <= ingress[p].allocation[h]
           | (ingress[p].held[h] > ingress[p].allocation[h] & ingress[p].owed[h] = 0))
      end
  end;

invariant "partner holds at most POOL"
  forall p: link_t do
    ingress[p].pool_held + ingress[p].pool_owed <= ingress[p].pool
    | (ingress[p].pool_held > ingress[p].pool & ingress[p].pool_owed = 0)
  end;

invariant "committed words fit the buffer"
  forall p: link_t do committed(p) <= SWITCH_WORDS end;

-- Every credit comes home once software and resets have stopped. Credits above a lowered
-- allocation or POOL stay with the partner until it spends them, which needs packets.
liveness "credits return"
  !in_reset & resets_left = 0 & writes_left = 0
  & ingress[SOURCE].queued = 0
  & forall p: link_t do
      partner[p].active & to_partner[p].length = 0 & to_switch[p].length = 0
      & ingress[p].open = IDLE & ingress[p].queued = 0 & !egress[p].sending
      & !partner[p].sending & !partner[p].receiving
      & partner[p].pool_count >= ingress[p].pool & ingress[p].pool_owed = 0
      & egress[p].pool_count = PARTNER_POOL
      & forall h: path_t do
          (ingress[p].enable[h] -> partner[p].count[h] >= ingress[p].allocation[h])
          & ingress[p].owed[h] = 0
          & egress[p].count[h] = PARTNER_ALLOCATION
        end
    end;

-- The other port stands in as a source for this egress and a sink for this ingress

ruleset h: path_t do
  rule "other ingress queues a packet"
    !in_reset & packets_left > 0 & ingress[SOURCE].queued = 0 & ingress_words(SOURCE) + words(1 + 2 * h) <= SWITCH_WORDS
  ==>
  begin
    packets_left := packets_left - 1;
    ingress[SOURCE].queue[ingress[SOURCE].queued].path := h;
    ingress[SOURCE].queue[ingress[SOURCE].queued].beats := 1 + 2 * h;
    ingress[SOURCE].queue[ingress[SOURCE].queued].received := 1 + 2 * h;
    ingress[SOURCE].queue[ingress[SOURCE].queued].charge_shared := false;
    ingress[SOURCE].queue[ingress[SOURCE].queued].charge_hop := h;
    ingress[SOURCE].queue[ingress[SOURCE].queued].out_hop := h;
    ingress[SOURCE].queue[ingress[SOURCE].queued].egress := LINK;
    ingress[SOURCE].queue[ingress[SOURCE].queued].mark := PLAIN;
    ingress[SOURCE].queued := ingress[SOURCE].queued + 1;
  end;
end;

ruleset s: slot_t do
  rule "other egress sends a packet"
    !in_reset & s < ingress[LINK].queued
    & ingress[LINK].queue[s].egress = SOURCE
    & ingress[LINK].queue[s].received = ingress[LINK].queue[s].beats
    & !(exists t: slot_t do t < s & ingress[LINK].queue[t].path = ingress[LINK].queue[s].path end)
  ==>
  var k: packet_t;
  begin
    k := ingress[LINK].queue[s];
    remove_slot(LINK, s);
    assert !(k.mark = LATER & watch_active) "packet of a path overtook an earlier one";
    packet_gone(k.mark);
    return_credits(LINK, k.charge_shared, k.charge_hop, words(k.beats));
  end;
end;
