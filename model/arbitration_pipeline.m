const
  GENERATORS: 2;
  BANKS: 2;
  WORDS: 2;
  TAPS: 2;
  POSITIONS: 2;
  STEPS: TAPS * POSITIONS;
  FILL: GENERATORS;
  ROUNDS: false;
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
  step_t: 0..STEPS-1;
  wait_t: 0..READ_WAIT_LIMIT+1;
  age_t: 0..FILL_WAIT_LIMIT+1;
  count_t: 0..GENERATORS+BANKS+1;
  access_t: enum { READ, WRITE };
  mark_t: enum { UNMARKED, MARKED };

  request_t: record
    read: boolean;
    bank: bank_t;
    word: word_t;
  end;

  requests_t: array [generator_t] of request_t;
  grants_t: array [bank_t] of array [requester_t] of boolean;
  pointers_t: array [bank_t] of generator_t;

  fill_write_t: record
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
    step: step_t;
    expect: bit_t;
  end;

  macro_word_t: record
    owner: generator_t;
    data: bit_t;
    step: step_t;
    expect: bit_t;
  end;

  tile_word_t: record
    data: bit_t;
    step: step_t;
    expect: bit_t;
  end;

  registers_t: record
    dilation_one: boolean;
    edge: array [generator_t] of boolean;
    counter: array [generator_t] of step_t;
    ended: array [generator_t] of boolean;
    stall: array [generator_t] of boolean;
    current: array [generator_t] of request_t;
    upcoming: array [generator_t] of request_t;
    fill: fill_write_t;
    pointer: pointers_t;
    fill_win: array [bank_t] of boolean;
    address: array [bank_t] of operation_t;
    macro_out: array [bank_t] of macro_word_t;
    zero_stage1: array [generator_t] of step_t;
    zero_stage2: array [generator_t] of step_t;
    bank_output: array [generator_t] of tile_word_t;
    expect: array [generator_t] of step_t;
    memory: bit_t;
    reference: bit_t;
  end;

var
  -- job, fixed from reset
  dilation_one: boolean;
  edge: array [generator_t] of boolean;

  -- generators
  counter: array [generator_t] of step_t;
  ended: array [generator_t] of boolean;
  stall: array [generator_t] of boolean;
  current: array [generator_t] of request_t;
  upcoming: array [generator_t] of request_t;
  wait: array [generator_t] of wait_t;

  -- fill writer and arbiters
  fill: fill_write_t;
  pointer: pointers_t;
  fill_win: array [bank_t] of boolean;

  -- read path
  address: array [bank_t] of operation_t;
  macro_out: array [bank_t] of macro_word_t;
  zero_stage1: array [generator_t] of step_t;
  zero_stage2: array [generator_t] of step_t;
  bank_output: array [generator_t] of tile_word_t;
  expect: array [generator_t] of step_t;

  -- the watched word in its macro and in the reference
  memory: bit_t;
  reference: bit_t;

  -- loop check, a copy of the registers taken after a cycle that refused one requester
  mark: mark_t;
  mark_requester: requester_t;
  mark_registers: registers_t;

function watched(b: bank_t; w: word_t): boolean;
begin
  return b = WATCHED_BANK & w = WATCHED_WORD;
end;

function pattern_bit(pattern: 0..(1 << GENERATORS) - 1; g: generator_t): boolean;
begin
  return ((pattern >> g) & 1) = 1;
end;

-- at dilation 1 each tap moves the bank class by the tap mask
function tap_mask(tap: 0..TAPS-1): bank_t;
begin
  if dilation_one then
    return tap % BANKS;
  end;
  return 0;
end;

function step_request(g: generator_t; k: step_t): request_t;
var
  request: request_t;
begin
  -- the first tap of an edge tile lies outside the slab
  if edge[g] & k = 0 then
    request.read := false;
  else
    request.read := true;
    request.bank := (g % BANKS) ^ tap_mask(k % TAPS);
    request.word := (k / TAPS) % WORDS;
  end;
  return request;
end;

function presented(g: generator_t; request: request_t): request_t;
var
  shown: request_t;
begin
  if !stall[g] & !ended[g] & request.read then
    shown := request;
  else
    shown.read := false;
  end;
  return shown;
end;

procedure arbitrate(requests: requests_t; var grant: grants_t; var pointer_next: pointers_t);
var
  found: boolean;
  winner: generator_t;
  candidate: generator_t;
