-- Context store request, read and response pipelines, one rule per core clock

const
  REQUEST_STAGES: 3;
  RESPONSE_STAGES: 3;
  -- EBR with output register (2), word select, ECC decode, correction
  READ_STAGES: 5;

  VERSION_LIMIT: 2;
  PORT0_LIMIT: 2;
  PORT1_LIMIT: 1;
  CONFIG_LIMIT: 1;
  SCRUB_LIMIT: 1;
  FLIP_LIMIT: 1;
  DROP_LIMIT: 1;

  -- longest run of cycles without a grant while a request waits, and the
  -- longest wait of a port 0 request at the arbiter
  STALL_BOUND: 6;
  WAIT_BOUND: 16;

  -- Each of these, set true, removes one mechanism of the store. run.sh
  -- checks that every one of them fails.
  SCRUB_UNLOCKED: false;
  CONFIG_UNLOCKED: false;
  RESET_IGNORES_REPLIES: false;
  READS_OVERTAKE_WRITES: false;

type
  requester_t: enum { PORT0, PORT1, CONFIG, SCRUBBER };
  word_t: enum { KEY0, STATE0, STATE1 };
  op_t: enum { OP_READ, OP_WRITE, OP_CHECK, OP_SCRUB };

  version_t: 0..VERSION_LIMIT;
  epoch_t: 0..1;
  wait_t: 0..WAIT_BOUND;
  stall_t: 0..STALL_BOUND;
  req_stage_t: 0..REQUEST_STAGES-1;
  resp_stage_t: 0..RESPONSE_STAGES-1;
  read_stage_t: 0..READ_STAGES-1;

  value_t: record
    open: boolean;
    version: version_t;
  end;

  cell_t: record
    value: value_t;
    flipped: boolean;
  end;

  request_t: record
    op: op_t;
    word: word_t;
    value: value_t;
    expect: value_t;
    epoch: epoch_t;
  end;

  read_t: record
    who: requester_t;
    op: op_t;
    word: word_t;
    data: value_t;
    flipped: boolean;
    key: value_t;
    expect: value_t;
    epoch: epoch_t;
  end;

  response_t: record
    op: op_t;
    data: value_t;
    expect: value_t;
    epoch: epoch_t;
    accepted: boolean;
  end;

  channel_t: array [req_stage_t] of request_t;
  return_t: array [resp_stage_t] of response_t;

  port_action_t: enum { IDLE, READ, WRITE, DROP };
  phase_t: enum { RUNNING, DRAINING };

  port_t: record
    phase: phase_t;
    epoch: epoch_t;
    issued: value_t;
    outstanding: 0..PORT0_LIMIT;
    used: 0..PORT0_LIMIT;
  end;

var
  memory: array [word_t] of cell_t;

  channel: array [requester_t] of channel_t;
  returns: array [requester_t] of return_t;
  pipe: array [read_stage_t] of read_t;

  lock: requester_t;
  last: requester_t;
  -- the port or configuration request chosen in the cycle before, granted in
  -- this one (undefined: none)
  ahead: requester_t;
  stalled: stall_t;
  waited: wait_t;

  port: array [0..1] of port_t;
  scrub_word: word_t;
  configs: 0..CONFIG_LIMIT;
  config_key: version_t;
  finished: 0..CONFIG_LIMIT;
  scrubs: 0..SCRUB_LIMIT;
  flips: 0..FLIP_LIMIT;
  drops: 0..DROP_LIMIT;

function owner(w: word_t): requester_t;
begin
  switch w
    case KEY0: return CONFIG;
    case STATE0: return PORT0;
    else return PORT1;
  endswitch;
end;

function port_word(p: 0..1): word_t;
begin
  if p = 0 then return STATE0; else return STATE1; endif;
end;

function next_of(r: requester_t): requester_t;
begin
  switch r
    case PORT0: return PORT1;
    case PORT1: return CONFIG;
    case CONFIG: return SCRUBBER;
    else return PORT0;
  endswitch;
