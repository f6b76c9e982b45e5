-- token values and routing are left out. a token carries only its sequence number,
-- a sender has something to send or not, and a head is taken or not in any cycle.
-- the router input is taken to be built like the cluster's link input.
-- one reset pulse during traffic is explored, starting while both ends are out of reset.

const
  CREDITS : 3;
  BUFFER_DEPTH : 2;
  LINK_GRANT_DELAY : 4;
  ROUTER_GRANT_DELAY : 4;
  RESET_SKEW : 2;
  -- more than the three tokens a sender can have outstanding
  SEQUENCE_SIZE : 4;
  AGE_LIMIT : 8;

type
  side_t : enum { cluster, router };
  credit_t : 0..CREDITS;
  sequence_t : 0..SEQUENCE_SIZE - 1;
  skew_t : -RESET_SKEW..RESET_SKEW;
  step_t : 0..2 * RESET_SKEW + 2;
  age_t : 0..AGE_LIMIT;

  token_t : record
    valid : boolean;
    sequence : sequence_t;
  end;

  sender_t : record
    count : credit_t;
    output : token_t;
    next_sequence : sequence_t;
  end;

  -- port register, buffer with entry 0 at the head, credit register
  receiver_t : record
    port : token_t;
    buffer : array [0..BUFFER_DEPTH - 1] of token_t;
    credit : boolean;
    expected : sequence_t;
  end;

  node_t : record
    in_reset : boolean;
    age : age_t;
    sender : sender_t;
    receiver : receiver_t;
  end;

var
  node : array [side_t] of node_t;
  resetting : boolean;
  step : step_t;
  enter : array [side_t] of step_t;
  leave : array [side_t] of step_t;
  resets_left : 0..1;

function other(s : side_t) : side_t;
begin
  if s = cluster then return router; else return cluster; endif;
end;

function grant_delay(s : side_t) : age_t;
begin
  if s = cluster then return LINK_GRANT_DELAY; else return ROUTER_GRANT_DELAY; endif;
end;

function grant_next(s : side_t) : boolean;
begin
  return node[s].age + 1 >= grant_delay(s) & node[s].age + 1 <= grant_delay(s) + 2;
end;

procedure invalidate(var t : token_t);
begin
  t.valid := false;
  undefine t.sequence;
end;

procedure reset_node(s : side_t);
begin
  node[s].sender.count := 0;
  invalidate(node[s].sender.output);
  node[s].sender.next_sequence := 0;
  invalidate(node[s].receiver.port);
  for i : 0..BUFFER_DEPTH - 1 do
    invalidate(node[s].receiver.buffer[i]);
  end;
  node[s].receiver.credit := false;
  node[s].receiver.expected := 0;
end;

function buffer_used(s : side_t) : 0..BUFFER_DEPTH;
var used : 0..BUFFER_DEPTH;
begin
  used := 0;
  for i : 0..BUFFER_DEPTH - 1 do
    if node[s].receiver.buffer[i].valid then used := used + 1; endif;
  end;
  return used;
end;

function receiver_empty(s : side_t) : boolean;
begin
  return !node[s].receiver.port.valid & buffer_used(s) = 0;
end;

-- reset schedule in steps from the first end entering reset
procedure start_reset(assert_skew : skew_t; release_skew : skew_t);
var both : step_t;
begin
  resetting := true;
  step := 0;

  if assert_skew >= 0 then
    enter[cluster] := 0;
    enter[router] := assert_skew;
    both := assert_skew;
  else
    enter[router] := 0;
    enter[cluster] := -assert_skew;
    both := -assert_skew;
  endif;

  -- one common edge in reset clears every register, and a longer reset only repeats that state
  if release_skew >= 0 then
    leave[cluster] := both + 1;
    leave[router] := both + 1 + release_skew;
  else
    leave[router] := both + 1;
    leave[cluster] := both + 1 - release_skew;
  endif;

  for s : side_t do
    node[s].in_reset := enter[s] = 0;
  end;
end;

procedure end_reset();
begin
  resetting := false;
  undefine step;
  undefine enter;
  undefine leave;
end;

-- receiver at one edge
procedure step_receiver(s : side_t; arriving : token_t; take : boolean);
var
  from_buffer : boolean;
  removed : boolean;
  used : 0..BUFFER_DEPTH;
  grant : boolean;