begin
  pointer_next := pointer;
  for b: bank_t do
    for r: requester_t do
      grant[b][r] := false;
    end;

    if fill_win[b] then
      assert !isundefined(fill.bank) "fill win registered without a fill write";
      assert fill.bank = b "fill win registered for another bank";
      grant[b][FILL] := true;
    else
      found := false;
      for i: 0..GENERATORS-1 do
        candidate := (pointer[b] + i) % GENERATORS;
        if !found & requests[candidate].read then
          if requests[candidate].bank = b then
            found := true;
            winner := candidate;
          end;
        end;
      end;

      if found then
        grant[b][winner] := true;
        pointer_next[b] := (winner + 1) % GENERATORS;
      elsif !isundefined(fill.bank) then
        if fill.bank = b then
          grant[b][FILL] := true;
        end;
      end;
    end;
  end;
end;

function grants_on_bank(grant: grants_t; b: bank_t): count_t;
var
  count: count_t;
begin
  count := 0;
  for r: requester_t do
    if grant[b][r] then
      count := count + 1;
    end;
  end;
  return count;
end;

function grants_to_requester(grant: grants_t; r: requester_t): count_t;
var
  count: count_t;
begin
  count := 0;
  for b: bank_t do
    if grant[b][r] then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_flight(g: generator_t): count_t;
var
  count: count_t;
begin
  count := 0;
  if !isundefined(zero_stage1[g]) then count := count + 1; end;
  if !isundefined(zero_stage2[g]) then count := count + 1; end;
  if !isundefined(bank_output[g].step) then count := count + 1; end;
  for b: bank_t do
    if !isundefined(address[b].access) then
      if address[b].access = READ & address[b].owner = g then count := count + 1; end;
    end;
    if !isundefined(macro_out[b].owner) then
      if macro_out[b].owner = g then count := count + 1; end;
    end;
  end;
  return count;
end;

-- Rumur emits C that does not compile for a record returned by a function inside a quantifier,
-- so the expected steps go through locals here.
function registers_match(g: generator_t): boolean;
var
  now: request_t;
  next: request_t;
begin
  now := step_request(g, counter[g]);
  next := step_request(g, (counter[g] + 1) % STEPS);
  return current[g] = now & upcoming[g] = next;
end;

function watched_write_in_flight(): boolean;
begin
  return exists b: bank_t do
    !isundefined(address[b].access)
    & address[b].access = WRITE & watched(b, address[b].word)
  end;
end;

-- The wait counts feed no rule, and neither does the fill age in the base revision, so they are
-- left out. A state that comes back without them can then repeat forever.
function registers(): registers_t;
var
  copy: registers_t;
begin
  copy.dilation_one := dilation_one;
  copy.edge := edge;
  copy.counter := counter;
  copy.ended := ended;
  copy.stall := stall;
  copy.current := current;
  copy.upcoming := upcoming;
  copy.fill := fill;
  if !ECO then
    undefine copy.fill.age;
  end;
  copy.pointer := pointer;
  copy.fill_win := fill_win;
  copy.address := address;
  copy.macro_out := macro_out;
  copy.zero_stage1 := zero_stage1;
  copy.zero_stage2 := zero_stage2;
  copy.bank_output := bank_output;
  copy.expect := expect;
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

-- Every loop that refuses a requester passes the end of a cycle in which it was refused, so the
-- mark is taken only there, and the state is compared only there.
function may_mark(r: 0..GENERATORS+1): boolean;
begin
  if r = GENERATORS + 1 then
    return true;
  end;
  if mark = MARKED then
    return false;
  end;
  if r = FILL then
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

-- reset, with the job chosen here
ruleset dilation: boolean; edge_pattern: 0..(1 << GENERATORS) - 1 do
  startstate "reset"
  begin
    dilation_one := dilation;
    for g: generator_t do
      edge[g] := pattern_bit(edge_pattern, g);
    end;

    for g: generator_t do
      counter[g] := 0;
      ended[g] := false;
      stall[g] := false;
      current[g] := step_request(g, 0);
      upcoming[g] := step_request(g, 1 % STEPS);
      wait[g] := 0;
      expect[g] := 0;
    end;

    undefine fill;
    for b: bank_t do
      pointer[b] := 0;
      fill_win[b] := false;
    end;

    undefine address;
    undefine macro_out;
    undefine zero_stage1;
    undefine zero_stage2;
    undefine bank_output;
    memory := 0;
    reference := 0;
    clear_mark();
  end;
end;

