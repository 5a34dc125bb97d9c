-- Exchange link of the four engines on one axis of four nodes

const
  NODES : 4;
  ROUNDS : 2;
  TRANSFORMS : 2;
  FLITS : 4;
  RECEIVE_DEPTH : 2;
  ROUTER_SLOTS : 1;
  TRANSMIT_ROOM : 1;

  -- Variants. By default the receiver keeps off a macro only in a cycle in which
  -- a group reads it. READ_NEXT_HOLDS is exch_read_next as the RTL has it, which
  -- also holds the receiver off while a ready group waits for transmit room.
  READ_NEXT_HOLDS : false;
  ROUND_ROBIN : false;
  CORE_RESET : false;
  DISCARD_FROM : true;

type
  node_t : 0..NODES-1;
  channel_t : 0..ROUNDS-1;
  half_t : 0..1;
  round_t : 0..ROUNDS+1;
  index_t : 0..FLITS-1;
  count_t : 0..FLITS;
  generation_t : 0..1;
  sequence_t : 0..TRANSFORMS-1;

  -- The source and round of a flit follow from its queue, so a flit keeps only
  -- its header sequence and, for the checks, its index and the generation of its
  -- sender (which resets it has been through).
  flit_t : record
    sequence : sequence_t;
    index : index_t;
    generation : generation_t;
  end;

  entry_t : record
    half : half_t;
    index : index_t;
    round : 0..ROUNDS-1;
    flit : flit_t;
  end;

  engine_t : record
    ready : boolean;
    generation : generation_t;
    started : 0..TRANSFORMS;
    running : boolean;
    stage : 0..ROUNDS;
    step : count_t;
    transmit : array[0..TRANSMIT_ROOM-1] of flit_t;
    transmit_round : array[0..TRANSMIT_ROOM-1] of 0..ROUNDS-1;
    transmit_count : 0..TRANSMIT_ROOM;
    transmit_credit : array[channel_t] of 0..ROUTER_SLOTS;
    round : array[half_t] of round_t;
    grants_left : array[half_t] of count_t;
    outstanding : array[half_t] of 0..RECEIVE_DEPTH;
    received : array[half_t] of count_t;
    written : array[half_t] of count_t;
    fifo : array[0..RECEIVE_DEPTH-1] of entry_t;
    fifo_count : 0..RECEIVE_DEPTH;
    last_half : half_t;
  end;

  queue_t : record
    flits : array[0..ROUTER_SLOTS-1] of flit_t;
    count : 0..ROUTER_SLOTS;
  end;

var
  engine : array[node_t] of engine_t;
  queue : array[node_t] of array[channel_t] of queue_t;
  router_credit : array[node_t] of array[channel_t] of 0..RECEIVE_DEPTH;
  resets : 0..NODES;

-- Schedule

function channel_of(round : 0..ROUNDS-1) : channel_t;
begin
  return ROUNDS - 1 - round;
end;

function round_of(channel : channel_t) : 0..ROUNDS-1;
begin
  return ROUNDS - 1 - channel;
end;

function partner(n : node_t; channel : channel_t) : node_t;
begin
  return n ^ (1 << channel);
end;

function sequence_of(n : node_t) : sequence_t;
begin
  return engine[n].started - 1;
end;

function open(n : node_t; h : half_t) : boolean;
begin
  return engine[n].round[h] < ROUNDS;
end;

function reserved(n : node_t) : 0..3*RECEIVE_DEPTH;
begin
  return engine[n].outstanding[0] + engine[n].outstanding[1] + engine[n].fifo_count;
end;

function needs(n : node_t; h : half_t) : boolean;
begin
  return open(n, h) & engine[n].grants_left[h] > 0;
end;

function same_generation(n : node_t) : boolean;
begin
  for m : node_t do
    if engine[m].generation != engine[n].generation then
      return false;
    endif;
  endfor;
  return true;
end;

function finished(n : node_t) : boolean;
begin
  return same_generation(n) & engine[n].ready & engine[n].started = TRANSFORMS & !engine[n].running;
end;

