const
  BANKS : 2;
  CELLS : 4;
  MAX_LENGTH : 3;
  STORED_LENGTH : 7;
  OPERATIONS : 7;
  FAULTS : 2;
  FAULTS_PER_QUEUE : 2;
  READS : 2;

  -- design rules, 1 as specified, 0 as first planned or as first written
  NOTICE_POLL : 1;
  FAIL_KEEPS_LIST : 1;
  ENQUEUE_ADDS_LENGTH : 1;
  REWALK : 1;
  WORD1_PROFILE_LOST : 1;

type
  bank_t : 0..BANKS-1;
  cell_t : 0..CELLS-1;
  count_t : 0..MAX_LENGTH;
  stored_t : 0..STORED_LENGTH;
  fault_t : enum { CLEAN, LENGTH_FAULT, POINTER_FAULT, WORD1_FAULT };
  owner_t : enum { POOL, QUEUED, WRITTEN_OFF };
  reconciler_state_t : enum { IDLE, WAIT_NOTICE, WALK, WAIT_READ };

  -- one queue per bank, with the bank's notice and fix state
  bank_state_t : record
    head : cell_t;
    tail : cell_t;
    length : stored_t;
    nonempty : boolean;
    paused : boolean;
    failed : boolean;
    profile_lost : boolean;
    profile : 0..1;
    fault : fault_t;
    pending : boolean;
    awaiting : boolean;
    walking : boolean;
    rewalk : boolean;
    faults : 0..FAULTS_PER_QUEUE;
    granted : boolean;
    fix_held : boolean;
    fix_count : count_t;
    fix_fail : boolean;
  end;

  read_t : record
    bank : bank_t;
    value : cell_t;
  end;

  reconciler_t : record
    state : reconciler_state_t;
    bank : bank_t;
    address : cell_t;
    tail : cell_t;
    count : count_t;
    old_length : stored_t;
    bad : boolean;
    reply : cell_t;
  end;

var
  bank : array [bank_t] of bank_state_t;
  link : array [cell_t] of cell_t;
  reads : array [0..READS-1] of read_t;
  read_count : 0..READS;
  reconciler : reconciler_t;
  issued : 0..OPERATIONS;
  faults : 0..FAULTS;

  -- reference
  owner : array [cell_t] of owner_t;
  list : array [bank_t] of array [0..MAX_LENGTH-1] of cell_t;
  count : array [bank_t] of count_t;
  unreported : array [bank_t] of 0..CELLS;
  noticed : array [bank_t] of count_t;
  suspect : array [bank_t] of boolean;
  profile : array [bank_t] of 0..1;

function waiting(b : bank_t) : boolean;
begin
  return bank[b].awaiting & !bank[b].fix_held & !bank[b].granted;
end;

procedure write_off(b : bank_t);
var i : count_t;
begin
  for i := 0 to MAX_LENGTH - 1 do
    if i < count[b] then
      owner[list[b][i]] := WRITTEN_OFF;
    end;
  end;
  unreported[b] := unreported[b] + count[b];
  count[b] := 0;
  undefine list[b];
end;

procedure send_notice(b : bank_t);
begin
  reconciler.bank := b;
  reconciler.old_length := bank[b].length;
  reconciler.bad := bank[b].failed;
  if bank[b].failed then
    write_off(b);
    -- the reconciler reports the notice's length as it stands
    assert suspect[b] | bank[b].length = unreported[b] "credit adjustment misses written-off cells";
    unreported[b] := 0;
    bank[b].nonempty := false;
    undefine bank[b].head;
    undefine bank[b].tail;
  end;
  noticed[b] := count[b];
  if bank[b].nonempty then
    reconciler.address := bank[b].head;
    reconciler.tail := bank[b].tail;
    reconciler.count := 1;
  else
    undefine reconciler.address;
    undefine reconciler.tail;
    reconciler.count := 0;
  end;
  reconciler.state := WALK;
  bank[b].length := 0;
  bank[b].walking := true;
  bank[b].awaiting := false;
end;

-- the operation that reads a faulty row from the macro acts on it
procedure detect(b : bank_t);
begin
  if bank[b].fault = LENGTH_FAULT | bank[b].fault = POINTER_FAULT then
    bank[b].paused := true;
    if bank[b].fault = POINTER_FAULT then
      bank[b].failed := true;
      bank[b].nonempty := false;
      undefine bank[b].head;
      undefine bank[b].tail;
      write_off(b);
    end;
    if NOTICE_POLL = 1 then
      -- a fault found during the queue's own walk spoils that walk, so the
      -- queue is walked again after its fix
      if bank[b].walking & REWALK = 1 then
        bank[b].rewalk := true;
      else
        bank[b].awaiting := true;
      end;
    elsif reconciler.state = IDLE then
      send_notice(b);
    else
      -- no accept and no storage: the notice pulse is lost
      bank[b].length := 0;
    end;
  elsif bank[b].fault = WORD1_FAULT & WORD1_PROFILE_LOST = 1 then
    bank[b].profile_lost := true;
  end;
  bank[b].fault := CLEAN;