begin
  alias r : node[s].receiver do

  if node[s].in_reset then
    invalidate(r.port);
    for i : 0..BUFFER_DEPTH - 1 do
      invalidate(r.buffer[i]);
    end;
    r.credit := false;
    r.expected := 0;
    return;
  endif;

  -- head, bypassing an empty buffer
  from_buffer := r.buffer[0].valid;
  removed := false;
  if take & (from_buffer | r.port.valid) then
    removed := true;
    if from_buffer then
      assert r.buffer[0].sequence = r.expected "tokens in order";
      for i : 0..BUFFER_DEPTH - 2 do
        r.buffer[i] := r.buffer[i + 1];
      end;
      invalidate(r.buffer[BUFFER_DEPTH - 1]);
    else
      assert r.port.sequence = r.expected "tokens in order";
    endif;
    r.expected := (r.expected + 1) % SEQUENCE_SIZE;
  endif;

  -- the port register holds its token while the buffer is full, because the
  -- sender has spent all three credits and sends nothing behind it
  used := buffer_used(s);
  if r.port.valid & !(removed & !from_buffer) & used = BUFFER_DEPTH then
    assert !arriving.valid "token arrives with no room";
  else
    if r.port.valid & !(removed & !from_buffer) then
      r.buffer[used] := r.port;
    endif;
    r.port := arriving;
  endif;

  grant := grant_next(s);
  assert !(grant & removed) "grant and return in one credit pulse";
  r.credit := removed | grant;

  endalias;
end;

-- sender at one edge, using the credit pulse unregistered
procedure step_sender(s : side_t; wants : boolean; pulse : boolean);
var
  send : boolean;
  total : 0..CREDITS + 1;
begin
  alias t : node[s].sender do

  if node[s].in_reset then
    t.count := 0;
    invalidate(t.output);
    t.next_sequence := 0;
    return;
  endif;

  send := wants & (t.count != 0 | pulse);
  total := t.count;
  if pulse then total := total + 1; endif;
  if send then total := total - 1; endif;
  assert total <= CREDITS "credit count above 3";
  t.count := total;

  if send then
    t.output.valid := true;
    t.output.sequence := t.next_sequence;
    t.next_sequence := (t.next_sequence + 1) % SEQUENCE_SIZE;
  else
    invalidate(t.output);
  endif;

  endalias;
end;

-- power-on reset
ruleset release_skew : skew_t; resets : 0..1 do
  startstate "power on"
  begin
    for s : side_t do
      node[s].age := 0;
      reset_node(s);
    end;
    resets_left := resets;
    start_reset(0, release_skew);
  end;
end;

-- rst_n pulse during traffic
ruleset assert_skew : skew_t; release_skew : skew_t do
  rule "reset"
    !resetting & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    start_reset(assert_skew, release_skew);
  end;
end;

ruleset cluster_sends : boolean; cluster_takes : boolean; router_sends : boolean; router_takes : boolean do
  rule "edge"
    true
  ==>
  var
    before : array [side_t] of node_t;
    wants : array [side_t] of boolean;
    takes : array [side_t] of boolean;
    was_reset : boolean;
  begin
    before := node;
    wants[cluster] := cluster_sends;
    wants[router] := router_sends;
    takes[cluster] := cluster_takes;
    takes[router] := router_takes;

    -- registers
    for s : side_t do
      step_receiver(s, before[other(s)].sender.output, takes[s]);
      step_sender(s, wants[s], before[other(s)].receiver.credit);
    end;

    -- reset sequence
    if resetting then
      step := step + 1;
      for s : side_t do
        node[s].in_reset := step >= enter[s] & step < leave[s];
      end;
      if step >= leave[cluster] & step >= leave[router] then
        end_reset();
      endif;
    endif;

    -- cycles since each end left reset
    for s : side_t do
      was_reset := before[s].in_reset;
      if node[s].in_reset | was_reset then
        node[s].age := 0;
      elsif node[s].age < AGE_LIMIT then
        node[s].age := node[s].age + 1;
      endif;
    end;
  end;
end;

-- once the grants are done and the link is drained, the sender holds every credit
invariant "no lost credit"
  forall s : side_t do
    (!resetting
     & node[other(s)].age >= grant_delay(other(s)) + 3
     & !node[s].sender.output.valid
     & receiver_empty(other(s))
     & !node[other(s)].receiver.credit)
    -> node[s].sender.count = CREDITS
  end;

liveness "cluster can send"
  !node[cluster].in_reset & (node[cluster].sender.count != 0 | node[router].receiver.credit);

liveness "router can send"
  !node[router].in_reset & (node[router].sender.count != 0 | node[cluster].receiver.credit);
