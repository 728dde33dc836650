const
  GENERATORS: 2;
  BANKS: 2;
  WORDS: 2;
  TAGS: 4;
  JOB_STEPS: 0;
  ECO: false;
  CHECK_FILL_WAIT: false;
  CHECK_READ_WAIT: false;
  CHECK_READ_LOOP: false;
  CHECK_FILL_LOOP: false;
  READ_WAIT_LIMIT: 0;
  FILL_WAIT_LIMIT: 4;
  FILL_WIN_AGE: 4;
  WATCHED_BANK: 0;
  WATCHED_WORD: 0;

type
  generator_t: 0..GENERATORS-1;
  requester_t: 0..GENERATORS;
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  bit_t: 0..1;
  tag_t: 0..TAGS-1;
  wait_t: 0..READ_WAIT_LIMIT+1;
  age_t: 0..FILL_WAIT_LIMIT+1;
  count_t: 0..GENERATORS+1;
  job_step_t: 0..JOB_STEPS;

  phase_t: enum { PRESENT, ARBITRATE, REPLY };
  turn_t: enum { IDLE, WAITING, DONE };
  answer_t: enum { GRANT, REFUSE };
  access_t: enum { READ, WRITE };
  mark_t: enum { UNMARKED, MARKED };

  read_request_t: record
    word: word_t;
    tag: tag_t;
  end;

  write_request_t: record
    word: word_t;
    data: bit_t;
    urgent: boolean;
  end;

  reply_t: record
    answer: answer_t;
    bank: bank_t;
  end;

  generator_state_t: record
    turn: turn_t;
    stalled: boolean;
    bank: bank_t;
    word: word_t;
    wait: wait_t;
    tag: tag_t;
    steps: job_step_t;
  end;

  fill_state_t: record
    turn: turn_t;
    bank: bank_t;
    word: word_t;
    data: bit_t;
    age: age_t;
  end;

  operation_t: record
    access: access_t;
    owner: generator_t;
    word: word_t;
    data: bit_t;
    tag: tag_t;
    expect: bit_t;
  end;

  tile_word_t: record
    data: bit_t;
    tag: tag_t;
    expect: bit_t;
  end;

  registers_t: record
    phase: phase_t;
    generator: array [generator_t] of generator_state_t;
    fill: fill_state_t;
    read_inbox: array [bank_t] of array [generator_t] of read_request_t;
    write_inbox: array [bank_t] of write_request_t;
    arbitrated: array [bank_t] of boolean;
    generator_reply: array [generator_t] of reply_t;
    fill_reply: reply_t;
    granted: array [bank_t] of operation_t;
    zero_issue: array [generator_t] of tag_t;
    pointer: array [bank_t] of generator_t;
    fill_win: array [bank_t] of boolean;
    fill_win_next: array [bank_t] of boolean;
    address: array [bank_t] of operation_t;
    zero_stage: array [generator_t] of tag_t;
    read_return: array [generator_t] of tile_word_t;
    memory: bit_t;
    reference: bit_t;
  end;

var
  phase: phase_t;
  generator: array [generator_t] of generator_state_t;
  fill: fill_state_t;

  -- messages of the current cycle
  read_inbox: array [bank_t] of array [generator_t] of read_request_t;
  write_inbox: array [bank_t] of write_request_t;
  arbitrated: array [bank_t] of boolean;
  generator_reply: array [generator_t] of reply_t;
  fill_reply: reply_t;
  granted: array [bank_t] of operation_t;
  zero_issue: array [generator_t] of tag_t;

  -- arbiter registers
  pointer: array [bank_t] of generator_t;
  fill_win: array [bank_t] of boolean;
  fill_win_next: array [bank_t] of boolean;

  -- read path registers
  address: array [bank_t] of operation_t;
  zero_stage: array [generator_t] of tag_t;
  read_return: array [generator_t] of tile_word_t;

  -- the watched word in its macro and in the reference
  memory: bit_t;
  reference: bit_t;

  -- loop check, a copy of the state taken after a cycle that refused one requester
  mark: mark_t;
  mark_requester: requester_t;
  mark_registers: registers_t;

