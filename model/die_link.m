-- die link between two quads, both ends running the same protocol

const
  WINDOW: 2;
  MODULUS: 3;
  BUFFER: 3;
  TOKENS: 3;
  TOKENS_BACK: 1;
  WIRE: 2;
  ERRORS: 2;
  LINK_RESETS: 0;
  CORE_RESETS: 0;

  -- protocol fixes, each can be turned off to reproduce its counterexample
  FIX_REQUEST_ACK: true;
  FIX_ACK_REFRESH: true;

  -- a reset is held longer than the link's round trip
  LONG_RESET: true;

type
  end_t: 0..1;
  seq_t: 0..MODULUS-1;
  index_t: 0..TOKENS-1;
  count_t: 0..TOKENS;
  offset_t: 0..BUFFER;
  kind_t: enum { NONE, IDLE, TOKEN, NAK, REQUEST, REPLY, BAD };

  flit_t: record
    kind: kind_t;
    seq: seq_t;
    ack: seq_t;
    data: index_t;
  end;

  wire_t: record
    flits: array [0..WIRE-1] of flit_t;
    count: 0..WIRE;
  end;

  link_t: record
    in_reset: boolean;
    waiting: boolean;
    request_pending: boolean;
    reply_pending: boolean;
    nak_pending: boolean;
    nak_armed: boolean;
    ack_pending: boolean;
    last_ack_sent: seq_t;
    latest_ack: seq_t;

    oldest: seq_t;
    stored: offset_t;
    next: offset_t;
    high: offset_t;
    replay_start: seq_t;

    expected: seq_t;
    fifo: array [0..WINDOW-1] of index_t;
    fifo_count: 0..WINDOW;
  end;

var
  link: array [end_t] of link_t;
  wire: array [end_t] of wire_t;

  -- reference, indexed by the sending end
  written: array [end_t] of count_t;
  delivered: array [end_t] of count_t;
  discarded: array [end_t] of count_t;
  repeatable: array [end_t] of count_t;

  errors_left: 0..ERRORS;
  link_resets_left: 0..LINK_RESETS;
  core_resets_left: 0..CORE_RESETS;

function quota(e: end_t): count_t;
begin
  if e = 0 then
    return TOKENS;
  end;
  return TOKENS_BACK;
end;

function add(a: seq_t; b: 0..MODULUS): seq_t;
begin
  return (a + b) % MODULUS;
end;

function sub(a: seq_t; b: seq_t): seq_t;
begin
  return (a + MODULUS - b) % MODULUS;
end;

function receive_ack(e: end_t): seq_t;
begin
  return sub(link[e].expected, link[e].fifo_count);
end;

function advances(e: end_t; a: seq_t): boolean;
var d: seq_t;
begin
  d := sub(a, link[e].oldest);
  return d >= 1 & d <= link[e].high;
end;

function credit(e: end_t): boolean;
begin
  return sub(add(link[e].oldest, link[e].next), link[e].latest_ack) < WINDOW;
end;

function next_kind(e: end_t): kind_t;
begin
  if link[e].in_reset then
    return NONE;
  end;
  if link[e].waiting then
    if link[e].request_pending then
      return REQUEST;
    end;
    return NONE;
  end;
  if link[e].reply_pending then
    return REPLY;
  end;
  if link[e].nak_pending then
    return NAK;
  end;
  if link[e].next < link[e].stored & credit(e) then
    return TOKEN;
  end;
  if receive_ack(e) != link[e].last_ack_sent | link[e].ack_pending then
    return IDLE;
  end;
  return NONE;
end;

procedure retire(e: end_t; d: offset_t);
begin
  for i: 0..BUFFER-1 do
    if i < d then
      assert written[e] - link[e].stored + i < delivered[e] "token retired before delivery";
    end;
  end;
  link[e].stored := link[e].stored - d;
  link[e].oldest := add(link[e].oldest, d);
  link[e].high := link[e].high - d;
  if link[e].next < d then
    link[e].next := 0;
  else
    link[e].next := link[e].next - d;
  end;
  if link[e].next >= link[e].high then
    undefine link[e].replay_start;
  end;
end;

procedure take_ack(e: end_t; a: seq_t);
begin
  if advances(e, a) then
    retire(e, sub(a, link[e].oldest));
  end;
  link[e].latest_ack := a;
end;

procedure take_nak(e: end_t; n: seq_t);
var d: seq_t;
begin
  d := sub(n, link[e].oldest);
  if d < link[e].high then
    if !(!isundefined(link[e].replay_start) & link[e].replay_start = n) then
      link[e].next := d;
      link[e].replay_start := n;
    end;
  end;