end;

procedure check_descriptor(b : bank_t);
begin
  if !bank[b].paused then
    assert suspect[b] | bank[b].length = count[b] "length differs from the reference";
    assert bank[b].nonempty = (count[b] > 0) "nonempty differs from the reference";
    if count[b] > 0 then
      assert bank[b].tail = list[b][count[b] - 1] "tail differs from the reference";
      assert bank[b].pending | bank[b].head = list[b][0] "head differs from the reference";
    end;
  end;
end;

-- traffic

ruleset b : bank_t do
  rule "enqueue"
    issued < OPERATIONS & count[b] < MAX_LENGTH & bank[b].length < STORED_LENGTH
    & exists c : cell_t do owner[c] = POOL end
  ==>
  var c : cell_t;
  begin
    issued := issued + 1;
    detect(b);
    c := 0;
    while owner[c] != POOL do
      c := c + 1;
    end;
    owner[c] := QUEUED;
    if !bank[b].nonempty then
      bank[b].head := c;
      bank[b].tail := c;
      bank[b].nonempty := true;
      if ENQUEUE_ADDS_LENGTH = 1 then
        bank[b].length := bank[b].length + 1;
      else
        bank[b].length := 1;
      end;
    else
      link[bank[b].tail] := c;
      bank[b].tail := c;
      bank[b].length := bank[b].length + 1;
    end;
    list[b][count[b]] := c;
    count[b] := count[b] + 1;
    check_descriptor(b);
  end;

  rule "dequeue"
    issued < OPERATIONS
  ==>
  var c : cell_t;
  var i : count_t;
  begin
    issued := issued + 1;
    detect(b);
    check_descriptor(b);
    if bank[b].failed | bank[b].paused | bank[b].profile_lost then
      -- FAILED, PAUSED or NOPROFILE
    elsif !bank[b].nonempty then
      assert count[b] = 0 "EMPTY answered for a queue holding cells";
    elsif bank[b].pending then
      -- RETRY
    else
      c := bank[b].head;
      assert c = list[b][0] "wrong cell returned";
      assert bank[b].profile = profile[b] "dequeue shaped with a wrong profile";
      for i := 1 to MAX_LENGTH - 1 do
        if i < count[b] then
          list[b][i - 1] := list[b][i];
        end;
      end;
      count[b] := count[b] - 1;
      undefine list[b][count[b]];
      owner[c] := POOL;
      if bank[b].length = 1 then
        bank[b].nonempty := false;
        bank[b].length := 0;
        undefine bank[b].head;
        undefine bank[b].tail;
      elsif bank[b].length = 2 then
        bank[b].head := bank[b].tail;
        bank[b].length := 1;
      else
        -- link read on the dequeue's lane, its value fixed when issued
        reads[read_count].bank := b;
        reads[read_count].value := link[c];
        read_count := read_count + 1;
        bank[b].pending := true;
        undefine bank[b].head;
        bank[b].length := bank[b].length - 1;
      end;
      undefine link[c];
      check_descriptor(b);
    end;
  end;

  rule "set queue profile"
    issued < OPERATIONS & bank[b].profile_lost
  ==>
  begin
    issued := issued + 1;
    detect(b);
    bank[b].profile_lost := false;
    bank[b].profile := profile[b];
  end;

  -- storage faults, none under a live pending-head entry
  ruleset value : stored_t do
    rule "length fault"
      faults < FAULTS & bank[b].faults < FAULTS_PER_QUEUE & bank[b].fault = CLEAN & !bank[b].pending & value != bank[b].length & value <= MAX_LENGTH
    ==>
    begin
      faults := faults + 1;
      bank[b].faults := bank[b].faults + 1;
      suspect[b] := true;
      bank[b].fault := LENGTH_FAULT;
      bank[b].length := value;
    end;
  end;

  rule "pointer fault"
    faults < FAULTS & bank[b].faults < FAULTS_PER_QUEUE & bank[b].fault = CLEAN & !bank[b].pending
  ==>
  begin
    faults := faults + 1;
    bank[b].faults := bank[b].faults + 1;
    bank[b].fault := POINTER_FAULT;
  end;

  rule "codeword 1 fault"
    faults < FAULTS & bank[b].faults < FAULTS_PER_QUEUE & bank[b].fault = CLEAN & !bank[b].pending
  ==>
  begin
    faults := faults + 1;
    bank[b].faults := bank[b].faults + 1;
    bank[b].fault := WORD1_FAULT;
    bank[b].profile := 1 - bank[b].profile;
  end;

  -- the scrubber reaches every row in the end
  rule "scrub finds fault"
    bank[b].fault != CLEAN
  ==>
  begin
    detect(b);
  end;

  -- notice poll
  rule "reconciler polls"
    NOTICE_POLL = 1 & reconciler.state = IDLE & waiting(b)
  ==>
  begin
    bank[b].granted := true;
    reconciler.state := WAIT_NOTICE;
  end;

  rule "bank sends notice"
    bank[b].granted
  ==>
  begin
    assert reconciler.state = WAIT_NOTICE "notice without a poll";
    detect(b);
    bank[b].granted := false;
    send_notice(b);
  end;

  rule "bank applies fix"
    bank[b].fix_held
  ==>
  begin
    detect(b);
    bank[b].fix_held := false;
    bank[b].walking := false;
    bank[b].paused := bank[b].rewalk;
    bank[b].awaiting := bank[b].rewalk;
    bank[b].rewalk := false;
    if bank[b].fix_fail then
      bank[b].failed := true;
      if FAIL_KEEPS_LIST = 0 then
        write_off(b);
        bank[b].nonempty := false;
        bank[b].length := 0;
        undefine bank[b].head;
        undefine bank[b].tail;
      end;
    else
      bank[b].length := bank[b].length + bank[b].fix_count;
      if !bank[b].paused then
        suspect[b] := false;
      end;
    end;
    undefine bank[b].fix_count;
    undefine bank[b].fix_fail;
    check_descriptor(b);
  end;