function pattern_bit(pattern: 0..(1 << GENERATORS) - 1; g: generator_t): boolean;
begin
  return ((pattern >> g) & 1) = 1;
end;

-- A job of JOB_STEPS steps ends with its last step, and the generator then waits for the round.
-- JOB_STEPS 0 gives endless jobs.
function job_ended(g: generator_t): boolean;
begin
  return JOB_STEPS > 0 & generator[g].steps = JOB_STEPS;
end;

function round_ended(): boolean;
begin
  return JOB_STEPS > 0 & forall g: generator_t do job_ended(g) end;
end;

procedure count_step(g: generator_t);
begin
  if JOB_STEPS > 0 then
    generator[g].steps := generator[g].steps + 1;
  end;
end;

function grants_on(b: bank_t): count_t;
var
  count: count_t;
begin
  count := 0;
  for g: generator_t do
    if !isundefined(generator_reply[g].answer) then
      if generator_reply[g].answer = GRANT & generator_reply[g].bank = b then
        count := count + 1;
      end;
    end;
  end;
  if !isundefined(fill_reply.answer) then
    if fill_reply.answer = GRANT & fill_reply.bank = b then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_flight(g: generator_t): tag_t;
var
  count: 0..2 * BANKS + 3;
begin
  count := 0;
  if !isundefined(zero_issue[g]) then count := count + 1; end;
  if !isundefined(zero_stage[g]) then count := count + 1; end;
  if !isundefined(read_return[g].tag) then count := count + 1; end;
  for b: bank_t do
    if !isundefined(granted[b].access) then
      if granted[b].access = READ & granted[b].owner = g then count := count + 1; end;
    end;
    if !isundefined(address[b].access) then
      if address[b].access = READ & address[b].owner = g then count := count + 1; end;
    end;
  end;
  return count;
end;

function watched(b: bank_t; w: word_t): boolean;
begin
  return b = WATCHED_BANK & w = WATCHED_WORD;
end;

function watched_write_in_flight(): boolean;
begin
  return exists b: bank_t do
    (!isundefined(granted[b].access)
     & granted[b].access = WRITE & watched(b, granted[b].word))
    | (!isundefined(address[b].access)
       & address[b].access = WRITE & watched(b, address[b].word))
  end;
end;

-- The wait counts feed no rule, and neither does the fill age in the base revision, so they are
-- left out. A state that comes back without them can then repeat forever.
function registers(): registers_t;
var
  copy: registers_t;
begin
  copy.phase := phase;
  copy.generator := generator;
  for g: generator_t do
    undefine copy.generator[g].wait;
  end;
  copy.fill := fill;
  if !ECO then
    undefine copy.fill.age;
  end;
  copy.read_inbox := read_inbox;
  copy.write_inbox := write_inbox;
  copy.arbitrated := arbitrated;
  copy.generator_reply := generator_reply;
  copy.fill_reply := fill_reply;
  copy.granted := granted;
  copy.zero_issue := zero_issue;
  copy.pointer := pointer;
  copy.fill_win := fill_win;
  copy.fill_win_next := fill_win_next;
  copy.address := address;
  copy.zero_stage := zero_stage;
  copy.read_return := read_return;
  copy.memory := memory;
  copy.reference := reference;
  return copy;
end;

function back_at_mark(): boolean;
var
  now: registers_t;
begin
  now := registers();
  return now = mark_registers;
end;

-- At the clock a requester with a request left was refused in the cycle, unless it was stalled.
function refused(r: requester_t): boolean;
begin
  if r = GENERATORS then
    return !isundefined(fill.bank);
  end;
  return !generator[r].stalled & !isundefined(generator[r].bank);
end;

