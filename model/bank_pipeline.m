const
  QUEUES : 2;
  CELLS : 4;
  MAX_LENGTH : 4;
  TIME_STEPS : 3;
  INJECTIONS : 1;
  CREDIT_LOW : -2;
  CREDIT_HIGH : 3;
  OPERATIONS : 4;
  LATENCY_MIN : 1;
  LATENCY_MAX : 4;
  DRAIN : 0;
  FORWARD_DEPTH : 6;

  -- design rules, 1 as specified, 0 as first planned
  REFILL_MERGE : 1;
  ENTRY_FORWARD : 1;
  RETRY_AT_PREPARE : 1;
  MACRO_READ_ACTS : 1;
  DRAIN_WRITES_BOTH : 1;
  NEAR_TIME_FORWARD : 1;
  ENTRY_BOTH_WORDS : 1;
  ENTRY_WAITS_OWN : 1;
  EVERY_OP_REFILLS : 1;
  NEAR_DEQUEUE_RETRY : 1;
  ACTS_AT_EXECUTE : 1;
  RESPONSE_ONCE : 1;
  TAG_AT_READ : 1;

type
  queue_t : 0..QUEUES-1;
  cell_t : 0..CELLS;
  length_t : 0..MAX_LENGTH;
  time_t : 0..TIME_STEPS-1;
  credit_t : CREDIT_LOW..CREDIT_HIGH;
  age_t : 0..15;
  wide_t : -16..16;
  op_t : enum { NONE, ENQUEUE, DEQUEUE, SCRUB, INJECT };
  source_t : enum { FROM_MACRO, FROM_ENTRY, FROM_FORWARD };
  entry_state_t : enum { FREE, PENDING, RESOLVED, DRAINING };

  -- codeword 0: head to paused; codeword 1: credit to the pointer check bits it carries
  descriptor_t : record
    head : cell_t;
    tail : cell_t;
    length : length_t;
    nonempty : boolean;
    paused : boolean;
    credit : credit_t;
    stamp : time_t;
    check_head : cell_t;
    check_tail : cell_t;
    check_nonempty : boolean;
  end;

  stage_t : record
    op : op_t;
    queue : queue_t;
    cell : cell_t;
    spaced : boolean;
    early_retry : boolean;
    waiting : boolean;
    entry_hit : boolean;
    data : descriptor_t;
    macro_error : boolean;
    source : source_t;
    acts : boolean;
    now : time_t;
    elapsed : time_t;
    writes : boolean;
    link_read : boolean;
    successor : cell_t;
    flips : boolean;
  end;

  row_t : record
    data : descriptor_t;
    faulty : boolean;
  end;

  response_t : record
    valid : boolean;
    value : cell_t;
  end;

  entry_t : record
    state : entry_state_t;
    age : age_t;
    data : descriptor_t;
    successor : cell_t;
  end;

var
  -- 1 bank in, 2 read, 3 data, 4 correct, 5 prepare, 6 refill, 7 execute
  stage : array [1..7] of stage_t;
  history : array [1..3] of stage_t;
  macro : array [queue_t] of row_t;
  entry : array [queue_t] of entry_t;
  response : array [queue_t] of response_t;
  -- queue of the dequeue that was not RETRY on each of the last two edges, QUEUES for none
  dequeued : array [1..2] of 0..QUEUES;
  link : array [0..CELLS-1] of cell_t;
  now : time_t;
  issued : 0..OPERATIONS;
  inject_issued : boolean;
  injected : 0..1;
  notices : 0..3;

  -- reference state, in acceptance order
  owned : array [0..CELLS-1] of boolean;
  planned : array [queue_t] of length_t;
  list : array [queue_t] of array [0..MAX_LENGTH-1] of cell_t;
  count : array [queue_t] of length_t;
  credit : array [queue_t] of credit_t;
  stamp : array [queue_t] of time_t;
  paused : array [queue_t] of boolean;

function clamp(value : wide_t) : credit_t;
begin
  if value < CREDIT_LOW then
    return CREDIT_LOW;
  elsif value > CREDIT_HIGH then
    return CREDIT_HIGH;
  else
    return value;
  end;