-- Lanes stopped by the transmit FIFO with their next partner word in the macro.
-- The RTL's exch_read_next then keeps the receiver off that word's macro until
-- the group issues. We take the stop after the first word of a flit, where the
-- receiver can't complete a single flit until the stop ends.
function lanes_hold(n : node_t) : boolean;
var r : 0..ROUNDS;
begin
  if !engine[n].running | engine[n].stage = 0 | engine[n].step = FLITS then
    return false;
  endif;
  r := engine[n].stage - 1;
  return r + 1 < ROUNDS
       & engine[n].written[r % 2] > engine[n].step
       & engine[n].transmit_count = TRANSMIT_ROOM;
end;

-- Halves and router queues

procedure open_half(n : node_t; h : half_t; round : round_t);
begin
  engine[n].round[h] := round;
  engine[n].grants_left[h] := (round < ROUNDS) ? FLITS : 0;
  engine[n].outstanding[h] := 0;
  engine[n].received[h] := 0;
  engine[n].written[h] := 0;
end;

procedure enqueue(d : node_t; channel : channel_t; f : flit_t);
var c : 0..ROUTER_SLOTS;
begin
  c := queue[d][channel].count;
  assert c < ROUTER_SLOTS "router slot overrun";
  queue[d][channel].flits[c] := f;
  queue[d][channel].count := c + 1;
end;

procedure dequeue(d : node_t; channel : channel_t);
begin
  for i : 0..ROUTER_SLOTS-1 do
    if i + 1 < queue[d][channel].count then
      queue[d][channel].flits[i] := queue[d][channel].flits[i + 1];
    endif;
  endfor;
  queue[d][channel].count := queue[d][channel].count - 1;
  undefine queue[d][channel].flits[queue[d][channel].count];
end;

-- A freed router slot goes back to its sender as a credit pulse. A sender in
-- reset gets it as one of the pulses after its release.
procedure slot_freed(d : node_t; channel : channel_t);
var s : node_t;
begin
  s := partner(d, channel);
  if engine[s].ready then
    assert engine[s].transmit_credit[channel] < ROUTER_SLOTS "transmit credit above the router's slots";
    engine[s].transmit_credit[channel] := engine[s].transmit_credit[channel] + 1;
  endif;
end;

procedure discard_queue(d : node_t; channel : channel_t);
begin
  while queue[d][channel].count > 0 do
    dequeue(d, channel);
    slot_freed(d, channel);
  endwhile;
end;

-- Work that the RTL does in the next cycles without a choice: the transmit FIFO
-- head leaves on a credit, the receive FIFO head goes into the macros unless the
-- lanes hold it off, and credits are granted while the FIFO has room.
procedure settle();
var
  busy : boolean;
  c : channel_t;
  d : node_t;
  f : flit_t;
  e : entry_t;
  h : half_t;
begin
  busy := true;
  while busy do
    busy := false;
    for n : node_t do

      -- transmit FIFO head to the router
      if engine[n].ready & engine[n].transmit_count > 0 then
        c := channel_of(engine[n].transmit_round[0]);
        if engine[n].transmit_credit[c] > 0 then
          f := engine[n].transmit[0];
          d := partner(n, c);
          for i : 0..TRANSMIT_ROOM-1 do
            if i + 1 < engine[n].transmit_count then
              engine[n].transmit[i] := engine[n].transmit[i + 1];
              engine[n].transmit_round[i] := engine[n].transmit_round[i + 1];
            endif;
          endfor;
          engine[n].transmit_count := engine[n].transmit_count - 1;
          undefine engine[n].transmit[engine[n].transmit_count];
          undefine engine[n].transmit_round[engine[n].transmit_count];
          engine[n].transmit_credit[c] := engine[n].transmit_credit[c] - 1;
          enqueue(d, c, f);
          if !engine[d].ready then
            dequeue(d, c);
            slot_freed(d, c);
          endif;
          busy := true;
        endif;
      endif;

      -- receive FIFO head into the exchange macros
      if engine[n].fifo_count > 0 & !(READ_NEXT_HOLDS & lanes_hold(n)) then
        e := engine[n].fifo[0];
        h := e.half;
        assert e.flit.generation = engine[n].generation "flit from before a reset written";
        assert e.round = engine[n].round[h] & e.round % 2 = h "flit written into a half that another round holds";
        assert e.flit.sequence = sequence_of(n) "flit of another transform written";
        assert e.index = e.flit.index "flit written at the wrong index";
        assert e.index = engine[n].written[h] "flit written out of order";
        engine[n].written[h] := engine[n].written[h] + 1;
        for i : 0..RECEIVE_DEPTH-1 do
          if i + 1 < engine[n].fifo_count then
            engine[n].fifo[i] := engine[n].fifo[i + 1];
          endif;
        endfor;
        engine[n].fifo_count := engine[n].fifo_count - 1;
        undefine engine[n].fifo[engine[n].fifo_count];
        busy := true;
      endif;

      -- one receive credit
      if engine[n].ready & reserved(n) < RECEIVE_DEPTH & (needs(n, 0) | needs(n, 1)) then
        if !needs(n, 0) then
          h := 1;
        elsif !needs(n, 1) then
          h := 0;
        elsif ROUND_ROBIN then
          h := 1 - engine[n].last_half;
        elsif engine[n].round[1] < engine[n].round[0] then
          h := 1;
        else
          h := 0;
        endif;
        if ROUND_ROBIN then
          engine[n].last_half := h;
        endif;
        engine[n].grants_left[h] := engine[n].grants_left[h] - 1;
        engine[n].outstanding[h] := engine[n].outstanding[h] + 1;
        c := channel_of(engine[n].round[h]);
        router_credit[n][c] := router_credit[n][c] + 1;
        busy := true;
      endif;

    endfor;
  endwhile;