-- Every loop that refuses a requester passes the end of a cycle in which it was refused, so the
-- mark is taken only there, and the state is compared only there.
function may_mark(r: 0..GENERATORS+1): boolean;
begin
  if r = GENERATORS + 1 then
    return true;
  end;
  if mark = MARKED | !refused(r) then
    return false;
  end;
  if r = GENERATORS then
    return CHECK_FILL_LOOP;
  end;
  return CHECK_READ_LOOP;
end;

procedure clear_mark();
begin
  mark := UNMARKED;
  undefine mark_requester;
  undefine mark_registers;
end;

procedure note_grant(r: requester_t);
begin
  if mark = MARKED & mark_requester = r then
    clear_mark();
  end;
end;

-- Requesters and arbiters act in index order within a phase. Their messages are independent,
-- and the fixed order cuts the interleavings that would otherwise multiply the states.
function generators_presented(g: 0..GENERATORS): boolean;
begin
  return forall h: generator_t do h >= g | generator[h].turn != IDLE end;
end;

function generators_answered(g: 0..GENERATORS): boolean;
begin
  return forall h: generator_t do h >= g | generator[h].turn != WAITING end;
end;

function earlier_banks_arbitrated(b: bank_t): boolean;
begin
  return forall c: bank_t do c >= b | arbitrated[c] end;
end;

-- requester to arbiter
procedure send_read(g: generator_t);
begin
  alias request: read_inbox[generator[g].bank][g] do
    if !isundefined(request.word) then
      error "second read request from one generator in a cycle";
    end;
    request.word := generator[g].word;
    request.tag := generator[g].tag;
  end;
  generator[g].turn := WAITING;
end;

procedure send_write();
begin
  alias request: write_inbox[fill.bank] do
    if !isundefined(request.word) then
      error "second fill write in a cycle";
    end;
    request.word := fill.word;
    if watched(fill.bank, fill.word) then
      request.data := fill.data;
    end;
    request.urgent := ECO & fill.age = FILL_WIN_AGE - 1;
  end;
  fill.turn := WAITING;
end;

-- arbiter to requester
procedure reply_generator(g: generator_t; answer: answer_t; b: bank_t);
begin
  if !isundefined(generator_reply[g].answer) then
    error "second reply to one generator in a cycle";
  end;
  generator_reply[g].answer := answer;
  generator_reply[g].bank := b;
end;

procedure reply_fill(answer: answer_t; b: bank_t);
begin
  if !isundefined(fill_reply.answer) then
    error "second reply to the fill writer in a cycle";
  end;
  fill_reply.answer := answer;
  fill_reply.bank := b;
end;

procedure grant_read(b: bank_t; g: generator_t);
begin
  if !isundefined(granted[b].access) then
    error "second grant on one bank in a cycle";
  end;
  granted[b].access := READ;
  granted[b].owner := g;
  granted[b].word := read_inbox[b][g].word;
  granted[b].tag := read_inbox[b][g].tag;
  if watched(b, granted[b].word) then
    granted[b].expect := reference;
  end;
  reply_generator(g, GRANT, b);
end;

procedure grant_write(b: bank_t);
begin
  if !isundefined(granted[b].access) then
    error "second grant on one bank in a cycle";
  end;
  granted[b].access := WRITE;
  granted[b].word := write_inbox[b].word;
  if watched(b, granted[b].word) then
    granted[b].data := write_inbox[b].data;
    reference := write_inbox[b].data;
  end;
  reply_fill(GRANT, b);
end;

procedure refuse_reads(b: bank_t);
begin
  for g: generator_t do
    if !isundefined(read_inbox[b][g].word) & isundefined(generator_reply[g].answer) then
      reply_generator(g, REFUSE, b);
    end;
  end;
end;