end;

function consistent(d : descriptor_t) : boolean;
begin
  return d.check_head = d.head & d.check_tail = d.tail & d.check_nonempty = d.nonempty;
end;

procedure seal(var d : descriptor_t);
begin
  d.check_head := d.head;
  d.check_tail := d.tail;
  d.check_nonempty := d.nonempty;
end;

procedure copy_word0(var d : descriptor_t; s : descriptor_t);
begin
  d.head := s.head;
  d.tail := s.tail;
  d.length := s.length;
  d.nonempty := s.nonempty;
  d.paused := s.paused;
end;

procedure copy_word1(var d : descriptor_t; s : descriptor_t);
begin
  d.credit := s.credit;
  d.stamp := s.stamp;
  d.check_head := s.check_head;
  d.check_tail := s.check_tail;
  d.check_nonempty := s.check_nonempty;
end;

procedure empty_stage(var s : stage_t);
begin
  undefine s;
  s.op := NONE;
end;

-- forward a result ahead on the same queue
procedure take(var s : stage_t; r : stage_t);
begin
  if r.op != NONE then
    if r.queue = s.queue & r.writes then
      s.data := r.data;
      s.source := FROM_FORWARD;
    end;
  end;
end;

-- a link-read response, captured on one edge, reaches every register
-- holding the pending mark on the next
procedure fill_head(var s : stage_t);
var q : queue_t;
begin
  q := s.queue;
  if s.data.nonempty & s.data.head = CELLS & response[q].valid then
    s.data.head := response[q].value;
  end;
  if RESPONSE_ONCE = 0 & s.data.nonempty & s.data.head = CELLS then
    if entry[q].state = RESOLVED | entry[q].state = DRAINING then
      s.data.head := entry[q].data.head;
    end;
  end;
end;

procedure check_reference(s : stage_t);
var q : queue_t;
begin
  q := s.queue;
  assert s.data.length = count[q] "length differs from the reference";
  assert s.data.nonempty = (count[q] > 0) "nonempty differs from the reference";
  if count[q] > 0 then
    assert s.data.tail = list[q][count[q] - 1] "tail differs from the reference";
    assert s.data.head = CELLS | s.data.head = list[q][0] "head differs from the reference";
  else
    assert s.data.head = 0 & s.data.tail = 0 "empty queue keeps pointers";
  end;
  assert s.data.credit = credit[q] "credit differs from the reference";
  assert s.data.stamp = stamp[q] "refill time stamp differs from the reference";
  assert s.data.paused = paused[q] "paused differs from the reference";
end;

procedure prepare(var s : stage_t);
var q : queue_t;
begin
  q := s.queue;
  s.source := FROM_MACRO;
  if TAG_AT_READ = 0 then
    s.entry_hit := entry[q].state != FREE;
  end;
  if ENTRY_FORWARD = 1 & s.entry_hit then
    copy_word0(s.data, entry[q].data);
    if ENTRY_BOTH_WORDS = 1 then
      copy_word1(s.data, entry[q].data);
    end;
    s.source := FROM_ENTRY;
  end;
  undefine s.entry_hit;
  if FORWARD_DEPTH >= 6 then
    take(s, history[3]);
  end;
  if FORWARD_DEPTH >= 5 then
    take(s, history[2]);
  end;
  take(s, history[1]);
  take(s, stage[7]);
  fill_head(s);
  if ACTS_AT_EXECUTE = 0 then
    s.acts := s.macro_error & (s.source = FROM_MACRO | MACRO_READ_ACTS = 0);
  end;

  -- the head waits, as merged here
  s.waiting := false;
  if s.op = DEQUEUE then
    if s.data.nonempty & s.data.head = CELLS then
      s.waiting := true;
    end;
    if RETRY_AT_PREPARE = 0 & s.early_retry then
      s.waiting := true;
    end;
  end;
  undefine s.early_retry;

  -- elapsed time from the merged stamp, taken again in execute with the results one and two ahead
  s.now := now;
  s.elapsed := (s.now - s.data.stamp + TIME_STEPS) % TIME_STEPS;