end;

procedure clear_engine(n : node_t);
begin
  engine[n].ready := false;
  engine[n].started := 0;
  engine[n].running := false;
  engine[n].stage := 0;
  engine[n].step := 0;
  undefine engine[n].transmit;
  undefine engine[n].transmit_round;
  engine[n].transmit_count := 0;
  for c : channel_t do
    engine[n].transmit_credit[c] := 0;
  endfor;
  for h : half_t do
    open_half(n, h, ROUNDS + h);
  endfor;
  undefine engine[n].fifo;
  engine[n].fifo_count := 0;
  engine[n].last_half := 0;
end;

-- Core reset of one engine: its port drops exch_ready, and the router forgets
-- the credits that the engine granted and discards the flits queued for it and,
-- unless DISCARD_FROM is false, those from it.
procedure core_reset(n : node_t);
begin
  resets := resets + 1;
  engine[n].generation := 1;
  clear_engine(n);
  for c : channel_t do
    router_credit[n][c] := 0;
    discard_queue(n, c);
    if DISCARD_FROM then
      discard_queue(partner(n, c), c);
    endif;
  endfor;
end;

startstate
begin
  for n : node_t do
    engine[n].generation := 0;
    clear_engine(n);
    engine[n].ready := true;
    for c : channel_t do
      engine[n].transmit_credit[c] := ROUTER_SLOTS;
      queue[n][c].count := 0;
      undefine queue[n][c].flits;
      router_credit[n][c] := 0;
    endfor;
  endfor;
  resets := 0;
end;