-- A tag counts the steps of its generator that are ahead of it, so a delivery moves every tag
-- of that tile down by one. Tags then carry no history and add no states.
procedure retire(g: generator_t);
begin
  generator[g].tag := generator[g].tag - 1;
  undefine read_return[g];
  if !isundefined(zero_issue[g]) then zero_issue[g] := zero_issue[g] - 1; end;
  if !isundefined(zero_stage[g]) then zero_stage[g] := zero_stage[g] - 1; end;
  for b: bank_t do
    if !isundefined(granted[b].access) then
      if granted[b].access = READ & granted[b].owner = g then
        granted[b].tag := granted[b].tag - 1;
      end;
    end;
    if !isundefined(address[b].access) then
      if address[b].access = READ & address[b].owner = g then
        address[b].tag := address[b].tag - 1;
      end;
    end;
  end;
end;

startstate "reset"
begin
  phase := PRESENT;
  for g: generator_t do
    generator[g].turn := IDLE;
    generator[g].stalled := false;
    undefine generator[g].bank;
    undefine generator[g].word;
    generator[g].wait := 0;
    generator[g].tag := 0;
    if JOB_STEPS > 0 then
      generator[g].steps := 0;
    end;
  end;
  fill.turn := IDLE;
  undefine fill.bank;
  undefine fill.word;
  undefine fill.data;
  fill.age := 0;
  undefine read_inbox;
  undefine write_inbox;
  undefine generator_reply;
  undefine fill_reply;
  undefine granted;
  undefine zero_issue;
  undefine address;
  undefine zero_stage;
  undefine read_return;
  for b: bank_t do
    arbitrated[b] := false;
    pointer[b] := 0;
    fill_win[b] := false;
    fill_win_next[b] := false;
  end;
  memory := 0;
  reference := 0;
  clear_mark();
end;

-- generators present
ruleset g: generator_t do
  rule "generator stalled"
    phase = PRESENT & generator[g].turn = IDLE & generators_presented(g)
    & generator[g].stalled
  ==>
  begin
    generator[g].turn := DONE;
  end;

  rule "generator waits for the round"
    phase = PRESENT & generator[g].turn = IDLE & generators_presented(g)
    & job_ended(g)
  ==>
  begin
    generator[g].turn := DONE;
  end;

  rule "generator reissues read"
    phase = PRESENT & generator[g].turn = IDLE & generators_presented(g)
    & !generator[g].stalled & !job_ended(g) & !isundefined(generator[g].bank)
  ==>
  begin
    send_read(g);
  end;

  ruleset b: bank_t; w: word_t do
    rule "generator issues read"
      phase = PRESENT & generator[g].turn = IDLE & generators_presented(g)
      & !generator[g].stalled & !job_ended(g) & isundefined(generator[g].bank)
    ==>
    begin
      generator[g].bank := b;
      generator[g].word := w;
      send_read(g);
    end;
  end;

  rule "generator steps without read"
    phase = PRESENT & generator[g].turn = IDLE & generators_presented(g)
    & !generator[g].stalled & !job_ended(g) & isundefined(generator[g].bank)
  ==>
  begin
    if !isundefined(zero_issue[g]) then
      error "second zero word from one generator in a cycle";
    end;
    zero_issue[g] := generator[g].tag;
    generator[g].tag := generator[g].tag + 1;
    count_step(g);
    generator[g].turn := DONE;
  end;
end;

-- fill writer presents
rule "fill idle"
  phase = PRESENT & fill.turn = IDLE & generators_presented(GENERATORS)
  & isundefined(fill.bank)
==>
begin
  fill.turn := DONE;
end;

-- only the watched word carries data
ruleset b: bank_t; w: word_t; d: bit_t do
  rule "fill issues write"
    phase = PRESENT & fill.turn = IDLE & generators_presented(GENERATORS)
    & isundefined(fill.bank) & (watched(b, w) | d = 0)
  ==>
  begin
    fill.bank := b;
    fill.word := w;
    if watched(b, w) then
      fill.data := d;
    end;
    fill.age := 0;
    send_write();
  end;
end;

rule "fill reissues write"
  phase = PRESENT & fill.turn = IDLE & generators_presented(GENERATORS)
  & !isundefined(fill.bank)
==>
begin
  send_write();
end;

