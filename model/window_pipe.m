-- Window tracker pipeline of sre_window, one rule firing per clock cycle

const
  NUMBERS    : 2;
  SEGMENTS   : 4;
  CREDITS    : 2;
  SLOTS      : 3;
  MAX_CHUNKS : 3;
  -- highest sequence a grant can name, reached by an errored segment
  SEQ_MAX    : MAX_CHUNKS + CREDITS - 2;

  -- lane share of the credit loop, cycles from a slot's last read
  CREDIT_CYCLES : 2;

  -- bypasses, both true in the proposed pipeline
  HEADER_BYPASS : true;
  CREDIT_BYPASS : true;

  ALLOW_BAD_HEADER : true;

type
  Number       : 0..NUMBERS-1;
  Gen          : 0..1;
  SegmentCount : 0..SEGMENTS;
  Seq          : 0..SEQ_MAX;
  Limit        : -1..SEQ_MAX;
  ChunkCount   : 0..MAX_CHUNKS;
  SlotIndex    : 0..SLOTS-1;
  SlotRef      : 0..SLOTS;
  Way          : 0..CREDITS-1;
  Age          : 0..CREDIT_CYCLES+1;

  EntryState : enum { Idle, Open, Failed };

  Entry : record
    state    : EntryState;
    gen      : Gen;
    arrive   : ChunkCount;
    merged   : ChunkCount;
    granted  : Limit;
    eos_seen : boolean;
    length   : ChunkCount;
    resv     : array [Way] of SlotRef;
    pending  : boolean;
    passed   : boolean;
  end;

  SlotState : enum { Free, Reserved, Full };

  Slot : record
    state  : SlotState;
    number : Number;
    seq    : Seq;
    age    : Age;
  end;

  -- stage 2 register, a header checked in stage 1
  Header : record
    valid  : boolean;
    number : Number;
    seq    : Seq;
    eos    : boolean;
    empty  : boolean;
    ok     : boolean;
    slot   : SlotRef;
  end;

  Release : record
    valid  : boolean;
    number : Number;
    slot   : SlotIndex;
    seq    : Seq;
  end;

  Credit : record
    valid  : boolean;
    number : Number;
    gen    : Gen;
    limit  : Seq;
  end;

var
  entry : array [Number] of Entry;
  slot  : array [SlotIndex] of Slot;
  stage : Header;
  rel   : Release;
  cout  : Credit;

  -- merge order and read pointer
  order       : array [0..NUMBERS-1] of Number;
  order_count : 0..NUMBERS;
  loc_next    : SegmentCount;
  read_seq    : ChunkCount;

  -- upstream lane
  up_segment : SegmentCount;
  up_started : boolean;
  up_length  : ChunkCount;
  up_next    : ChunkCount;
  up_limit   : array [Number] of Limit;

  bad_header_left : boolean;

function number_of(w : SegmentCount) : Number;
begin
  return w % NUMBERS;
end;

function gen_of(w : SegmentCount) : Gen;
begin
  return (w / NUMBERS) % 2;
end;

-- next segment the upstream will send on number n, SEGMENTS if none
function up_segment_on(n : Number) : SegmentCount;
begin
  if up_segment = SEGMENTS then
    return SEGMENTS;
  elsif number_of(up_segment) = n then
    return up_segment;
  elsif up_segment + 1 < SEGMENTS then
    return up_segment + 1;
  else
    return SEGMENTS;
  endif;
end;

function held(e : Entry) : 0..CREDITS;
var count : 0..CREDITS;
begin
  count := 0;
  for j : Way do
    if e.resv[j] != SLOTS then
      count := count + 1;
    endif;
  end;
  return count;
end;

function wants_credit(e : Entry) : boolean;
begin
  return e.state = Open & !e.eos_seen & held(e) < CREDITS & e.granted < SEQ_MAX;
end;

-- stage 1 check of a header against an entry as read
function header_ok(e : Entry; seq : Seq) : boolean;
begin
  return e.state = Open
       & seq = e.arrive
       & seq <= e.granted
       & e.resv[seq % CREDITS] != SLOTS;
end;

procedure clear_entry(var e : Entry);
begin
  undefine e;
  e.state := Idle;
end;

procedure free_slot(var s : Slot);
begin
  undefine s;
  s.state := Free;
end;

-- a dropped or discarded chunk of a failed segment: one chunk further, unless it ends the stream
procedure grant_further(var e : Entry; eos : boolean);
begin
  if eos then
    e.eos_seen := true;
    e.pending := false;
  elsif !e.eos_seen then
    assert e.granted < SEQ_MAX "credit beyond the longest stream";
    e.granted := e.granted + 1;
    e.pending := true;
  endif;