ruleset n : node_t do

  -- Transform start
  -- After a core reset software enables no engine until every engine that takes
  -- part has been reset and its exch_ready is high again.
  rule "start"
    !engine[n].running & engine[n].started < TRANSFORMS & same_generation(n)
    & forall m : node_t do engine[m].ready endforall
  ==>
  begin
    assert engine[n].fifo_count = 0 "receive FIFO not empty at a transform start";
    engine[n].started := engine[n].started + 1;
    engine[n].running := true;
    engine[n].stage := 0;
    engine[n].step := 0;
    for h : half_t do
      open_half(n, h, h);
    endfor;
    settle();
  end;

  -- One flit's worth of groups. Stage 0 is the local stage before the first
  -- round, and stage r + 1 is round r, which sends when round r + 1 exists.
  rule "issue"
    engine[n].running & engine[n].step < FLITS
    & (engine[n].stage = 0 | engine[n].written[(engine[n].stage - 1) % 2] > engine[n].step)
    & (engine[n].stage = ROUNDS | engine[n].transmit_count < TRANSMIT_ROOM)
  ==>
  var f : flit_t; h : half_t; r : 0..ROUNDS-1;
  begin
    if engine[n].stage > 0 then
      r := engine[n].stage - 1;
      h := r % 2;
      assert engine[n].round[h] = r "lanes read a half that another round holds";
    endif;

    if engine[n].stage < ROUNDS then
      f.sequence := sequence_of(n);
      f.index := engine[n].step;
      f.generation := engine[n].generation;
      engine[n].transmit[engine[n].transmit_count] := f;
      engine[n].transmit_round[engine[n].transmit_count] := engine[n].stage;
      engine[n].transmit_count := engine[n].transmit_count + 1;
    endif;

    engine[n].step := engine[n].step + 1;

    -- stage turn, and the half of a finished round goes to the round two on
    if engine[n].step = FLITS then
      if engine[n].stage > 0 then
        assert engine[n].written[h] = FLITS & engine[n].received[h] = FLITS
             & engine[n].outstanding[h] = 0 & engine[n].grants_left[h] = 0
             "round released with flits or credits missing";
        open_half(n, h, r + 2);
      endif;
      if engine[n].stage = ROUNDS then
        engine[n].running := false;
      else
        engine[n].stage := engine[n].stage + 1;
        engine[n].step := 0;
      endif;
    endif;
    settle();
  end;

  rule "spontaneous core reset"
    CORE_RESET & resets = 0
  ==>
  begin
    core_reset(n);
    settle();
  end;

  -- Software resets every engine that takes part before the next transform.
  rule "software core reset"
    CORE_RESET & resets > 0 & engine[n].generation = 0
  ==>
  begin
    core_reset(n);
    settle();
  end;

  rule "reset release"
    !engine[n].ready
  ==>
  begin
    engine[n].ready := true;
    for c : channel_t do
      engine[n].transmit_credit[c] := ROUTER_SLOTS - queue[partner(n, c)][c].count;
    endfor;
    settle();
  end;

end;

-- Every engine has finished its transforms. The rule keeps this end state from
-- reading as a deadlock, so that any other state without a rule to fire does.
rule "finished"
  forall n : node_t do finished(n) endforall
==>
begin
end;

-- The router delivers a channel's flits in order, one receive credit each, and
-- the receiver checks the header against the round open on that channel.
ruleset d : node_t; c : channel_t do
  rule "deliver"
    engine[d].ready & queue[d][c].count > 0 & router_credit[d][c] > 0
  ==>
  var f : flit_t; h : half_t; found : boolean; live : boolean; k : 0..RECEIVE_DEPTH;
  begin
    f := queue[d][c].flits[0];
    dequeue(d, c);
    slot_freed(d, c);
    router_credit[d][c] := router_credit[d][c] - 1;
    live := f.generation = engine[d].generation;

    found := false;
    for i : half_t do
      if open(d, i) & channel_of(engine[d].round[i]) = c then
        found := true;
        h := i;
      endif;
    endfor;

    if found & engine[d].outstanding[h] > 0 then
      engine[d].outstanding[h] := engine[d].outstanding[h] - 1;
      if f.sequence = sequence_of(d) then
        assert live "flit from before a reset taken";
        k := engine[d].fifo_count;
        assert k < RECEIVE_DEPTH "flit pushed into a full receive FIFO";
        engine[d].fifo[k].half := h;
        engine[d].fifo[k].index := engine[d].received[h];
        engine[d].fifo[k].round := round_of(c);
        engine[d].fifo[k].flit := f;
        engine[d].fifo_count := k + 1;
        engine[d].received[h] := engine[d].received[h] + 1;
      else
        -- dropped, and its credit is granted again
        assert !live "flit of the running exchange dropped";
        engine[d].grants_left[h] := engine[d].grants_left[h] + 1;
      endif;
    else
      assert !live "flit with no open round or no credit";
    endif;
    settle();
  end;
end;

-- Checks

invariant "receive credits and queued flits fit the FIFO"
  forall n : node_t do reserved(n) <= RECEIVE_DEPTH endforall;

invariant "router and engine agree on receive credits"
  forall n : node_t do forall c : channel_t do
    engine[n].ready ->
      router_credit[n][c] = ((open(n, round_of(c) % 2) & engine[n].round[round_of(c) % 2] = round_of(c))
                              ? engine[n].outstanding[round_of(c) % 2] : 0)
  endforall endforall;

invariant "transmit credits never exceed the router's free slots"
  forall n : node_t do forall c : channel_t do
    engine[n].ready -> engine[n].transmit_credit[c] + queue[partner(n, c)][c].count <= ROUTER_SLOTS
  endforall endforall;