end;

procedure refill(var s : stage_t);
begin
  if REFILL_MERGE = 1 then
    take(s, stage[7]);
  end;
  fill_head(s);
end;

procedure execute(var s : stage_t; var answered : boolean);
var q : queue_t;
var retry : boolean;
var changes : boolean;
var cost : 0..1;
var gone : cell_t;
var i : 0..MAX_LENGTH;
begin
  q := s.queue;
  take(s, stage[7]);
  fill_head(s);

  -- only an operation whose codeword 0 came from the macro, with nothing
  -- forwarded in prepare, refill or execute, acts on its error
  if ACTS_AT_EXECUTE = 1 then
    s.acts := s.macro_error & (s.source = FROM_MACRO | MACRO_READ_ACTS = 0);
  end;
  undefine s.source;
  undefine s.macro_error;

  -- the stamp after the results one and two ahead, which sets it only where they refilled
  if NEAR_TIME_FORWARD = 1 then
    s.elapsed := (s.now - s.data.stamp + TIME_STEPS) % TIME_STEPS;
  end;

  -- RETRY behind a dequeue of the queue one or two ahead that was not RETRY comes before the
  -- other checks, RETRY for a waiting head after them
  retry := false;
  if s.op = DEQUEUE then
    if NEAR_DEQUEUE_RETRY = 1 & (dequeued[1] = q | dequeued[2] = q) then
      retry := true;
    elsif s.waiting & !s.data.paused & !s.acts & s.data.nonempty then
      retry := true;
    end;
    assert !(retry & s.spaced) "R3: a dequeue issued after the previous answer gets RETRY";
  end;
  answered := s.op = DEQUEUE & !retry;
  undefine s.spaced;
  undefine s.waiting;
  s.writes := false;
  s.link_read := false;
  s.flips := false;

  if s.op = INJECT then
    if entry[q].state = FREE then
      s.writes := true;
      s.flips := true;
      -- the write-back encodes the pointer check from the fields, also for an
      -- injection whose head was filled in after it left the entry
      seal(s.data);
    end;
  elsif retry then
    check_reference(s);
  else
    if s.acts then
      s.data.paused := true;
      paused[q] := true;
      assert notices < injected "R8: one error acted on twice";
      notices := notices + 1;
    end;

    changes := true;
    cost := 0;
    if s.op = ENQUEUE then
      if !s.data.nonempty then
        s.data.head := s.cell;
        s.data.tail := s.cell;
        s.data.length := 1;
        s.data.nonempty := true;
      else
        link[s.data.tail] := s.cell;
        s.data.tail := s.cell;
        s.data.length := s.data.length + 1;
      end;
      list[q][count[q]] := s.cell;
      count[q] := count[q] + 1;
    elsif s.op = DEQUEUE then
      if s.data.paused then
        changes := false;
      elsif !s.data.nonempty then
        changes := false;
        assert count[q] = 0 "EMPTY answered for a queue holding cells";
      else
        assert s.data.head != CELLS "a dequeue reached execute with its head pending";
        assert count[q] > 0 "a cell returned from an empty queue";
        gone := s.data.head;
        assert gone = list[q][0] "wrong cell returned";
        for i := 1 to MAX_LENGTH - 1 do
          if i < count[q] then
            list[q][i - 1] := list[q][i];
          end;
        end;
        count[q] := count[q] - 1;
        undefine list[q][count[q]];
        planned[q] := planned[q] - 1;
        owned[gone] := false;
        cost := 1;
        if s.data.length = 1 then
          s.data.nonempty := false;
          s.data.length := 0;
          s.data.head := 0;
          s.data.tail := 0;
        elsif s.data.length = 2 then
          s.data.head := s.data.tail;
          s.data.length := 1;
        else
          s.successor := link[gone];
          assert s.successor = list[q][0] "link read would return the wrong successor";
          s.data.head := CELLS;
          s.data.length := s.data.length - 1;
          s.link_read := true;
        end;
        undefine link[gone];
      end;
    end;

    if changes | s.acts | EVERY_OP_REFILLS = 1 then
      s.data.credit := clamp(s.data.credit + s.elapsed - cost);
      s.data.stamp := s.now;
      credit[q] := clamp(credit[q] + (s.now - stamp[q] + TIME_STEPS) % TIME_STEPS - cost);
      stamp[q] := s.now;
      s.writes := true;
    end;
    seal(s.data);
    check_reference(s);
  end;

  undefine s.cell;
  undefine s.acts;
  undefine s.now;
  undefine s.elapsed;
  if !s.link_read then
    undefine s.successor;
  end;
  if !s.writes then
    empty_stage(s);
  end;