end;

function busy(r: requester_t): boolean;
begin
  if r = SCRUBBER then
    return !isundefined(scrub_word);
  else
    return !isundefined(channel[r][REQUEST_STAGES - 1].op);
  endif;
end;

-- a port's reads that are still in the store or on their way back
function in_flight(r: requester_t): boolean;
begin
  return (exists i: read_stage_t do !isundefined(pipe[i].op) & pipe[i].who = r end)
       | (exists i: resp_stage_t do !isundefined(returns[r][i].op) end);
end;

procedure write_word(w: word_t; v: value_t; writer: requester_t);
begin
  assert writer = owner(w) "a second writer changes a word";
  memory[w].value := v;
  memory[w].flipped := false;
end;

startstate "closed, nothing in flight"
begin
  undefine memory;
  for w: word_t do
    memory[w].value.open := false;
    memory[w].value.version := 0;
    memory[w].flipped := false;
  end;

  undefine channel;
  undefine returns;
  undefine pipe;
  undefine lock;
  undefine ahead;
  last := CONFIG;
  stalled := 0;
  waited := 0;

  for p := 0 to 1 do
    port[p].phase := RUNNING;
    port[p].epoch := 0;
    port[p].issued.open := false;
    port[p].issued.version := 0;
    port[p].outstanding := 0;
    port[p].used := 0;
  end;
  undefine scrub_word;
  configs := 0;
  config_key := 0;
  finished := 0;
  scrubs := 0;
  flips := 0;
  drops := 0;
end;

------------------------------------------------------------------------------
-- Events between clock edges

ruleset w: word_t do
  rule "single-bit error"
    flips < FLIP_LIMIT & !memory[w].flipped
  ==>
  begin
    flips := flips + 1;
    memory[w].flipped := true;
  end;

  rule "scrubber asks for a word"
    scrubs < SCRUB_LIMIT & isundefined(scrub_word)
  ==>
  begin
    scrubs := scrubs + 1;
    scrub_word := w;
  end;
end;

------------------------------------------------------------------------------
-- One core clock

