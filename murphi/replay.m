-- Register sequence and reply cache

const
  REQUESTS: 2;   -- requests in flight per port
  REPLIES: 1;    -- replies in flight per port
  NSESS: 2;      -- host sessions
  NSEQ: 3;       -- register requests per session
  WINDOW: 2;     -- register requests outstanding at the host
  CACHE: 2;      -- reply cache entries
  RESETS: 1;     -- bridge resets

type
  port_t: scalarset(2);
  count_t: 0..REQUESTS;
  session_t: 0..NSESS-1;
  seq_t: 0..NSEQ-1;

  entry_t: record
    valid: boolean;
    seq: seq_t;
  end;

  status_t: enum { Done, NoSession };

var
  request_chan: array[port_t] of array[session_t] of array[seq_t] of count_t;
  reply_chan: array[port_t] of array[session_t] of array[seq_t] of array[status_t] of count_t;

  host_session: session_t;
  host_state: enum { Starting, Open, Finished };
  host_next: 0..NSEQ;
  acked: array[seq_t] of boolean;

  synced: boolean;
  floor_valid: boolean;
  floor: session_t;
  session: session_t;
  expected: 0..NSEQ;
  cache: array[0..CACHE-1] of entry_t;
  resets: 0..RESETS;
  refusal_owed: boolean;        -- a reset whose refusal the host has not yet seen

  -- history for the checks
  executed: array[session_t] of array[seq_t] of boolean;
  newest_executed: -1..NSESS-1;

-- Count messages on a port
function request_load(p: port_t): 0..NSESS*NSEQ*REQUESTS;
var n: 0..NSESS*NSEQ*REQUESTS;
begin
  n := 0;
  for s: session_t do for c: seq_t do n := n + request_chan[p][s][c]; end; end;
  return n;
end;

function reply_load(p: port_t): 0..NSESS*NSEQ*2*REQUESTS;
var n: 0..NSESS*NSEQ*2*REQUESTS;
begin
  n := 0;
  for s: session_t do for c: seq_t do for r: status_t do
    n := n + reply_chan[p][s][c][r];
  end; end; end;
  return n;
end;

-- Queue a reply, losing it when the port is full
procedure send_reply(p: port_t; s: session_t; c: seq_t; r: status_t);
begin
  if reply_load(p) < REPLIES then
    reply_chan[p][s][c][r] := reply_chan[p][s][c][r] + 1;
  end;
end;

-- Find the oldest request the host still waits for
function host_base(): 0..NSEQ;
begin
  for q: seq_t do
    if q < host_next & !acked[q] then return q; end;
  end;
  return host_next;
end;

-- Start a host session with its first request alone in flight
procedure host_open(s: session_t);
begin
  host_session := s;
  host_state := Starting;
  host_next := 1;
  for q: seq_t do acked[q] := false; end;
end;

-- Execute one request and keep its reply
procedure execute(p: port_t; s: session_t; c: seq_t);
begin
  assert !executed[s][c] "write applied twice";
  assert session = s & (c = expected | expected = NSEQ) "write applied out of order";
  assert c = 0 | executed[s][c-1] "write applied before the one ahead of it";
  assert newest_executed <= s "write of an older session applied";
  executed[s][c] := true;
  newest_executed := s;
  cache[c % CACHE].valid := true;
  cache[c % CACHE].seq := c;
  expected := c + 1;
  send_reply(p, s, c, Done);
end;

-- Take the first request of a newer session as the start of its sequence
procedure start_session(p: port_t; s: session_t; c: seq_t);
begin
  synced := true;
  floor_valid := false;
  undefine floor;
  session := s;
  expected := NSEQ;
  for i: 0..CACHE-1 do
    cache[i].valid := false;
    undefine cache[i].seq;
  end;
  execute(p, s, c);
end;

-- Forget the sequence state
procedure bridge_clear();
begin
  synced := false;
  floor_valid := false;
  undefine floor;
  undefine session;
  undefine expected;
  for i: 0..CACHE-1 do
    cache[i].valid := false;
    undefine cache[i].seq;
  end;
end;

startstate
begin
  for p: port_t do
    for s: session_t do for c: seq_t do
      request_chan[p][s][c] := 0;
      for r: status_t do reply_chan[p][s][c][r] := 0; end;
    end; end;
  end;
  -- begin inside an open session, so the bound on sessions is spent on a reset or a reboot
  host_open(0);
  host_state := Open;
  bridge_clear();
  synced := true;
  session := 0;
  expected := 0;
  resets := 0;
  refusal_owed := false;
  for s: session_t do for q: seq_t do executed[s][q] := false; end; end;
  newest_executed := -1;
