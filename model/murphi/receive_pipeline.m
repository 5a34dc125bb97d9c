-- Receive write path and lane reads of one engine, one rule firing a core_clk cycle

const
  ROUNDS : 3;
  WORDS : 16;
  FLITS : 8;
  DEPTH : 8;
  PIPE : 2;

  -- Variants. By default the receiver keeps off a macro only in a cycle in which
  -- a group that reads it issues. READ_NEXT_HOLDS is exch_read_next as the RTL
  -- has it, which also holds the receiver off while a ready group can't issue.
  READ_NEXT_HOLDS : false;
  IGNORE_READS : false;
  WORD1_FIRST : false;
  COUNT_AT_PUSH : false;

type
  round_t : 0..ROUNDS+1;
  live_round_t : 0..ROUNDS-1;
  half_t : 0..1;
  macro_t : 0..1;
  word_t : 0..WORDS-1;
  address_t : 0..FLITS-1;
  flit_t : 0..FLITS-1;
  pointer_t : 0..DEPTH-1;

  -- round and word that a macro cell holds, or that a write or read means
  tag_t : record
    round : live_round_t;
    word : word_t;
  end;

  location_t : record
    half : half_t;
    address : address_t;
  end;

  entry_t : record
    half : half_t;
    index : flit_t;
    round : live_round_t;
    flit : flit_t;
  end;

  phase_t : enum { SETUP_A, SETUP_B, RUN, FINISH, DONE };

var
  -- router and transmit side
  router_credit : array[live_round_t] of 0..DEPTH;
  router_sent : array[live_round_t] of 0..FLITS;
  transmit_stopped : boolean;

  -- input register
  in_valid : boolean;
  in_round : live_round_t;
  in_flit : flit_t;

  -- round state of each half
  xfer_start : boolean;
  round_number : array[half_t] of round_t;
  round_open : array[half_t] of boolean;
  round_load : array[half_t] of boolean;
  round_head : array[half_t] of round_t;
  grants_left : array[half_t] of 0..FLITS;
  outstanding : array[half_t] of 0..DEPTH;
  received : array[half_t] of 0..FLITS;
  words_ready : array[half_t] of 0..WORDS;

  -- receive FIFO and macro writes
  entry : array[pointer_t] of entry_t;
  write_pointer : pointer_t;
  read_pointer : pointer_t;
  word0_pointer : pointer_t;
  word0_ahead : 0..DEPTH;
  fifo_count : 0..DEPTH;
  reserved : 0..DEPTH;
  credit_round : round_t;
  write_enable : array[macro_t] of boolean;
  write_location : array[macro_t] of location_t;
  write_tag : array[macro_t] of tag_t;

  -- exchange macros
  cell : array[macro_t] of array[half_t] of array[address_t] of tag_t;

  -- sequencer
  phase : phase_t;
  stage : live_round_t;
  current_stage : live_round_t;
  stage_first : boolean;
  cand_valid : boolean;
  cand_count : word_t;
  next_count : 0..WORDS;
  issue_valid : boolean;
  pipe : 0..PIPE;
  read_enable : array[macro_t] of boolean;
  read_location : location_t;
  read_tag : tag_t;
  half_release : array[half_t] of boolean;

-- Every stage is a round stage. Rounds 0 and 1 send to the next round and the
-- last one doesn't, so the transmit stop applies to the first two.
function sends(s : live_round_t) : boolean;
begin
  return s + 1 < ROUNDS;
end;

function pointer_add(p : pointer_t; n : 0..DEPTH) : pointer_t;
begin
  return (p + n) % DEPTH;
end;

startstate
begin
  for g : live_round_t do
    router_credit[g] := 0;
    router_sent[g] := 0;
  endfor;
  transmit_stopped := false;
  in_valid := false;
  undefine in_round;
  undefine in_flit;

  xfer_start := true;
  for h : half_t do
    round_number[h] := h;
    round_open[h] := false;
    round_load[h] := false;
    undefine round_head[h];
    grants_left[h] := FLITS;
    outstanding[h] := 0;
    received[h] := 0;
    words_ready[h] := 0;
    half_release[h] := false;
  endfor;

  undefine entry;
  write_pointer := 0;
  read_pointer := 0;
  word0_pointer := 0;
  word0_ahead := 0;
  fifo_count := 0;
  reserved := 0;
  credit_round := ROUNDS;
  for m : macro_t do
    write_enable[m] := false;
    read_enable[m] := false;
  endfor;
  undefine write_location;
  undefine write_tag;
  undefine cell;

  phase := SETUP_A;
  stage := 0;
  current_stage := 0;
  stage_first := false;
  cand_valid := false;
  cand_count := 0;
  next_count := 0;
  issue_valid := false;
  pipe := 0;
  undefine read_location;
  undefine read_tag;
end;

-- The transmit side may stop for good, to check that the receiver still drains.
rule "transmit stops for good"
  !transmit_stopped & phase != DONE
==>
begin
  transmit_stopped := true;
end;