ruleset act0: port_action_t; act1: port_action_t; config: boolean; overtake: boolean do
  rule "clock"
    (act1 != DROP)
    & (act0 != IDLE -> port[0].used < PORT0_LIMIT & port[0].phase = RUNNING)
    & (act1 != IDLE -> port[1].used < PORT1_LIMIT & port[1].phase = RUNNING)
    & (act0 = DROP -> drops < DROP_LIMIT)
    & (config -> configs < CONFIG_LIMIT)
    & (overtake -> READS_OVERTAKE_WRITES)
  ==>
  var
    slot_taken: boolean;
    winner: requester_t;
    candidate: requester_t;
    granted: request_t;
    granted_from: req_stage_t;
    entry: read_t;
    leaving: read_t;
    answer: response_t;
    delivered: response_t;
    issue: request_t;
    act: port_action_t;
    p: 0..1;
    held: boolean;
    was_locked: boolean;
    choice: requester_t;
    pending: array [requester_t] of boolean;
  begin
    undefine winner;
    undefine granted;
    undefine granted_from;
    undefine entry;
    undefine answer;
    undefine choice;
    slot_taken := false;
    was_locked := !isundefined(lock);
    for r: requester_t do pending[r] := busy(r); end;

    -- leaving the correction stage
    leaving := pipe[READ_STAGES - 1];
    if !isundefined(leaving.op) then
      switch leaving.op
      case OP_READ:
        answer.op := OP_READ;
        answer.data := leaving.data;
        answer.expect := leaving.expect;
        answer.epoch := leaving.epoch;
      case OP_CHECK:
        -- the locked read-check-write writes in the cycle its check completes
        answer.op := OP_CHECK;
        answer.accepted := !leaving.data.open;
        if !leaving.data.open then
          assert !memory[STATE0].value.open "configuration written to an open connection";
          write_word(KEY0, leaving.key, CONFIG);
          slot_taken := true;
        endif;
        finished := finished + 1;
        if !isundefined(lock) then if lock = CONFIG then undefine lock; endif; endif;
      case OP_SCRUB:
        if leaving.flipped then
          assert memory[leaving.word].value = leaving.data "scrubber correction overwrites a newer write";
          memory[leaving.word].value := leaving.data;
          memory[leaving.word].flipped := false;
          slot_taken := true;
        endif;
        if !isundefined(lock) then if lock = SCRUBBER then undefine lock; endif; endif;
      endswitch;
    endif;

    -- The grant of a port or the configuration path was chosen in the cycle
    -- before; the scrubber is granted when nothing was chosen. None while a
    -- read-check-write or a scrub is locked, counting the cycle its lock ends.
    if !slot_taken & !was_locked then
      if !isundefined(ahead) then
        if busy(ahead) then winner := ahead; endif;
      elsif busy(SCRUBBER) then
        winner := SCRUBBER;
      endif;
      if READS_OVERTAKE_WRITES & overtake & !isundefined(winner) then
        if winner = PORT0 & channel[PORT0][REQUEST_STAGES - 1].op = OP_WRITE
           & !isundefined(channel[PORT0][REQUEST_STAGES - 2].op) then
          if channel[PORT0][REQUEST_STAGES - 2].op = OP_READ then
            granted_from := REQUEST_STAGES - 2;
          endif;
        endif;
      endif;
    endif;

    -- Round-robin choice for the next cycle among the ports and the
    -- configuration path that wait now, leaving out the one chosen for this
    -- cycle, whose next request is not known yet. None while locked, while
    -- the scrubber waits, or when this cycle's grant locks.
    if !was_locked & !pending[SCRUBBER] & (isundefined(ahead) | ahead != CONFIG) then
      if !isundefined(winner) then
        if winner != SCRUBBER then last := winner; endif;
      endif;
      candidate := next_of(last);
      for i := 1 to 4 do
        if isundefined(choice) & candidate != SCRUBBER & pending[candidate] then
          if isundefined(ahead) | candidate != ahead then choice := candidate; endif;
        endif;
        candidate := next_of(candidate);
      end;
    endif;

    if !isundefined(winner) then
      if winner != SCRUBBER then last := winner; endif;
      if winner = SCRUBBER then
        entry.who := SCRUBBER;
        entry.op := OP_SCRUB;
        entry.word := scrub_word;
        entry.data := memory[scrub_word].value;
        entry.flipped := memory[scrub_word].flipped;
        undefine scrub_word;
        if !SCRUB_UNLOCKED then lock := SCRUBBER; endif;
      else
        if isundefined(granted_from) then granted_from := REQUEST_STAGES - 1; endif;
        granted := channel[winner][granted_from];
        undefine channel[winner][granted_from];
        switch granted.op
        case OP_WRITE:
          write_word(granted.word, granted.value, winner);
        case OP_READ:
          entry.who := winner;
          entry.op := OP_READ;
          entry.word := granted.word;
          entry.data := memory[granted.word].value;
          entry.flipped := memory[granted.word].flipped;
          entry.expect := granted.expect;
          entry.epoch := granted.epoch;
        case OP_CHECK:
          entry.who := CONFIG;
          entry.op := OP_CHECK;
          entry.word := STATE0;
          entry.data := memory[STATE0].value;
          entry.flipped := memory[STATE0].flipped;
          entry.key := granted.value;
          if !CONFIG_UNLOCKED then lock := CONFIG; endif;
        endswitch;
      endif;
    endif;

    -- waiting at the arbiter
    if isundefined(winner) & !slot_taken & (exists r: requester_t do pending[r] end) then
      assert stalled < STALL_BOUND "arbiter idles longer than the bound with a request waiting";
      stalled := stalled + 1;
    else
      stalled := 0;
    endif;
    if pending[PORT0] & (isundefined(winner) | winner != PORT0) then
      assert waited < WAIT_BOUND "port request waits longer than the bound at the arbiter";
      waited := waited + 1;
    else
      waited := 0;
    endif;
    if isundefined(choice) then undefine ahead; else ahead := choice; endif;

    -- read pipeline
    for i := READ_STAGES - 1 to 1 by -1 do
      pipe[i] := pipe[i - 1];
    end;
    pipe[0] := entry;

    -- response channels deliver, then shift
    for r: requester_t do
      if r != SCRUBBER then
        delivered := returns[r][RESPONSE_STAGES - 1];
        if !isundefined(delivered.op) & r != CONFIG then
          p := (r = PORT0 ? 0 : 1);
          assert delivered.epoch = port[p].epoch "reply from before the port's reset";
          assert delivered.data = delivered.expect "read returns a value older than the port's own write";
          port[p].outstanding := port[p].outstanding - 1;
        endif;
        for i := RESPONSE_STAGES - 1 to 1 by -1 do
          returns[r][i] := returns[r][i - 1];
        end;
        if !isundefined(leaving.op) & leaving.who = r then
          returns[r][0] := answer;
        else
          undefine returns[r][0];
        endif;
      endif;
    end;

    -- request channels shift towards the arbiter
    for r: requester_t do
      if r != SCRUBBER then
        for i := REQUEST_STAGES - 1 to 1 by -1 do
          if isundefined(channel[r][i].op) then
            channel[r][i] := channel[r][i - 1];
            undefine channel[r][i - 1];
          endif;
        end;
      endif;
    end;

    -- ports issue
    for q := 0 to 1 do
      act := (q = 0 ? act0 : act1);
      alias P: port[q] do
        undefine issue;
        switch act
        case READ:
          issue.op := OP_READ;
          issue.word := port_word(q);
          issue.expect := P.issued;
          issue.epoch := P.epoch;
        case WRITE:
          issue.op := OP_WRITE;
          issue.word := port_word(q);
          issue.value.open := !P.issued.open;
          issue.value.version := P.issued.version + 1;
        case DROP:
          drops := drops + 1;
          P.phase := DRAINING;
        else
        endswitch;
        if !isundefined(issue.op) then
          alias C: channel[(q = 0 ? PORT0 : PORT1)] do
            -- a full channel holds the port back for this cycle
            if isundefined(C[0].op) then
              C[0] := issue;
              P.used := P.used + 1;
              if act = READ then P.outstanding := P.outstanding + 1; endif;
              if act = WRITE then P.issued := issue.value; endif;
            endif;
          end;
        endif;
      end;
    end;

    -- configuration path
    if config & isundefined(channel[CONFIG][0].op) then
      configs := configs + 1;
      config_key := config_key + 1;
      channel[CONFIG][0].op := OP_CHECK;
      channel[CONFIG][0].word := KEY0;
      channel[CONFIG][0].value.open := false;
      channel[CONFIG][0].value.version := config_key;
    endif;

    -- a dropped port resets once its channel has drained and its reads are back
    for q := 0 to 1 do
      alias P: port[q] do
        if P.phase = DRAINING then
          held := false;
          for i := 0 to REQUEST_STAGES - 1 do
            if !isundefined(channel[(q = 0 ? PORT0 : PORT1)][i].op) then held := true; endif;
          end;
          if !held & (RESET_IGNORES_REPLIES | !in_flight(q = 0 ? PORT0 : PORT1)) then
            P.phase := RUNNING;
            P.epoch := 1 - P.epoch;
            P.outstanding := 0;
          endif;
        endif;
      end;
    end;
  end;
end;

------------------------------------------------------------------------------

invariant "a state word holds its port's newest write once the channel is empty"
  forall q: 0..1 do
    (forall i: req_stage_t do isundefined(channel[(q = 0 ? PORT0 : PORT1)][i].op) end)
    -> memory[port_word(q)].value = port[q].issued
  end;