end;

procedure note_drop(e: end_t);
begin
  if link[e].nak_armed then
    link[e].nak_pending := true;
    link[e].nak_armed := false;
  end;
end;

procedure adopt(e: end_t; f: flit_t);
begin
  link[e].expected := f.seq;
  if FIX_REQUEST_ACK & f.kind = REQUEST then
    link[e].latest_ack := link[e].oldest;
  else
    take_ack(e, f.ack);
  end;
  if f.kind = REQUEST then
    link[e].reply_pending := true;
  end;
  link[e].waiting := false;
  link[e].request_pending := false;
  link[e].next := 0;
  if link[e].high > 0 then
    link[e].replay_start := link[e].oldest;
  else
    undefine link[e].replay_start;
  end;
  link[e].nak_pending := false;
  link[e].nak_armed := true;
  repeatable[1 - e] := written[1 - e];
end;

procedure accept(e: end_t; data: index_t);
begin
  assert link[e].fifo_count < WINDOW "receive FIFO overflow";
  link[e].fifo[link[e].fifo_count] := data;
  link[e].fifo_count := link[e].fifo_count + 1;
  link[e].expected := add(link[e].expected, 1);
  link[e].nak_armed := true;
end;

procedure reset_link(e: end_t);
begin
  link[e].in_reset := true;
  link[e].waiting := true;
  link[e].request_pending := true;
  link[e].reply_pending := false;
  link[e].nak_pending := false;
  link[e].nak_armed := true;
  link[e].ack_pending := false;
  link[e].last_ack_sent := 0;
  undefine link[e].latest_ack;
  link[e].next := 0;
  link[e].high := 0;
  undefine link[e].replay_start;
  link[e].expected := 0;
  undefine link[e].fifo;
  link[e].fifo_count := 0;
end;

function wire_has(d: end_t; k: kind_t): boolean;
begin
  for i: 0..WIRE-1 do
    if i < wire[d].count then
      if wire[d].flits[i].kind = k then
        return true;
      end;
    end;
  end;
  return false;
end;

-- an acknowledgement that can still reach end e within the timer period
function ack_coming(e: end_t): boolean;
begin
  for i: 0..WIRE-1 do
    if i < wire[1 - e].count then
      if wire[1 - e].flits[i].kind != BAD & wire[1 - e].flits[i].kind != REQUEST then
        if advances(e, wire[1 - e].flits[i].ack) then
          return true;
        end;
      end;
    end;
  end;
  if next_kind(1 - e) != NONE & advances(e, receive_ack(1 - e)) then
    return true;
  end;
  return false;
end;

-- initial state: both ends after the exchange, nothing written

startstate "linked"
  for e: end_t do
    reset_link(e);
    link[e].in_reset := false;
    link[e].waiting := false;
    link[e].request_pending := false;
    link[e].latest_ack := 0;
    link[e].oldest := 0;
    link[e].stored := 0;
    undefine wire[e].flits;
    wire[e].count := 0;
    written[e] := 0;
    delivered[e] := 0;
    discarded[e] := 0;
    repeatable[e] := 0;
  end;
  errors_left := ERRORS;
  link_resets_left := LINK_RESETS;
  core_resets_left := CORE_RESETS;
end;