end;

procedure write_back(r : stage_t; var macro_busy : boolean; var own_busy : boolean);
var q : queue_t;
var kept : cell_t;
begin
  q := r.queue;
  if r.link_read then
    entry[q].state := PENDING;
    entry[q].age := 0;
    entry[q].data := r.data;
    entry[q].successor := r.successor;
    if ENTRY_BOTH_WORDS = 0 then
      copy_word1(macro[q].data, r.data);
      macro_busy := true;
    end;
    own_busy := true;
  elsif entry[q].state = PENDING | entry[q].state = RESOLVED | entry[q].state = DRAINING then
    kept := entry[q].data.head;
    entry[q].data := r.data;
    if r.data.nonempty & r.data.head = CELLS & entry[q].state != PENDING then
      entry[q].data.head := kept;
      seal(entry[q].data);
    end;
    if entry[q].state = DRAINING & DRAIN_WRITES_BOTH = 1 then
      macro[q].data := entry[q].data;
      macro[q].faulty := false;
      macro_busy := true;
    elsif ENTRY_BOTH_WORDS = 0 then
      copy_word1(macro[q].data, r.data);
      macro_busy := true;
    end;
    if ENTRY_WAITS_OWN = 1 then
      own_busy := true;
    end;
  else
    assert !(r.data.nonempty & r.data.head = CELLS) "pending head written to the macro";
    macro[q].data := r.data;
    macro[q].faulty := r.flips;
    if r.flips then
      injected := 1;
    end;
    macro_busy := true;
  end;
end;