end;

startstate "reset"
begin
  for n : Number do
    clear_entry(entry[n]);
  end;
  for k : SlotIndex do
    free_slot(slot[k]);
  end;
  undefine stage;
  stage.valid := false;
  undefine rel;
  rel.valid := false;
  undefine cout;
  cout.valid := false;

  undefine order;
  order_count := 0;
  loc_next := 0;
  undefine read_seq;

  up_segment := 0;
  up_started := false;
  undefine up_length;
  undefine up_next;
  for n : Number do
    up_limit[n] := -1;
  end;

  bad_header_left := ALLOW_BAD_HEADER;
end;

ruleset send : boolean; bad : boolean; length : ChunkCount;
        release : boolean; open : boolean do
rule "clock"
  (!bad | (send & bad_header_left))
  & (length = 0 | (send & up_started = false))
==>
var after_write : array [Number] of Entry;
var next_entry : array [Number] of Entry;
var next_slot  : array [SlotIndex] of Slot;
var next_stage : Header;
var next_rel   : Release;
var next_cout  : Credit;
var view       : Entry;
var n          : Number;
var h          : Number;
var k          : SlotRef;
var seq        : Seq;
var granted    : boolean;
var sent       : boolean;
var eos        : boolean;
var empty      : boolean;
var sent_number : Number;
begin
  after_write := entry;
  next_slot := slot;
  undefine next_stage;
  next_stage.valid := false;
  undefine next_rel;
  next_rel.valid := false;
  undefine next_cout;
  next_cout.valid := false;

  for k2 : SlotIndex do
    if slot[k2].state != Free & !isundefined(slot[k2].age) then
      next_slot[k2].age := slot[k2].age + 1;
    endif;
  end;

  -- stage 2: write back the header checked last cycle
  if stage.valid then
    n := stage.number;
    if stage.ok then
      after_write[n].arrive := stage.seq + 1;
      k := stage.slot;
      if stage.empty then
        free_slot(next_slot[k]);
        after_write[n].resv[stage.seq % CREDITS] := SLOTS;
      else
        next_slot[k].state := Full;
      endif;

      -- last chunk: stop granting, return the unused reservations
      if stage.eos then
        after_write[n].eos_seen := true;
        if stage.empty then
          after_write[n].length := 0;
        else
          after_write[n].length := stage.seq + 1;
        endif;
        for j : Way do
          k := after_write[n].resv[j];
          if k != SLOTS then
            if next_slot[k].state = Reserved then
              free_slot(next_slot[k]);
              after_write[n].resv[j] := SLOTS;
            endif;
          endif;
        end;
      endif;

    elsif entry[n].state = Open then
      -- error: drop the unfilled reservations, the merge discards filled slots
      after_write[n].state := Failed;
      undefine after_write[n].arrive;
      undefine after_write[n].length;
      for j : Way do
        k := after_write[n].resv[j];
        if k != SLOTS then
          if next_slot[k].state = Reserved then
            free_slot(next_slot[k]);
            after_write[n].resv[j] := SLOTS;
          endif;
        endif;
      end;
      grant_further(after_write[n], stage.eos);

    elsif entry[n].state = Failed then
      grant_further(after_write[n], stage.eos);
    endif;
  endif;

  next_entry := after_write;

  -- credit unit: a released slot first, else one pending grant
  granted := false;
  if rel.valid then
    n := rel.number;
    assert entry[n].resv[rel.seq % CREDITS] = rel.slot "release of a slot not held";
    assert slot[rel.slot].state = Full "release of an unfilled slot";
    next_entry[n].merged := rel.seq + 1;
    next_entry[n].resv[rel.seq % CREDITS] := SLOTS;

    if CREDIT_BYPASS then
      view := after_write[n];
    else
      view := entry[n];
    endif;
    view.resv[rel.seq % CREDITS] := SLOTS;

    -- hand the slot to its own segment, else to the oldest segment waiting
    if wants_credit(view) then
      h := n;
      granted := true;
    else
      for i : 0..NUMBERS-1 do
        if !granted & i < order_count then
          if CREDIT_BYPASS then
            view := after_write[order[i]];
          else
            view := entry[order[i]];
          endif;
          if order[i] = n then
            view.resv[rel.seq % CREDITS] := SLOTS;
          endif;
          if wants_credit(view) then
            h := order[i];
            granted := true;
          endif;
        endif;
      end;
    endif;

    if granted then
      assert next_entry[h].state = Open "grant to a closed segment";
      next_entry[h].granted := next_entry[h].granted + 1;
      seq := next_entry[h].granted;
      assert next_entry[h].resv[seq % CREDITS] = SLOTS "reservation overwritten";
      next_entry[h].resv[seq % CREDITS] := rel.slot;
      next_slot[rel.slot].state := Reserved;
      next_slot[rel.slot].number := h;
      next_slot[rel.slot].seq := seq;
      next_cout.valid := true;
      next_cout.number := h;
      next_cout.gen := next_entry[h].gen;
      next_cout.limit := seq;
    else
      free_slot(next_slot[rel.slot]);
    endif;

  else
    for i : 0..NUMBERS-1 do
      if !granted & i < order_count then
        h := order[i];
        if CREDIT_BYPASS then
          view := after_write[h];
        else
          view := entry[h];
        endif;
        if wants_credit(view) then
          for k2 : SlotIndex do
            if !granted & slot[k2].state = Free & next_slot[k2].state = Free then
              granted := true;
              next_entry[h].granted := next_entry[h].granted + 1;
              seq := next_entry[h].granted;
              assert next_entry[h].resv[seq % CREDITS] = SLOTS "reservation overwritten";
              next_entry[h].resv[seq % CREDITS] := k2;
              next_slot[k2].state := Reserved;
              next_slot[k2].number := h;
              next_slot[k2].seq := seq;
              next_cout.valid := true;
              next_cout.number := h;
              next_cout.gen := next_entry[h].gen;
              next_cout.limit := seq;
            endif;
          end;

        -- an errored segment's grant takes no slot
        elsif view.state = Failed & view.pending then
          granted := true;
          next_entry[h].pending := false;
          next_cout.valid := true;
          next_cout.number := h;
          next_cout.gen := next_entry[h].gen;
          next_cout.limit := next_entry[h].granted;
        endif;
      endif;
    end;

    -- then errored segments that the merge has passed
    for h2 : Number do
      if CREDIT_BYPASS then
        view := after_write[h2];
      else
        view := entry[h2];
      endif;
      if !granted & view.state = Failed & view.passed & view.pending then
        granted := true;
        next_entry[h2].pending := false;
        next_cout.valid := true;
        next_cout.number := h2;
        next_cout.gen := next_entry[h2].gen;
        next_cout.limit := next_entry[h2].granted;
      endif;
    end;
  endif;

  -- upstream lane: takes last cycle's credit, sends one header
  if cout.valid & up_segment_on(cout.number) < SEGMENTS then
    if gen_of(up_segment_on(cout.number)) = cout.gen & cout.limit > up_limit[cout.number] then
      up_limit[cout.number] := cout.limit;
    endif;
  endif;

  sent := false;
  undefine sent_number;
  if send & up_segment < SEGMENTS then
    if !up_started then
      up_started := true;
      up_length := length;
      up_next := 0;
    endif;
    n := number_of(up_segment);
    if up_limit[n] >= up_next then
      sent := true;
      sent_number := n;
      seq := up_next;
      empty := up_length = 0;
      eos := empty | up_next = up_length - 1;
      if eos then
        up_limit[n] := -1;
        up_segment := up_segment + 1;
        up_started := false;
        undefine up_length;
        undefine up_next;
      else
        up_next := up_next + 1;
      endif;
    endif;
  endif;

  -- stage 1: read the entry, bypassing last cycle's header write
  if sent then
    if HEADER_BYPASS & stage.valid & stage.number = n then
      view := after_write[n];
    else
      view := entry[n];
    endif;

    -- the check must see last cycle's header write and need not see this cycle's credit write
    assert header_ok(view, seq) = header_ok(after_write[n], seq)
      "stage 1 reads a stale entry";
    assert header_ok(after_write[n], seq) = header_ok(next_entry[n], seq)
      "stage 1 result depends on the credit unit";

    next_stage.valid := true;
    next_stage.number := n;
    next_stage.seq := seq;
    next_stage.eos := eos;
    next_stage.empty := empty;
    next_stage.ok := !bad & header_ok(view, seq);
    if next_stage.ok then
      next_stage.slot := view.resv[seq % CREDITS];
    endif;
    if bad then
      bad_header_left := false;
    endif;

    assert next_stage.ok | bad | view.state = Failed "good header rejected";
  endif;

  -- merge: last read of the head segment's next chunk
  if release & order_count > 0 then
    h := order[0];
    k := entry[h].resv[read_seq % CREDITS];
    if entry[h].state != Idle & k != SLOTS then
      if slot[k].state = Full & next_slot[k].state = Full then
        assert slot[k].number = h & slot[k].seq = read_seq "merge reads a foreign slot";
        next_rel.valid := true;
        next_rel.number := h;
        next_rel.slot := k;
        next_rel.seq := read_seq;
        next_slot[k].age := 1;
        read_seq := read_seq + 1;
      endif;
    endif;
  endif;

  -- close the head segment once both streams are done; an errored one leaves the merge
  -- once its filled slots are released, and its entry waits for eos below
  if order_count > 0 & !rel.valid & !next_rel.valid then
    h := order[0];
    if held(next_entry[h]) = 0
       & (next_entry[h].state = Failed
          | (next_entry[h].state = Open & next_entry[h].eos_seen
             & next_entry[h].merged = next_entry[h].length))
       & !(stage.valid & stage.number = h) & !(sent & sent_number = h) then
      if next_entry[h].state = Failed then
        next_entry[h].passed := true;
      else
        clear_entry(next_entry[h]);
      endif;
      for i : 0..NUMBERS-2 do
        if i + 1 < order_count then
          order[i] := order[i+1];
        endif;
      end;
      undefine order[order_count-1];
      order_count := order_count - 1;
      read_seq := 0;
      if order_count = 0 then
        undefine read_seq;
      endif;
    endif;
  endif;

  -- a passed errored entry goes with its stream's eos
  for h2 : Number do
    if next_entry[h2].state = Failed & next_entry[h2].passed & next_entry[h2].eos_seen
       & !(stage.valid & stage.number = h2) & !(sent & sent_number = h2) then
      clear_entry(next_entry[h2]);
    endif;
  end;

  -- open the next segment from the local stream
  if open & loc_next < SEGMENTS then
    n := number_of(loc_next);
    if entry[n].state = Idle & next_entry[n].state = Idle then
      next_entry[n].state := Open;
      next_entry[n].gen := gen_of(loc_next);
      next_entry[n].arrive := 0;
      next_entry[n].merged := 0;
      next_entry[n].granted := -1;
      next_entry[n].eos_seen := false;
      next_entry[n].pending := false;
      next_entry[n].passed := false;
      for j : Way do
        next_entry[n].resv[j] := SLOTS;
      end;
      if order_count = 0 then
        read_seq := 0;
      endif;
      order[order_count] := n;
      order_count := order_count + 1;
      loc_next := loc_next + 1;
    endif;
  endif;

  -- a grant leaves the lane, so the slot's count stops
  if next_cout.valid then
    for k2 : SlotIndex do
      if next_slot[k2].state = Reserved & next_slot[k2].number = next_cout.number
         & next_slot[k2].seq = next_cout.limit & !isundefined(next_slot[k2].age) then
        assert next_slot[k2].age <= CREDIT_CYCLES "credit leaves the lane late";
        undefine next_slot[k2].age;
      endif;
    end;
  endif;
  for k2 : SlotIndex do
    if next_slot[k2].state = Free then
      undefine next_slot[k2].age;
    endif;
  end;

  entry := next_entry;
  slot := next_slot;
  stage := next_stage;
  rel := next_rel;
  cout := next_cout;