ruleset e: end_t do

  rule "core writes a token"
    written[e] < quota(e) & link[e].stored < BUFFER
  ==>
  begin
    link[e].stored := link[e].stored + 1;
    written[e] := written[e] + 1;
  end;

  rule "transmit"
    wire[e].count < WIRE & next_kind(e) != NONE
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.kind := next_kind(e);
    f.ack := receive_ack(e);
    switch f.kind
    case REQUEST:
      f.seq := link[e].oldest;
      link[e].request_pending := false;
    case REPLY:
      f.seq := link[e].oldest;
      link[e].reply_pending := false;
    case NAK:
      f.seq := link[e].expected;
      link[e].nak_pending := false;
    case TOKEN:
      f.seq := add(link[e].oldest, link[e].next);
      f.data := written[e] - link[e].stored + link[e].next;
      link[e].next := link[e].next + 1;
      if link[e].next > link[e].high then
        link[e].high := link[e].next;
      end;
      if link[e].next >= link[e].high then
        undefine link[e].replay_start;
      end;
    else
    end;
    link[e].ack_pending := false;
    link[e].last_ack_sent := f.ack;
    wire[e].flits[wire[e].count] := f;
    wire[e].count := wire[e].count + 1;
  end;

  rule "receive"
    wire[1 - e].count > 0
  ==>
  var f: flit_t;
  begin
    f := wire[1 - e].flits[0];
    for i: 0..WIRE-2 do
      if i + 1 < wire[1 - e].count then
        wire[1 - e].flits[i] := wire[1 - e].flits[i + 1];
      end;
    end;
    undefine wire[1 - e].flits[wire[1 - e].count - 1];
    wire[1 - e].count := wire[1 - e].count - 1;

    if link[e].in_reset then
    elsif f.kind = BAD then
      if !link[e].waiting then
        note_drop(e);
      end;
    elsif f.kind = REQUEST | f.kind = REPLY then
      adopt(e, f);
    elsif !link[e].waiting then
      take_ack(e, f.ack);
      if f.kind = TOKEN then
        if f.seq = link[e].expected then
          accept(e, f.data);
        else
          note_drop(e);
        end;
      elsif f.kind = NAK then
        take_nak(e, f.seq);
      end;
    end;
  end;

  rule "core takes a token"
    link[e].fifo_count > 0
  ==>
  var data: index_t;
  begin
    data := link[e].fifo[0];
    for i: 0..WINDOW-2 do
      if i + 1 < link[e].fifo_count then
        link[e].fifo[i] := link[e].fifo[i + 1];
      end;
    end;
    undefine link[e].fifo[link[e].fifo_count - 1];
    link[e].fifo_count := link[e].fifo_count - 1;

    if data < delivered[1 - e] then
      assert data < repeatable[1 - e] "token delivered twice without an exchange";
    elsif data = delivered[1 - e] then
      delivered[1 - e] := data + 1;
    else
      assert data <= discarded[1 - e] "token skipped";
      delivered[1 - e] := data + 1;
    end;
  end;

  -- the timer period exceeds the round trip, so it never expires while
  -- this end's flits or an advancing acknowledgement are still on the way
  rule "replay timer"
    !link[e].waiting & link[e].high > 0 & wire[e].count = 0 & !ack_coming(e)
  ==>
  begin
    link[e].next := 0;
    link[e].replay_start := link[e].oldest;
  end;

  -- an idle end repeats its ack, so a lost idle flit cannot strand the
  -- partner. a repeat of the ack that the partner already holds changes
  -- nothing and is left out.
  rule "ack refresh timer"
    FIX_ACK_REFRESH & !link[e].waiting & wire[e].count = 0 & next_kind(e) = NONE
    & !link[1 - e].waiting & receive_ack(e) != link[1 - e].latest_ack
  ==>
  begin
    link[e].ack_pending := true;
  end;

  rule "exchange timer"
    link[e].waiting & !link[e].request_pending & !wire_has(e, REQUEST)
    & !wire_has(1 - e, REQUEST) & !wire_has(1 - e, REPLY)
    & !link[1 - e].reply_pending
  ==>
  begin
    link[e].request_pending := true;
  end;

  -- a reset outlasts the round trip, so every flit sent to this end before
  -- or during it, the partner's reply to an earlier request included, is
  -- dropped before the reset ends
  rule "reset ends"
    link[e].in_reset
    & (!LONG_RESET | (wire[e].count = 0 & !wire_has(1 - e, REPLY) & !link[1 - e].reply_pending))
  ==>
  begin
    link[e].in_reset := false;
  end;

  rule "link reset"
    link_resets_left > 0 & !link[e].in_reset
  ==>
  begin
    link_resets_left := link_resets_left - 1;
    reset_link(e);
  end;

  rule "core reset"
    core_resets_left > 0 & !link[e].in_reset
  ==>
  begin
    core_resets_left := core_resets_left - 1;
    reset_link(e);
    link[e].oldest := 0;
    link[e].stored := 0;
    discarded[e] := written[e];
  end;

end;

ruleset d: end_t; i: 0..WIRE-1 do
  rule "flit fails its CRC"
    errors_left > 0 & i < wire[d].count & wire[d].flits[i].kind != BAD
  ==>
  begin
    errors_left := errors_left - 1;
    undefine wire[d].flits[i];
    wire[d].flits[i].kind := BAD;
  end;
end;

rule "every token retired"
  written[0] = TOKENS & written[1] = TOKENS_BACK & link[0].stored = 0 & link[1].stored = 0
==>
begin
end;

liveness "every token is retired"
  written[0] = TOKENS & written[1] = TOKENS_BACK & link[0].stored = 0 & link[1].stored = 0;