end;

-------------------------------------------------------------------------------
-- Register host

rule "host issue"
  host_state = Open & host_next < NSEQ & host_next < host_base() + WINDOW
==>
begin
  host_next := host_next + 1;
end;

rule "host finish"
  host_state = Open & host_next = NSEQ & host_base() = NSEQ
==>
begin
  host_state := Finished;
end;

-- Rest after the last request, the only state allowed to make no progress
rule "host rest"
  host_state = Finished
==>
begin
end;

-- Keep a session in hand for every reset still to come
rule "host reboot"
  host_session + RESETS - resets + (refusal_owed ? 1 : 0) < NSESS-1
==>
begin
  host_open(host_session + 1);
end;

ruleset p: port_t do

  ruleset q: seq_t do
    rule "host send"
      host_state != Finished & q < host_next & !acked[q] & request_load(p) < REQUESTS
    ==>
    begin
      request_chan[p][host_session][q] := request_chan[p][host_session][q] + 1;
    end;
  end;

  ruleset s: session_t do
    ruleset c: seq_t do

      rule "request lose"
        request_chan[p][s][c] > 0
      ==>
      begin
        request_chan[p][s][c] := request_chan[p][s][c] - 1;
      end;

      rule "request duplicate"
        request_chan[p][s][c] > 0 & request_load(p) < REQUESTS
      ==>
      begin
        request_chan[p][s][c] := request_chan[p][s][c] + 1;
      end;

      ruleset r: status_t do

        rule "reply lose"
          reply_chan[p][s][c][r] > 0
        ==>
        begin
          reply_chan[p][s][c][r] := reply_chan[p][s][c][r] - 1;
        end;

        rule "reply duplicate"
          reply_chan[p][s][c][r] > 0 & reply_load(p) < REPLIES
        ==>
        begin
          reply_chan[p][s][c][r] := reply_chan[p][s][c][r] + 1;
        end;

        -- Take one reply at the host
        rule "host receive"
          reply_chan[p][s][c][r] > 0
        ==>
        begin
          reply_chan[p][s][c][r] := reply_chan[p][s][c][r] - 1;
          assert s <= host_session "reply from a session never opened";

          if s < host_session | host_state = Finished then
            -- stale, ignored
          elsif r = NoSession then
            refusal_owed := false;
            if host_session < NSESS-1 then
              host_open(host_session + 1);
            else
              error "host out of sessions";
            end;
          else
            assert c < host_next "reply to a request never sent";
            assert executed[s][c] "reply for a write never applied";
            acked[c] := true;
            if host_state = Starting then
              host_state := Open;
            end;
          end;
        end;

      end;

      -- Take one request at the bridge
      rule "bridge receive"
        request_chan[p][s][c] > 0
      ==>
      begin
        request_chan[p][s][c] := request_chan[p][s][c] - 1;

        if !synced then
          if floor_valid & s > floor then
            start_session(p, s, c);
          else
            if !floor_valid | s > floor then
              floor := s;
            end;
            floor_valid := true;
            send_reply(p, s, c, NoSession);
          end;

        elsif s < session then
          -- older session, dropped and counted

        elsif s > session then
          start_session(p, s, c);

        elsif c = expected then
          execute(p, s, c);

        elsif c < expected & c + CACHE >= expected then
          assert cache[c % CACHE].valid & cache[c % CACHE].seq = c "cache lost a reply";
          send_reply(p, s, c, Done);

        elsif c < expected then
          assert !(s = host_session & c < host_next & !acked[c]) "awaited request dropped as too old";

        else
          -- beyond the next number, dropped
        end;
      end;

    end;
  end;

end;

-- Reset the bridge, with a quiet time that outlasts every request in flight
rule "bridge reset"
  resets < RESETS & host_session < NSESS-1
==>
begin
  resets := resets + 1;
  refusal_owed := true;
  bridge_clear();
  for p: port_t do
    for s: session_t do for c: seq_t do request_chan[p][s][c] := 0; end; end;
  end;
end;

-------------------------------------------------------------------------------
-- Properties

liveness "host completes its session"
  host_state = Finished;