end;
end;

-- checks

invariant "slot held by exactly one reservation"
  forall k : SlotIndex do
    slot[k].state = Free
    | (entry[slot[k].number].state != Idle
       & entry[slot[k].number].resv[slot[k].seq % CREDITS] = k)
  endforall;

invariant "reservation points to its slot"
  forall n : Number do forall j : Way do
    entry[n].state = Idle | entry[n].resv[j] = SLOTS
    | (slot[entry[n].resv[j]].state != Free
       & slot[entry[n].resv[j]].number = n
       & slot[entry[n].resv[j]].seq % CREDITS = j)
  endforall endforall;

invariant "no slot leaked"
  order_count > 0 | up_segment < SEGMENTS | loc_next < SEGMENTS
  | forall k : SlotIndex do slot[k].state = Free endforall;

invariant "credit leaves within two cycles"
  forall k : SlotIndex do
    slot[k].state = Free | isundefined(slot[k].age) | slot[k].age < CREDIT_CYCLES
  endforall;

invariant "neighbor credit backed by a reservation"
  up_segment = SEGMENTS
  | entry[number_of(up_segment)].state != Open
  | forall q : Seq do
      q > up_limit[number_of(up_segment)]
      | (up_started & (q < up_next | q >= up_length))
      | entry[number_of(up_segment)].resv[q % CREDITS] != SLOTS
    endforall;

liveness "every segment closes"
  up_segment = SEGMENTS & loc_next = SEGMENTS & order_count = 0
  & forall n : Number do entry[n].state = Idle endforall;