rule "all requests presented"
  phase = PRESENT & fill.turn != IDLE
  & forall g: generator_t do generator[g].turn != IDLE end
==>
begin
  phase := ARBITRATE;
end;

-- bank arbiters
ruleset b: bank_t do
  rule "bank arbitrates"
    phase = ARBITRATE & !arbitrated[b] & earlier_banks_arbitrated(b)
  ==>
  var
    found: boolean;
    winner: generator_t;
    candidate: generator_t;
  begin
    arbitrated[b] := true;
    if fill_win[b] then
      if isundefined(write_inbox[b].word) then
        error "fill win registered without a fill write";
      end;
      grant_write(b);
      refuse_reads(b);
    else
      found := false;
      for i: 0..GENERATORS-1 do
        candidate := (pointer[b] + i) % GENERATORS;
        if !found & !isundefined(read_inbox[b][candidate].word) then
          found := true;
          winner := candidate;
        end;
      end;

      if found then
        grant_read(b, winner);
        pointer[b] := (winner + 1) % GENERATORS;
        refuse_reads(b);
        if !isundefined(write_inbox[b].word) then
          reply_fill(REFUSE, b);
          if write_inbox[b].urgent then
            fill_win_next[b] := true;
          end;
        end;
      elsif !isundefined(write_inbox[b].word) then
        grant_write(b);
      end;
    end;
    undefine read_inbox[b];
    undefine write_inbox[b];
  end;
end;

rule "all banks arbitrated"
  phase = ARBITRATE & forall b: bank_t do arbitrated[b] end
==>
begin
  for b: bank_t do
    arbitrated[b] := false;
  end;
  phase := REPLY;
end;

-- requesters take replies
ruleset g: generator_t do
  rule "generator takes reply"
    phase = REPLY & generator[g].turn = WAITING & generators_answered(g)
  ==>
  begin
    alias reply: generator_reply[g] do
      if isundefined(reply.answer) then
        error "read request left without a reply";
      end;
      if reply.bank != generator[g].bank then
        error "reply from a bank that was not asked";
      end;
      if reply.answer = GRANT then
        note_grant(g);
        undefine generator[g].bank;
        undefine generator[g].word;
        generator[g].wait := 0;
        generator[g].tag := generator[g].tag + 1;
        count_step(g);
      elsif generator[g].wait < READ_WAIT_LIMIT + 1 then
        generator[g].wait := generator[g].wait + 1;
      end;
      undefine reply;
    end;
    generator[g].turn := DONE;
  end;
end;

rule "fill takes reply"
  phase = REPLY & fill.turn = WAITING & generators_answered(GENERATORS)
==>
begin
  if isundefined(fill_reply.answer) then
    error "fill write left without a reply";
  end;
  if fill_reply.bank != fill.bank then
    error "reply from a bank that was not written";
  end;
  if fill_reply.answer = GRANT then
    note_grant(GENERATORS);
    undefine fill.bank;
    undefine fill.word;
    undefine fill.data;
    fill.age := 0;
  elsif fill.age < FILL_WAIT_LIMIT + 1 then
    fill.age := fill.age + 1;
  end;
  undefine fill_reply;
  fill.turn := DONE;
end;