-- One clock cycle, with the stall register input and a new fill write as free choices. A marked
-- value other than the last marks that requester if the cycle refuses it.
ruleset stall_pattern: 0..(1 << GENERATORS) - 1; new_write: 0..BANKS * WORDS * 2;
        marked: 0..GENERATORS+1 do
  rule "cycle"
    may_mark(marked)
    & (new_write = 0 | isundefined(fill.bank))
    & (new_write = 0 | (new_write - 1) % 2 = 0
       | watched(((new_write - 1) / 2) / WORDS, ((new_write - 1) / 2) % WORDS))
  ==>
  var
    plain: requests_t;
    restructured: requests_t;
    step: requests_t;
    grant: grants_t;
    grant_restructured: grants_t;
    pointer_next: pointers_t;
    pointer_restructured: pointers_t;
    advance: array [generator_t] of boolean;
    advance_restructured: array [generator_t] of boolean;
    issued: array [bank_t] of operation_t;
    zero_issue: array [generator_t] of step_t;
    fill_win_next: array [bank_t] of boolean;
    fill_granted: boolean;
    refused: array [requester_t] of boolean;
  begin
    -- new fill write
    if new_write != 0 then
      fill.bank := ((new_write - 1) / 2) / WORDS;
      fill.word := ((new_write - 1) / 2) % WORDS;
      if watched(fill.bank, fill.word) then
        fill.data := (new_write - 1) % 2;
      end;
      fill.age := 0;
    end;

    -- request in both loop forms
    for g: generator_t do
      step[g] := step_request(g, counter[g]);
      plain[g] := presented(g, step[g]);
      restructured[g] := presented(g, current[g]);
    end;

    -- compare and grant
    arbitrate(plain, grant, pointer_next);
    arbitrate(restructured, grant_restructured, pointer_restructured);

    for g: generator_t do
      advance[g] := !stall[g] & !ended[g] & (!step[g].read | grant[step[g].bank][g]);
      advance_restructured[g] := !stall[g] & !ended[g]
        & (!current[g].read | grant_restructured[current[g].bank][g]);
    end;
    assert grant = grant_restructured "restructured loop grants differently";
    assert pointer_next = pointer_restructured "restructured loop moves a pointer differently";
    assert advance = advance_restructured "restructured loop advances differently";

    -- ownership
    for b: bank_t do
      assert grants_on_bank(grant, b) <= 1 "two grants on one bank in a cycle";
    end;
    for r: requester_t do
      assert grants_to_requester(grant, r) <= 1 "one requester granted by two banks";
    end;

    -- issue reads, zero words and the fill write
    undefine issued;
    undefine zero_issue;
    for g: generator_t do
      if advance[g] then
        if step[g].read then
          alias operation: issued[step[g].bank] do
            operation.access := READ;
            operation.owner := g;
            operation.word := step[g].word;
            operation.step := counter[g];
            if watched(step[g].bank, step[g].word) then
              operation.expect := reference;
            end;
          end;
        else
          zero_issue[g] := counter[g];
        end;
      end;
    end;

    for b: bank_t do
      fill_win_next[b] := false;
    end;
    fill_granted := false;
    refused[FILL] := !isundefined(fill.bank);
    if !isundefined(fill.bank) then
      fill_granted := grant[fill.bank][FILL];
      if fill_granted then
        alias operation: issued[fill.bank] do
          assert isundefined(operation.access) "read and write issued to one bank";
          operation.access := WRITE;
          operation.word := fill.word;
          if watched(fill.bank, fill.word) then
            operation.data := fill.data;
            reference := fill.data;
          end;
        end;
      else
        if ECO & fill.age = FILL_WIN_AGE - 1 then
          fill_win_next[fill.bank] := true;
        end;
        if fill.age < FILL_WAIT_LIMIT + 1 then
          fill.age := fill.age + 1;
        end;
      end;
    end;
    if fill_granted then
      undefine fill;
      refused[FILL] := false;
    end;

    -- tile input registers
    for g: generator_t do
      if !isundefined(bank_output[g].step) then
        assert bank_output[g].step = expect[g] "step reaches its tile out of order";
        if !isundefined(bank_output[g].expect) then
          assert bank_output[g].data = bank_output[g].expect "read word is not the last write";
        end;
        expect[g] := (expect[g] + 1) % STEPS;
      end;
    end;

    -- crossbar into bank output registers
    for g: generator_t do
      undefine bank_output[g];
      if !isundefined(zero_stage2[g]) then
        bank_output[g].data := 0;
        bank_output[g].step := zero_stage2[g];
        bank_output[g].expect := 0;
      end;
      for b: bank_t do
        if !isundefined(macro_out[b].owner) then
          if macro_out[b].owner = g then
            assert isundefined(bank_output[g].step) "two words for one tile in a cycle";
            bank_output[g].step := macro_out[b].step;
            if !isundefined(macro_out[b].data) then
              bank_output[g].data := macro_out[b].data;
              bank_output[g].expect := macro_out[b].expect;
            end;
          end;
        end;
      end;
    end;

    -- macros
    for b: bank_t do
      undefine macro_out[b];
      alias operation: address[b] do
        if !isundefined(operation.access) then
          if operation.access = WRITE then
            if watched(b, operation.word) then
              memory := operation.data;
            end;
          else
            macro_out[b].owner := operation.owner;
            macro_out[b].step := operation.step;
            if watched(b, operation.word) then
              macro_out[b].data := memory;
              macro_out[b].expect := operation.expect;
            end;
          end;
        end;
      end;
    end;

    -- bank address registers and zero word stages
    address := issued;
    zero_stage2 := zero_stage1;
    zero_stage1 := zero_issue;

    -- step counters, the restructured request registers and the reissue count
    for g: generator_t do
      if advance[g] then
        ended[g] := ROUNDS & counter[g] = STEPS - 1;
        counter[g] := (counter[g] + 1) % STEPS;
        current[g] := upcoming[g];
        upcoming[g] := step_request(g, (counter[g] + 1) % STEPS);
        wait[g] := 0;
      elsif plain[g].read & wait[g] < READ_WAIT_LIMIT + 1 then
        wait[g] := wait[g] + 1;
      end;
    end;

    pointer := pointer_next;
    fill_win := fill_win_next;

    -- next round
    if forall g: generator_t do ended[g] end then
      for g: generator_t do
        ended[g] := false;
      end;
    end;

    -- The stall bit of a generator waiting for the round acts on nothing, so it is held low to
    -- save states.
    for g: generator_t do
      stall[g] := pattern_bit(stall_pattern, g) & !ended[g];
    end;

    -- loop check
    for g: generator_t do
      refused[g] := plain[g].read & !advance[g];
    end;
    if mark = MARKED then
      if mark_requester = FILL & fill_granted then
        clear_mark();
      elsif mark_requester != FILL & advance[mark_requester] then
        clear_mark();
      elsif refused[mark_requester] & back_at_mark() then
        error "request refused in a loop";
      end;
    elsif marked <= GENERATORS then
      if refused[marked] then
        mark := MARKED;
        mark_requester := marked;
        mark_registers := registers();
      end;
    end;
  end;