end;

-- link-read responses on the dequeue lane, in order
rule "link-read response"
  read_count > 0
==>
var b : bank_t;
var i : 0..READS;
begin
  b := reads[0].bank;
  assert bank[b].pending "response without a pending head";
  assert reads[0].value = list[b][0] "successor is not the reference head";
  bank[b].head := reads[0].value;
  bank[b].pending := false;
  for i := 1 to READS - 1 do
    reads[i - 1] := reads[i];
  end;
  undefine reads[READS - 1];
  read_count := read_count - 1;
  check_descriptor(b);
end;

-- walk
rule "walk step"
  reconciler.state = WALK
==>
var b : bank_t;
begin
  b := reconciler.bank;
  if !reconciler.bad & reconciler.count > 0 & reconciler.address != reconciler.tail then
    reconciler.reply := link[reconciler.address];
    reconciler.state := WAIT_READ;
  else
    assert !bank[b].fix_held "second fix for one bank";
    bank[b].fix_held := true;
    bank[b].fix_fail := reconciler.bad;
    if reconciler.bad then
      bank[b].fix_count := 0;
    else
      bank[b].fix_count := reconciler.count;
      assert reconciler.count = noticed[b] "walk counted the wrong number of cells";
    end;
    undefine reconciler;
    reconciler.state := IDLE;
  end;
end;

rule "walk read response"
  reconciler.state = WAIT_READ
==>
begin
  reconciler.address := reconciler.reply;
  undefine reconciler.reply;
  reconciler.count := reconciler.count + 1;
  reconciler.state := WALK;
end;

-- a finished run may rest here, and anything else with no move left is a
-- deadlock
rule "idle"
  reconciler.state = IDLE & read_count = 0
  & forall b : bank_t do
      !bank[b].paused & !bank[b].pending & !bank[b].fix_held & !bank[b].granted & bank[b].fault = CLEAN
    end
==>
begin
end;

startstate "empty"
var b : bank_t;
var c : cell_t;
begin
  for b := 0 to BANKS - 1 do
    undefine bank[b];
    bank[b].length := 0;
    bank[b].nonempty := false;
    bank[b].paused := false;
    bank[b].failed := false;
    bank[b].profile_lost := false;
    bank[b].profile := 0;
    profile[b] := 0;
    bank[b].fault := CLEAN;
    bank[b].rewalk := false;
    bank[b].faults := 0;
    bank[b].pending := false;
    bank[b].awaiting := false;
    bank[b].walking := false;
    bank[b].granted := false;
    bank[b].fix_held := false;
    count[b] := 0;
    unreported[b] := 0;
    noticed[b] := 0;
    suspect[b] := false;
  end;
  for c := 0 to CELLS - 1 do
    owner[c] := POOL;
  end;
  undefine link;
  undefine list;
  undefine reads;
  read_count := 0;
  undefine reconciler;
  reconciler.state := IDLE;
  issued := 0;
  faults := 0;
end;

invariant "a paused queue has no pending head"
  forall b : bank_t do bank[b].paused -> !bank[b].pending end;

invariant "one walk at a time"
  forall b1 : bank_t do forall b2 : bank_t do
    (b1 != b2 & bank[b1].walking & !bank[b1].fix_held) -> !(bank[b2].walking & !bank[b2].fix_held)
  end end;

invariant "every written-off cell is reported"
  reconciler.state = IDLE
  -> forall b : bank_t do
       (!bank[b].paused & !bank[b].fix_held) -> unreported[b] = 0
     end;

invariant "links hold the reference order"
  forall b : bank_t do
    (!bank[b].paused & !bank[b].failed)
    -> forall i : 1..MAX_LENGTH - 1 do
         i < count[b] -> link[list[b][i - 1]] = list[b][i]
       end
  end;