-- One clock cycle. The router may put one flit of round arrival on the port
-- (arrival = ROUNDS for none), and the transmit FIFO may or may not have room.
ruleset arrival : 0..ROUNDS; room : boolean do
  rule "cycle"
    phase != DONE
    & (arrival = ROUNDS | (router_credit[arrival] > 0 & router_sent[arrival] < FLITS))
    & !(transmit_stopped & room)
  ==>
  var
    match : array[half_t] of boolean;
    accepted : array[half_t] of boolean;
    need : array[half_t] of boolean;
    granted : array[half_t] of boolean;
    written : array[half_t] of boolean;
    push : boolean;
    push_half : half_t;
    write0 : boolean;
    write1 : boolean;
    pop : boolean;
    grant : boolean;
    grant_half : half_t;
    current_round : live_round_t;
    current_half : half_t;
    round_wait : boolean;
    transmit_wait : boolean;
    turn_wait : boolean;
    go : boolean;
    last_group : boolean;
    transform_last : boolean;
    cand_load : boolean;
    read_next : array[macro_t] of boolean;
    lead : macro_t;
    lead_write : boolean;
    follow_write : boolean;
    e : entry_t;
  begin
    -- Macro accesses at this edge, from the registered requests
    for m : macro_t do
      if write_enable[m] then
        assert write_tag[m].round % 2 = write_location[m].half
             & write_tag[m].word % 2 = m
             & write_tag[m].word / 2 = write_location[m].address
             "word written away from its round's half and index";
        cell[m][write_location[m].half][write_location[m].address] := write_tag[m];
      endif;
      if read_enable[m] then
        assert !isundefined(cell[m][read_location.half][read_location.address].round)
             & cell[m][read_location.half][read_location.address] = read_tag
             "lanes read a word that is not written yet";
      endif;
    endfor;

    -- Sequencer decode
    current_round := current_stage;
    current_half := current_stage % 2;
    round_wait := words_ready[current_half] <= cand_count;
    transmit_wait := sends(current_stage) & !room;
    turn_wait := stage_first & (pipe > 0 | issue_valid);
    go := phase = RUN & cand_valid & !round_wait & !transmit_wait & !turn_wait;
    last_group := go & cand_count = WORDS - 1;
    transform_last := last_group & stage = ROUNDS - 1;
    cand_load := phase = RUN & next_count < WORDS & (!cand_valid | go);

    for m : macro_t do
      if IGNORE_READS then
        read_next[m] := false;
      elsif READ_NEXT_HOLDS then
        read_next[m] := cand_valid & !round_wait & cand_count % 2 = m;
      else
        read_next[m] := go & cand_count % 2 = m;
      endif;
    endfor;

    -- Header check: every flit here carries the header that its round expects
    for h : half_t do
      match[h] := round_open[h] & in_valid & round_head[h] = in_round;
      accepted[h] := match[h] & outstanding[h] != 0;
      need[h] := round_open[h] & grants_left[h] != 0;
    endfor;
    push := accepted[0] | accepted[1];
    push_half := accepted[1] ? 1 : 0;
    assert !in_valid | push "flit on a channel that the receiver does not expect";
    assert !(push & fifo_count = DEPTH) "flit pushed into a full receive FIFO";

    -- Macro write decisions. The lead pointer writes the first word of a flit and
    -- may run ahead into later flits, as many as word0_ahead counts. The follow
    -- pointer writes the other word of the head flit and pops it.
    lead := WORD1_FIRST ? 1 : 0;
    lead_write := fifo_count > word0_ahead & !read_next[lead];
    follow_write := (word0_ahead != 0 | lead_write) & !read_next[1 - lead];
    write0 := WORD1_FIRST ? follow_write : lead_write;
    write1 := WORD1_FIRST ? lead_write : follow_write;
    pop := follow_write;

    -- A flit counts as two words once its word 1 write is decided
    for h : half_t do
      if COUNT_AT_PUSH then
        written[h] := push & push_half = h;
      else
        written[h] := write1 & entry[WORD1_FIRST ? word0_pointer : read_pointer].half = h;
      endif;
    endfor;

    -- Credit grant, older round first
    grant := reserved < DEPTH & (need[0] | need[1]);
    grant_half := (need[1] & (!need[0] | round_number[1] < round_number[0])) ? 1 : 0;
    for h : half_t do
      granted[h] := grant & grant_half = h;
    endfor;

    -- Router: takes this cycle's credit pulse, puts the chosen flit on the port
    if credit_round < ROUNDS then
      router_credit[credit_round] := router_credit[credit_round] + 1;
    endif;

    -- Macro write registers
    for m : macro_t do
      write_enable[m] := false;
      undefine write_location[m];
      undefine write_tag[m];
    endfor;
    if lead_write then
      e := entry[word0_pointer];
      write_enable[lead] := true;
      write_location[lead].half := e.half;
      write_location[lead].address := e.index;
      write_tag[lead].round := e.round;
      write_tag[lead].word := 2 * e.flit + lead;
    endif;
    if follow_write then
      e := entry[read_pointer];
      write_enable[1 - lead] := true;
      write_location[1 - lead].half := e.half;
      write_location[1 - lead].address := e.index;
      write_tag[1 - lead].round := e.round;
      write_tag[1 - lead].word := 2 * e.flit + 1 - lead;
    endif;

    -- Receive FIFO
    if pop then
      undefine entry[read_pointer];
      read_pointer := pointer_add(read_pointer, 1);
    endif;
    if push then
      entry[write_pointer].half := push_half;
      entry[write_pointer].index := received[push_half];
      entry[write_pointer].round := in_round;
      entry[write_pointer].flit := in_flit;
      write_pointer := pointer_add(write_pointer, 1);
    endif;
    if lead_write then
      word0_pointer := pointer_add(word0_pointer, 1);
    endif;
    word0_ahead := word0_ahead + (lead_write ? 1 : 0) - (pop ? 1 : 0);

    fifo_count := fifo_count + (push ? 1 : 0) - (pop ? 1 : 0);
    reserved := reserved + (grant ? 1 : 0) - (pop ? 1 : 0);
    if grant then
      credit_round := round_head[grant_half];
    else
      credit_round := ROUNDS;
    endif;

    -- Round counters, then the round state of each half
    for h : half_t do
      assert !(half_release[h] & round_open[h]) | words_ready[h] = WORDS "half released with words missing";
      if xfer_start | half_release[h] then
        grants_left[h] := FLITS;
        outstanding[h] := 0;
        received[h] := 0;
        words_ready[h] := 0;
      else
        grants_left[h] := grants_left[h] - (granted[h] ? 1 : 0);
        outstanding[h] := outstanding[h] + (granted[h] ? 1 : 0) - (accepted[h] ? 1 : 0);
        received[h] := received[h] + (accepted[h] ? 1 : 0);
        assert !written[h] | words_ready[h] + 2 <= WORDS "more words counted than the round has";
        words_ready[h] := words_ready[h] + (written[h] ? 2 : 0);
      endif;

      if xfer_start then
        round_number[h] := h;
        round_open[h] := false;
        round_load[h] := true;
      elsif half_release[h] then
        round_number[h] := round_number[h] + 2;
        round_open[h] := false;
        round_load[h] := true;
      elsif round_load[h] then
        round_open[h] := round_number[h] < ROUNDS;
        round_head[h] := round_number[h];
        round_load[h] := false;
      endif;
    endfor;

    -- Port input register
    if arrival < ROUNDS then
      in_valid := true;
      in_round := arrival;
      in_flit := router_sent[arrival];
      router_credit[arrival] := router_credit[arrival] - 1;
      router_sent[arrival] := router_sent[arrival] + 1;
    else
      in_valid := false;
      undefine in_round;
      undefine in_flit;
    endif;

    -- Issue register and lanes
    for m : macro_t do
      read_enable[m] := go & cand_count % 2 = m;
    endfor;
    if go then
      issue_valid := true;
      pipe := PIPE;
      read_location.half := current_half;
      read_location.address := cand_count / 2;
      read_tag.round := current_round;
      read_tag.word := cand_count;
    else
      issue_valid := false;
      if pipe > 0 then
        pipe := pipe - 1;
      endif;
      undefine read_location;
      undefine read_tag;
    endif;
    for h : half_t do
      half_release[h] := last_group & current_half = h;
    endfor;

    -- Candidate register
    if phase = SETUP_B then
      cand_valid := false;
      next_count := 0;
      cand_count := 0;
    elsif cand_load then
      cand_valid := true;
      cand_count := next_count;
      next_count := next_count + 1;
    elsif go then
      cand_valid := false;
    endif;

    -- Stage walk and sequencer state
    if phase = SETUP_B then
      stage_first := true;
    elsif go then
      stage_first := false;
    endif;
    switch phase
      case SETUP_A:
        current_stage := stage;
        phase := SETUP_B;
      case SETUP_B:
        phase := RUN;
      case RUN:
        if transform_last then
          phase := FINISH;
        elsif last_group then
          stage := stage + 1;
          phase := SETUP_A;
        endif;
      case FINISH:
        if pipe = 0 & !issue_valid then
          phase := DONE;
        endif;
    endswitch;
    if phase = DONE | phase = SETUP_A then
      cand_count := 0;
      next_count := 0;
    endif;
    xfer_start := false;
  end;
end;

rule "finished"
  phase = DONE
==>
begin
end;

-- Checks

invariant "no read and write on one macro in one cycle"
  forall m : macro_t do !(write_enable[m] & read_enable[m]) endforall;

invariant "credits outstanding and queued flits fit the FIFO"
  outstanding[0] + outstanding[1] + fifo_count = reserved & reserved <= DEPTH;

liveness "the lanes finish unless the transmit side stops for good"
  phase = DONE | transmit_stopped;

liveness "the receiver drains whatever the transmit side does"
  fifo_count = 0;