-- one clock edge
procedure step(command : 0..5; tick : 0..1; arrivals : 0..3);
var old : array [queue_t] of entry_t;
var arrived : array [queue_t] of response_t;
var next_stage : array [1..7] of stage_t;
var macro_busy : boolean;
var own_busy : boolean;
var written : boolean;
var needed : boolean;
var answered : boolean;
var q : queue_t;
var c : 0..CELLS;
var i : 1..7;
begin
  old := entry;

  -- stages, from the state before the edge
  for i := 1 to 7 do
    empty_stage(next_stage[i]);
  end;
  if command != 0 then
    issued := issued + 1;
    q := 0;
    if command = 5 then
      q := 1;
    end;
    next_stage[1].queue := q;
    if command = 1 then
      next_stage[1].op := ENQUEUE;
      c := 0;
      while owned[c] do
        c := c + 1;
      end;
      owned[c] := true;
      next_stage[1].cell := c;
      planned[q] := planned[q] + 1;
    elsif command = 2 then
      next_stage[1].op := DEQUEUE;
      next_stage[1].spaced := !(entry[q].state = PENDING & entry[q].age < 3);
      for i := 1 to 7 do
        if stage[i].op = DEQUEUE then
          if stage[i].queue = q then
            next_stage[1].spaced := false;
          end;
        end;
      end;
    elsif command = 4 then
      next_stage[1].op := INJECT;
      inject_issued := true;
    else
      next_stage[1].op := SCRUB;
    end;
  end;

  -- the macro is read on this edge and returns the data from before its write
  if stage[1].op != NONE then
    next_stage[2] := stage[1];
    q := stage[1].queue;
    next_stage[2].data := macro[q].data;
    next_stage[2].macro_error := macro[q].faulty;
    next_stage[2].early_retry := entry[q].state = PENDING;
    next_stage[2].entry_hit := entry[q].state != FREE;
  end;
  next_stage[3] := stage[2];
  next_stage[4] := stage[3];
  if stage[4].op != NONE then
    next_stage[5] := stage[4];
    prepare(next_stage[5]);
  end;
  if stage[5].op != NONE then
    next_stage[6] := stage[5];
    refill(next_stage[6]);
  end;
  answered := false;
  if stage[6].op != NONE then
    next_stage[7] := stage[6];
    execute(next_stage[7], answered);
  end;
  dequeued[2] := dequeued[1];
  dequeued[1] := QUEUES;
  if answered then
    dequeued[1] := stage[6].queue;
  end;

  -- write-back of the execute register
  macro_busy := false;
  own_busy := false;
  if stage[7].op != NONE then
    write_back(stage[7], macro_busy, own_busy);
  end;

  -- a resolved entry writes its row when the macro's write port is free
  written := false;
  for q := 0 to QUEUES - 1 do
    if old[q].state = RESOLVED & !macro_busy & !written then
      if !(own_busy & stage[7].queue = q) then
        written := true;
        copy_word0(macro[q].data, old[q].data);
        if ENTRY_BOTH_WORDS = 1 then
          copy_word1(macro[q].data, old[q].data);
          seal(macro[q].data);
        end;
        macro[q].faulty := false;
        if entry[q].state = RESOLVED then
          if DRAIN = 0 then
            entry[q].state := FREE;
            undefine entry[q].age;
            undefine entry[q].successor;
          else
            entry[q].state := DRAINING;
            entry[q].age := 0;
          end;
        end;
      end;
    end;
  end;

  -- entry ages, link-read responses
  for q := 0 to QUEUES - 1 do
    undefine arrived[q];
    arrived[q].valid := false;
  end;
  for q := 0 to QUEUES - 1 do
    if old[q].state = DRAINING & entry[q].state = DRAINING then
      entry[q].age := entry[q].age + 1;
      if entry[q].age >= DRAIN then
        entry[q].state := FREE;
        undefine entry[q].age;
        undefine entry[q].successor;
      end;
    end;
  end;
  for q := 0 to QUEUES - 1 do
    if old[q].state = PENDING then
      if (q = 0 & arrivals % 2 = 1) | (q = 1 & arrivals >= 2) then
        assert entry[q].successor = list[q][0] "successor is not the reference head";
        arrived[q].valid := true;
        arrived[q].value := entry[q].successor;
        entry[q].data.head := entry[q].successor;
        seal(entry[q].data);
        undefine entry[q].successor;
        entry[q].state := RESOLVED;
      else
        entry[q].age := entry[q].age + 1;
      end;
    end;
  end;

  -- result history for the prepare merge
  history[3] := history[2];
  history[2] := history[1];
  empty_stage(history[1]);
  if stage[7].op != NONE then
    history[1].op := stage[7].op;
    history[1].queue := stage[7].queue;
    history[1].writes := true;
    history[1].data := stage[7].data;
  end;
  if FORWARD_DEPTH < 6 then
    empty_stage(history[3]);
  end;
  for i := 1 to 3 do
    if history[i].op != NONE then
      fill_head(history[i]);
    end;
  end;
  response := arrived;

  stage := next_stage;
  now := (now + tick) % TIME_STEPS;

  -- an entry out of the tag compare keeps its contents until the last operation
  -- that matched it at the read stage has taken them in prepare
  for q := 0 to QUEUES - 1 do
    if entry[q].state = FREE then
      needed := false;
      for i := 2 to 4 do
        if stage[i].op != NONE then
          if stage[i].queue = q & stage[i].entry_hit then
            needed := true;
          end;
        end;
      end;
      if !needed then
        undefine entry[q];
        entry[q].state := FREE;
      end;
    end;
  end;
end;

function allowed(command : 0..5) : boolean;
var q : queue_t;
var c : 0..CELLS;
var free : boolean;
begin
  if command = 0 then
    return true;
  end;
  if issued >= OPERATIONS then
    return false;
  end;
  if command = 1 then
    free := false;
    for c := 0 to CELLS - 1 do
      if !owned[c] then
        free := true;
      end;
    end;
    return free & planned[0] < MAX_LENGTH;
  elsif command = 4 then
    return INJECTIONS = 1 & !inject_issued;
  end;
  return true;
