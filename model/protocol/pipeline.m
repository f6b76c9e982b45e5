-- reset skew against the router is left to link.m. link input 9 and the other crossbar
-- inputs appear only as a head that is not granted, and dropped packets are left out.

const
  CREDITS : 3;
  BUFFER_DEPTH : 2;
  LINK_GRANT_DELAY : 4;
  -- more than the five tokens between send and effect (three held, two in the paths)
  SEQUENCE_SIZE : 8;
  AGE_LIMIT : 8;

type
  credit_t : 0..CREDITS;
  sequence_t : 0..SEQUENCE_SIZE - 1;
  age_t : 0..AGE_LIMIT;
  kind_t : enum { config, data };
  offer_t : enum { nothing, send_config, send_data };

  token_t : record
    valid : boolean;
    kind : kind_t;
    sequence : sequence_t;
  end;

var
  -- router link output
  router_count : credit_t;
  router_output : token_t;
  router_sequence : sequence_t;

  -- crossbar link input
  port : token_t;
  buffer : array [0..BUFFER_DEPTH - 1] of token_t;
  credit : boolean;
  age : age_t;

  -- configuration path
  decoder : token_t;
  tile_config : token_t;

  -- data path
  crossbar_output : token_t;
  tile_input : token_t;

  expected : sequence_t;

procedure invalidate(var t : token_t);
begin
  t.valid := false;
  undefine t.kind;
  undefine t.sequence;
end;

function buffer_used() : 0..BUFFER_DEPTH;
var used : 0..BUFFER_DEPTH;
begin
  used := 0;
  for i : 0..BUFFER_DEPTH - 1 do
    if buffer[i].valid then used := used + 1; endif;
  end;
  return used;
end;

function link_empty() : boolean;
begin
  return !router_output.valid & !port.valid & buffer_used() = 0
         & !decoder.valid & !tile_config.valid & !crossbar_output.valid & !tile_input.valid;
end;

procedure take_effect(t : token_t);
begin
  assert t.sequence = expected "configuration and data in order";
  expected := (expected + 1) % SEQUENCE_SIZE;
end;

startstate "cluster leaves reset"
begin
  router_count := 0;
  invalidate(router_output);
  router_sequence := 0;
  invalidate(port);
  for i : 0..BUFFER_DEPTH - 1 do
    invalidate(buffer[i]);
  end;
  credit := false;
  age := 0;
  invalidate(decoder);
  invalidate(tile_config);
  invalidate(crossbar_output);
  invalidate(tile_input);
  expected := 0;
end;

-- granted stands for the decoder round-robin against link 9, or the tile output
-- arbiter against the other inputs, whichever the head requests
ruleset offer : offer_t; granted : boolean do
  rule "edge"
    true
  ==>
  var
    arriving : token_t;
    pulse : boolean;
    head : token_t;
    from_buffer : boolean;
    removed : boolean;
    used : 0..BUFFER_DEPTH;
    grant : boolean;
    send : boolean;
    total : 0..CREDITS + 1;
  begin
    arriving := router_output;
    pulse := credit;

    -- apply cycle and frame write
    if tile_config.valid & tile_input.valid then
      error "configuration and data in order";
    endif;
    if tile_config.valid then take_effect(tile_config); endif;
    if tile_input.valid then take_effect(tile_input); endif;

    -- tile registers, one cycle behind the cluster reset
    if age = 0 then
      invalidate(tile_config);
      invalidate(tile_input);
    else
      tile_config := decoder;
      tile_input := crossbar_output;
    endif;

    -- head, bypassing an empty buffer
    from_buffer := buffer[0].valid;
    if from_buffer then head := buffer[0]; else head := port; endif;
    removed := granted & head.valid;

    invalidate(decoder);
    invalidate(crossbar_output);
    if removed then
      if head.kind = config then
        decoder := head;
      else
        crossbar_output := head;
      endif;
      if from_buffer then
        for i : 0..BUFFER_DEPTH - 1 do
          if i < BUFFER_DEPTH - 1 then
            buffer[i] := buffer[i + 1];
          else
            invalidate(buffer[i]);
          endif;
        end;
      endif;
    endif;

    -- port register holds while the buffer is full
    used := buffer_used();
    if port.valid & !(removed & !from_buffer) & used = BUFFER_DEPTH then
      assert !arriving.valid "token arrives with no room";
    else
      if port.valid & !(removed & !from_buffer) then
        buffer[used] := port;
      endif;
      port := arriving;
    endif;

    -- credit register
    grant := age + 1 >= LINK_GRANT_DELAY & age + 1 <= LINK_GRANT_DELAY + 2;
    assert !(grant & removed) "grant and return in one credit pulse";
    credit := removed | grant;

    -- router, using the pulse unregistered
    send := offer != nothing & (router_count != 0 | pulse);
    total := router_count;
    if pulse then total := total + 1; endif;
    if send then total := total - 1; endif;
    assert total <= CREDITS "credit count above 3";
    router_count := total;
    if send then
      router_output.valid := true;
      if offer = send_config then
        router_output.kind := config;
      else
        router_output.kind := data;
      endif;
      router_output.sequence := router_sequence;
      router_sequence := (router_sequence + 1) % SEQUENCE_SIZE;
    else
      invalidate(router_output);
    endif;

    if age < AGE_LIMIT then age := age + 1; endif;
  end;
end;

invariant "no lost credit"
  (age >= LINK_GRANT_DELAY + 3 & link_empty() & !credit) -> router_count = CREDITS;