end;

-- ownership
invariant "fill win only in the ECO revision"
  ECO | forall b: bank_t do !fill_win[b] end;

invariant "restructured registers hold the current and next step"
  forall g: generator_t do registers_match(g) end;

-- data
invariant "macro holds every landed write"
  watched_write_in_flight() | memory = reference;

-- order
invariant "every issued step is on its way to the tile"
  forall g: generator_t do
    (expect[g] + in_flight(g)) % STEPS = counter[g]
  end;

-- progress
invariant "read wait bounded"
  !CHECK_READ_WAIT | forall g: generator_t do wait[g] <= READ_WAIT_LIMIT end;

invariant "fill wait bounded"
  !CHECK_FILL_WAIT | isundefined(fill.age) | fill.age <= FILL_WAIT_LIMIT;

-- reachability
cover "reads collide"
  exists g: generator_t do wait[g] > 0 end;

cover "read waits the full bound"
  !CHECK_READ_WAIT | exists g: generator_t do wait[g] = READ_WAIT_LIMIT end;

cover "fill write waits the full bound"
  !CHECK_FILL_WAIT | (!isundefined(fill.age) & fill.age = FILL_WAIT_LIMIT);

cover "fill write refused"
  !isundefined(fill.age) & fill.age > 0;

cover "fill write wins outright"
  !ECO | exists b: bank_t do fill_win[b] end;

cover "read returns a written one"
  exists g: generator_t do
    !isundefined(bank_output[g].data) & bank_output[g].data = 1
  end;

cover "zero word reaches the crossbar"
  exists g: generator_t do !isundefined(zero_stage2[g]) end;

cover "generator finishes a job"
  exists g: generator_t do counter[g] = STEPS - 1 end;

cover "generator waits for the round"
  !ROUNDS | exists g: generator_t do ended[g] end;