-- clock edge, which marks a refused requester unless the last value is chosen
ruleset stall_pattern: 0..(1 << GENERATORS) - 1; marked: 0..GENERATORS+1 do
  rule "clock"
    phase = REPLY & fill.turn != WAITING
    & forall g: generator_t do generator[g].turn != WAITING end
    & may_mark(marked)
  ==>
  var
    loop_closes: boolean;
  begin
    loop_closes := false;
    if mark = MARKED then
      loop_closes := refused(mark_requester);
    end;

    if !isundefined(fill_reply.answer) then
      error "reply to a fill writer that did not ask";
    end;
    for g: generator_t do
      if !isundefined(generator_reply[g].answer) then
        error "reply to a generator that did not ask";
      end;
    end;

    -- tiles take read returns
    for g: generator_t do
      if !isundefined(read_return[g].tag) then
        assert read_return[g].tag = 0 "read word out of order";
        if !isundefined(read_return[g].expect) then
          assert read_return[g].data = read_return[g].expect "read word is not the last write";
        end;
        retire(g);
      end;
    end;

    -- zero words join the read returns
    for g: generator_t do
      if !isundefined(zero_stage[g]) then
        read_return[g].data := 0;
        read_return[g].tag := zero_stage[g];
        read_return[g].expect := 0;
      end;
    end;

    -- macros
    for b: bank_t do
      alias operation: address[b] do
        if !isundefined(operation.access) then
          if operation.access = WRITE then
            if watched(b, operation.word) then
              memory := operation.data;
            end;
          else
            if !isundefined(read_return[operation.owner].tag) then
              error "two words for one tile in a cycle";
            end;
            read_return[operation.owner].tag := operation.tag;
            if watched(b, operation.word) then
              read_return[operation.owner].data := memory;
              read_return[operation.owner].expect := operation.expect;
            end;
          end;
        end;
      end;
    end;

    address := granted;
    undefine granted;
    zero_stage := zero_issue;
    undefine zero_issue;

    fill_win := fill_win_next;
    for b: bank_t do
      fill_win_next[b] := false;
    end;

    -- next round
    if round_ended() then
      for g: generator_t do
        generator[g].steps := 0;
      end;
    end;

    -- The stall bit of a generator waiting for the round acts on nothing, so it is held low to
    -- save states.
    for g: generator_t do
      generator[g].stalled := pattern_bit(stall_pattern, g) & !job_ended(g);
      generator[g].turn := IDLE;
    end;
    fill.turn := IDLE;
    phase := PRESENT;

    if loop_closes then
      if back_at_mark() then
        error "request refused in a loop";
      end;
    elsif marked <= GENERATORS then
      mark := MARKED;
      mark_requester := marked;
      mark_registers := registers();
    end;
  end;
end;

-- ownership
invariant "at most one grant per bank"
  forall b: bank_t do grants_on(b) <= 1 end;

invariant "no replies while requests are presented"
  phase != PRESENT
  | (isundefined(fill_reply.answer)
     & forall g: generator_t do isundefined(generator_reply[g].answer) end);

invariant "fill win only in the ECO revision"
  ECO | forall b: bank_t do !fill_win[b] & !fill_win_next[b] end;

invariant "fill win only for the waiting write"
  phase = REPLY
  | forall b: bank_t do
      !fill_win[b] | (!isundefined(fill.bank) & fill.bank = b)
    end;

-- data
invariant "macro holds every landed write"
  watched_write_in_flight() | memory = reference;

-- order
invariant "every issued step is on its way to the tile"
  phase != PRESENT
  | forall g: generator_t do in_flight(g) = generator[g].tag end;

-- progress
invariant "read wait bounded"
  !CHECK_READ_WAIT | forall g: generator_t do generator[g].wait <= READ_WAIT_LIMIT end;

invariant "fill wait bounded"
  !CHECK_FILL_WAIT | fill.age <= FILL_WAIT_LIMIT;

-- reachability
cover "reads collide"
  exists g: generator_t do generator[g].wait > 0 end;

cover "read waits the full bound"
  !CHECK_READ_WAIT | exists g: generator_t do generator[g].wait = READ_WAIT_LIMIT end;

cover "fill write waits the full bound"
  !CHECK_FILL_WAIT | fill.age = FILL_WAIT_LIMIT;

cover "fill write refused"
  fill.age > 0;

cover "fill write wins outright"
  !ECO | exists b: bank_t do fill_win[b] end;

cover "read returns a written one"
  exists g: generator_t do
    !isundefined(read_return[g].data) & read_return[g].data = 1
  end;

cover "zero word reaches a tile"
  exists g: generator_t do !isundefined(zero_stage[g]) end;

cover "generator waits for the round"
  JOB_STEPS = 0 | exists g: generator_t do job_ended(g) & !round_ended() end;