end;

function arrivals_allowed(arrivals : 0..3) : boolean;
var q : queue_t;
var arrives : boolean;
begin
  for q := 0 to QUEUES - 1 do
    arrives := (q = 0 & arrivals % 2 = 1) | (q = 1 & arrivals >= 2);
    if arrives then
      if entry[q].state != PENDING then
        return false;
      end;
      if entry[q].age < 2 + LATENCY_MIN then
        return false;
      end;
    else
      if entry[q].state = PENDING then
        if entry[q].age >= 2 + LATENCY_MAX then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- time matters only where an operation samples it, so it moves only then
-- or in an empty pipeline
function tick_allowed(tick : 0..1) : boolean;
begin
  return tick = 0 | stage[4].op != NONE | forall i : 1..7 do stage[i].op = NONE end;
end;

ruleset command : 0..5; tick : 0..1; arrivals : 0..3 do
  rule "edge"
    allowed(command) & arrivals_allowed(arrivals) & tick_allowed(tick)
  ==>
  begin
    step(command, tick, arrivals);
  end;
end;

ruleset initial : 0..3 do
  startstate "filled"
  var q : queue_t;
  var i : 0..MAX_LENGTH;
  var c : 0..CELLS;
  begin
    for i := 1 to 7 do
      empty_stage(stage[i]);
    end;
    for i := 1 to 3 do
      empty_stage(history[i]);
    end;
    dequeued[1] := QUEUES;
    dequeued[2] := QUEUES;
    now := 1;
    issued := 0;
    inject_issued := false;
    injected := 0;
    notices := 0;
    undefine link;
    undefine list;
    for c := 0 to CELLS - 1 do
      owned[c] := false;
    end;
    for q := 0 to QUEUES - 1 do
      undefine entry[q];
      entry[q].state := FREE;
      undefine response[q];
      response[q].valid := false;
      count[q] := 0;
      planned[q] := 0;
      credit[q] := 0;
      stamp[q] := 0;
      paused[q] := false;
      macro[q].faulty := false;
      macro[q].data.head := 0;
      macro[q].data.tail := 0;
      macro[q].data.length := 0;
      macro[q].data.nonempty := false;
      macro[q].data.paused := false;
      macro[q].data.credit := 0;
      macro[q].data.stamp := 0;
      seal(macro[q].data);
    end;

    -- queue 0 starts with 0 to 3 cells, linked 0, 1, 2
    for i := 0 to 2 do
      if i < initial then
        owned[i] := true;
        list[0][i] := i;
        if i > 0 then
          link[i - 1] := i;
        end;
      end;
    end;
    count[0] := initial;
    planned[0] := initial;
    if initial > 0 then
      macro[0].data.head := 0;
      macro[0].data.tail := initial - 1;
      macro[0].data.length := initial;
      macro[0].data.nonempty := true;
      seal(macro[0].data);
    end;
  end;
end;

-- pointer check of every row that no entry covers
invariant "pointer check matches codeword 0"
  forall q : queue_t do
    entry[q].state = FREE -> consistent(macro[q].data)
  end;

-- once drained, the macro holds the reference and the links hold its order
invariant "drained macro matches the reference"
  ((forall i : 1..7 do stage[i].op = NONE end)
   & (forall i : 1..3 do history[i].op = NONE end)
   & (forall q : queue_t do entry[q].state = FREE end))
  ->
  forall q : queue_t do
    macro[q].data.length = count[q]
    & macro[q].data.nonempty = (count[q] > 0)
    & macro[q].data.credit = credit[q]
    & macro[q].data.stamp = stamp[q]
    & macro[q].data.paused = paused[q]
    & (count[q] > 0 -> (macro[q].data.head = list[q][0] & macro[q].data.tail = list[q][count[q] - 1]))
    & (forall i : 1..3 do
         i < count[q] -> link[list[q][i - 1]] = list[q][i]
       end)
  end;
