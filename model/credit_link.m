-- Credit protocol of the neighbor link into one sre_lane

const
  NUMBERS       : 2;
  SEGMENTS      : 3;
  CREDITS       : 2;
  SLOTS         : 3;
  MAX_CHUNKS    : 3;
  -- highest sequence a grant can name, reached by an errored segment
  SEQ_MAX       : MAX_CHUNKS + CREDITS - 2;
  LINK_DEPTH    : 2;
  CREDIT_DEPTH  : 2;
  EPOCHS        : 3;

  -- rule variants, all true for the specified link
  USE_GENERATION : true;
  ERROR_DRAIN    : true;
  FAILING_GRANT  : true;
  RESET_QUIET    : true;
  -- an errored entry goes at its eos, not when a count of the chunks owed to it runs out
  EOS_RELEASE    : true;
  LATE_MARK      : true;
  GRANT_RESEND   : true;

  -- faults injected, each at most once per run
  ALLOW_BAD_HEADER : true;
  -- the bad header may read as any sequence
  ALLOW_BAD_SEQ    : true;
  ALLOW_LINK_ERROR : true;
  ALLOW_RESET      : true;

type
  Number       : 0..NUMBERS-1;
  Segment      : 0..SEGMENTS-1;
  SegmentCount : 0..SEGMENTS;
  Gen          : 0..1;
  Seq          : 0..SEQ_MAX;
  Limit        : -1..SEQ_MAX;
  Length       : 0..SEQ_MAX+1;
  ChunkCount   : 0..MAX_CHUNKS;
  ChunkIndex   : 0..MAX_CHUNKS-1;
  SlotIndex    : scalarset(SLOTS);
  Epoch        : 0..EPOCHS-1;

  Fault : enum { Good, BadHeader, Unreadable };

  Chunk : record
    number  : Number;
    gen     : Gen;
    seq     : Seq;
    eos     : boolean;
    empty   : boolean;
    fault   : Fault;
    segment : Segment;
    epoch   : Epoch;
  end;

  MessageKind : enum { Grant, CreditReset };

  Message : record
    kind    : MessageKind;
    number  : Number;
    gen     : Gen;
    limit   : Seq;
    restart : SegmentCount;
    epoch   : Epoch;
  end;

  EntryState : enum { Idle, Open, Failed };

  Entry : record
    state      : EntryState;
    gen        : Gen;
    segment    : Segment;
    epoch      : Epoch;
    merged     : ChunkCount;
    granted    : Limit;
    eos_seen   : boolean;
    length     : Length;
    arrived    : ChunkCount;
    local_done : boolean;
    pending    : boolean;
    passed     : boolean;
    resend     : boolean;
  end;

  SlotState : enum { Free, Reserved, Full };

  Slot : record
    state   : SlotState;
    number  : Number;
    gen     : Gen;
    seq     : Seq;
    segment : Segment;
    epoch   : Epoch;
  end;

var
  -- upstream lane
  up_segment : SegmentCount;
  up_started : boolean;
  up_length  : ChunkCount;
  up_sent    : array [ChunkIndex] of boolean;
  up_limit   : array [Number] of Limit;
  up_epoch   : Epoch;

  -- link, in order
  link       : array [0..LINK_DEPTH-1] of Chunk;
  link_count : 0..LINK_DEPTH;

  -- credit return path
  credit       : array [0..CREDIT_DEPTH-1] of Message;
  credit_count : 0..CREDIT_DEPTH;

  -- this lane
  entry       : array [Number] of Entry;
  slot        : array [SlotIndex] of Slot;
  order       : array [0..NUMBERS-1] of Number;
  order_count : 0..NUMBERS;
  loc_next    : SegmentCount;
  link_error  : boolean;
  quiet       : boolean;
  epoch       : Epoch;
  late        : array [Number] of boolean;
  late_gen    : array [Number] of Gen;

  -- fault budget and ghost state for the checks
  bad_header_left : boolean;
  link_error_left : boolean;
  reset_left      : boolean;
  failed          : array [Segment] of boolean;

-- functions

function number_of(w : Segment) : Number;
begin
  return w % NUMBERS;
end;

function gen_of(w : Segment) : Gen;
begin
  return (w / NUMBERS) % 2;
end;

function gen_match(a : Gen; b : Gen) : boolean;
begin
  return !USE_GENERATION | a = b;
end;

-- an empty stream is one chunk, sequence 0
function chunk_total(length : ChunkCount) : ChunkCount;
begin
  if length = 0 then
    return 1;
  else
    return length;
  endif;
end;

-- lowest sequence of the upstream's current stream not sent yet
function up_low() : ChunkCount;
var low : ChunkCount;
begin
  low := MAX_CHUNKS;
  for q : ChunkIndex do
    if low = MAX_CHUNKS & q < chunk_total(up_length) & !up_sent[q] then
      low := q;
    endif;
  end;
  return low;
end;

function outstanding(n : Number) : 0..SLOTS;
var count : 0..SLOTS;
begin
  count := 0;
  for k : SlotIndex do
    if slot[k].state != Free & slot[k].number = n then
      count := count + 1;
    end;
  end;
  return count;
end;

function reset_in_flight() : boolean;
begin
  return exists i : 0..CREDIT_DEPTH-1 do
    i < credit_count & credit[i].kind = CreditReset
  endexists;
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

procedure free_slot(k : SlotIndex);
begin
  slot[k].state := Free;
  undefine slot[k].number;
  undefine slot[k].gen;
  undefine slot[k].seq;
  undefine slot[k].segment;
  undefine slot[k].epoch;
end;

procedure clear_entry(n : Number);
begin
  undefine entry[n];
  entry[n].state := Idle;
end;

procedure clear_mark(n : Number);
begin
  late[n] := false;
  undefine late_gen[n];
end;

procedure clear_upstream_stream();
begin
  up_started := false;
  undefine up_length;
  for q : ChunkIndex do
    up_sent[q] := false;
  end;
end;

procedure push_credit(m : Message);
begin
  assert credit_count < CREDIT_DEPTH "credit path full";
  credit[credit_count] := m;
  credit_count := credit_count + 1;
end;

procedure send_grant(n : Number);
var m : Message;
begin
  undefine m;
  m.kind := Grant;
  m.number := n;
  m.gen := entry[n].gen;
  m.limit := entry[n].granted;
  push_credit(m);
end;

procedure fail_segment(n : Number);
begin
  entry[n].state := Failed;
  undefine entry[n].merged;
  if EOS_RELEASE then
    undefine entry[n].length;
  endif;
  failed[entry[n].segment] := true;
  for k : SlotIndex do
    if slot[k].state != Free & slot[k].number = n then
      free_slot(k);
    end;
  end;
end;

-- Without EOS_RELEASE the entry also waits until as many chunks have arrived as the eos
-- header's sequence says, which is the count of chunks owed cut at the eos.
function drained(n : Number) : boolean;
begin
  return entry[n].eos_seen & (EOS_RELEASE | entry[n].arrived >= entry[n].length);
end;

-- the number keeps the stream's generation, so that chunks the eos overtook go uncounted
procedure release_errored(n : Number);
var gen : Gen;
begin
  gen := entry[n].gen;
  clear_entry(n);
  if LATE_MARK then
    late[n] := true;
    late_gen[n] := gen;
  endif;
end;

-- a chunk of a known segment dropped by the checks, or discarded because the segment failed
procedure drop_chunk(n : Number; c : Chunk; repeat : boolean);
var was_failed : boolean;
begin
  was_failed := entry[n].state = Failed;
  if entry[n].state = Open then
    fail_segment(n);
  endif;
  if !EOS_RELEASE & !repeat then
    entry[n].arrived := entry[n].arrived + 1;
  endif;

  -- The lane also counts the eos chunk, but cancels that grant when the eos arrives.
  if c.eos then
    entry[n].eos_seen := true;
    entry[n].pending := false;
    if !EOS_RELEASE then
      entry[n].length := c.seq + 1;
    endif;
  elsif ERROR_DRAIN & !entry[n].eos_seen & (was_failed | FAILING_GRANT) then
    assert entry[n].granted < SEQ_MAX "credit beyond the longest stream";
    entry[n].granted := entry[n].granted + 1;
    entry[n].pending := true;
  endif;
  if entry[n].passed & drained(n) then
    release_errored(n);
  endif;
end;

-- core reset, or the software flush out of the link-error state
procedure abort_lane();
var restart : SegmentCount;
var m : Message;
begin
  if order_count > 0 then
    restart := entry[order[0]].segment;
  else
    restart := loc_next;
  endif;

  for n : Number do
    clear_entry(n);
    clear_mark(n);
  end;
  for k : SlotIndex do
    free_slot(k);
  end;
  undefine order;
  order_count := 0;
  link_error := false;
  epoch := epoch + 1;
  for w : Segment do
    if w >= restart then
      failed[w] := false;
    end;
  end;

  -- lost segments restart, as they were, from the oldest one not closed
  loc_next := restart;
  quiet := RESET_QUIET;

  undefine credit;
  credit_count := 0;
  undefine m;
  m.kind := CreditReset;
  m.restart := restart;
  m.epoch := epoch;
  push_credit(m);
end;

startstate "idle link"
begin
  up_segment := 0;
  clear_upstream_stream();
  for n : Number do
    up_limit[n] := -1;
  end;
  up_epoch := 0;

  undefine link;
  link_count := 0;
  undefine credit;
  credit_count := 0;

  for n : Number do
    clear_entry(n);
    clear_mark(n);
  end;
  for k : SlotIndex do
    free_slot(k);
  end;
  undefine order;
  order_count := 0;
  loc_next := 0;
  link_error := false;
  quiet := false;
  epoch := 0;

  bad_header_left := ALLOW_BAD_HEADER;
  link_error_left := ALLOW_LINK_ERROR;
  reset_left := ALLOW_RESET;
  for w : Segment do
    failed[w] := false;
  end;
end;

-- upstream lane

ruleset length : ChunkCount do
  rule "upstream starts stream"
    up_segment < SEGMENTS & !up_started
  ==>
  begin
    up_started := true;
    up_length := length;
  end;
end;

-- the chunks of a stream go in any order that the limit allows
ruleset q : ChunkIndex; fault : Fault do
  rule "upstream sends chunk"
    up_started
    & q < chunk_total(up_length)
    & !up_sent[q]
    & link_count < LINK_DEPTH
    & up_limit[number_of(up_segment)] >= q
    & (fault = Good
       | (fault = BadHeader & bad_header_left)
       | (fault = Unreadable & link_error_left))
  ==>
  var c : Chunk;
  begin
    c.number := number_of(up_segment);
    c.gen := gen_of(up_segment);
    c.seq := q;
    c.empty := up_length = 0;
    c.eos := q = chunk_total(up_length) - 1;
    c.fault := fault;
    c.segment := up_segment;
    c.epoch := up_epoch;
    link[link_count] := c;
    link_count := link_count + 1;

    if fault = BadHeader then
      bad_header_left := false;
    elsif fault = Unreadable then
      link_error_left := false;
    endif;

    -- credits of a finished stream are dropped with it
    up_sent[q] := true;
    if up_low() = MAX_CHUNKS then
      up_limit[c.number] := -1;
      up_segment := up_segment + 1;
      clear_upstream_stream();
    endif;
  end;
end;

rule "credit message arrives upstream"
  credit_count > 0
==>
var m : Message;
var w : SegmentCount;
begin
  m := credit[0];
  for i : 0..CREDIT_DEPTH-2 do
    if i + 1 < credit_count then
      credit[i] := credit[i+1];
    endif;
  end;
  undefine credit[credit_count-1];
  credit_count := credit_count - 1;

  if m.kind = CreditReset then
    for n : Number do
      up_limit[n] := -1;
    end;
    up_segment := m.restart;
    clear_upstream_stream();
    up_epoch := m.epoch;
  else
    w := up_segment_on(m.number);
    if w < SEGMENTS & gen_match(m.gen, gen_of(w)) then
      if m.limit > up_limit[m.number] then
        up_limit[m.number] := m.limit;
      endif;
    endif;
  endif;
end;

-- credit path faults: repeat, overtake

rule "credit message repeated"
  credit_count > 0 & credit_count < CREDIT_DEPTH & credit[0].kind = Grant
==>
begin
  for i : 0..CREDIT_DEPTH-2 do
    if CREDIT_DEPTH-1-i <= credit_count then
      credit[CREDIT_DEPTH-1-i] := credit[CREDIT_DEPTH-2-i];
    endif;
  end;
  credit_count := credit_count + 1;
end;

ruleset i : 0..CREDIT_DEPTH-2 do
  rule "newer credit overtakes older"
    i + 1 < credit_count
    & credit[i].kind = Grant & credit[i+1].kind = Grant
  ==>
  var m : Message;
  begin
    m := credit[i];
    credit[i] := credit[i+1];
    credit[i+1] := m;
  end;
end;

-- this lane

rule "local header opens segment"
  loc_next < SEGMENTS
  & entry[number_of(loc_next)].state = Idle
==>
var n : Number;
begin
  n := number_of(loc_next);
  entry[n].state := Open;
  entry[n].gen := gen_of(loc_next);
  entry[n].segment := loc_next;
  entry[n].epoch := epoch;
  entry[n].merged := 0;
  entry[n].granted := -1;
  entry[n].eos_seen := false;
  entry[n].local_done := false;
  entry[n].pending := false;
  entry[n].passed := false;
  if !EOS_RELEASE then
    entry[n].arrived := 0;
  endif;

  -- While the neighbor still sends the errored stream it ignores this generation's grants.
  -- A use with the mark's generation clears it, since its chunks can't be told apart.
  entry[n].resend := GRANT_RESEND & late[n];
  if late[n] & late_gen[n] = entry[n].gen then
    clear_mark(n);
  endif;

  order[order_count] := n;
  order_count := order_count + 1;
  loc_next := loc_next + 1;
end;

ruleset n : Number; chosen : SlotIndex do
  rule "lane grants credit"
    slot[chosen].state = Free
    & entry[n].state = Open
    & !entry[n].eos_seen
    & !link_error
    & !quiet
    & outstanding(n) < CREDITS
    & credit_count < CREDIT_DEPTH
  ==>
  begin
    assert entry[n].granted < SEQ_MAX "credit beyond the longest stream";
    entry[n].granted := entry[n].granted + 1;
    slot[chosen].state := Reserved;
    slot[chosen].number := n;
    slot[chosen].gen := entry[n].gen;
    slot[chosen].seq := entry[n].granted;
    send_grant(n);
  end;
end;

-- one message carries every chunk granted since the last one, using no slot
ruleset n : Number do
  rule "lane grants errored segment's credit"
    entry[n].state = Failed
    & entry[n].pending
    & !link_error
    & !quiet
    & credit_count < CREDIT_DEPTH
  ==>
  begin
    entry[n].pending := false;
    send_grant(n);
  end;
end;

-- the lane's 11-cycle timer, which may fire at any time here
ruleset n : Number do
  rule "lane sends grant again"
    entry[n].state = Open
    & entry[n].resend
    & !entry[n].eos_seen
    & entry[n].granted >= 0
    & !link_error
    & !quiet
    & credit_count < CREDIT_DEPTH
  ==>
  begin
    send_grant(n);
  end;
end;

-- A bad header may read as any sequence, above the window or that of a chunk already
-- merged. It is chosen on arrival, so that the link holds one copy of the chunk.
ruleset header_seq : Seq do
  rule "chunk arrives at lane"
    link_count > 0
    & (header_seq = link[0].seq | (ALLOW_BAD_SEQ & link[0].fault = BadHeader))
  ==>
  var c : Chunk;
  var n : Number;
  var known : boolean;
  var found : boolean;
  var repeat : boolean;
  var target : SlotIndex;
  begin
    c := link[0];
    c.seq := header_seq;
    for i : 0..LINK_DEPTH-2 do
      if i + 1 < link_count then
        link[i] := link[i+1];
      endif;
    end;
    undefine link[link_count-1];
    link_count := link_count - 1;
    n := c.number;
    known := entry[n].state != Idle & gen_match(entry[n].gen, c.gen);

    -- a failed chunk naming a held one is not counted as arrived by the owed count
    repeat := !EOS_RELEASE & known & entry[n].state = Open
      & exists k : SlotIndex do
          slot[k].state = Full & slot[k].number = n & slot[k].seq = c.seq
        endexists;

    found := false;
    if known & entry[n].state = Open then
      for k : SlotIndex do
        if slot[k].state = Reserved & slot[k].number = n & slot[k].seq = c.seq then
          assert !found "two slots reserved for one chunk";
          found := true;
          target := k;
        endif;
      end;
    endif;

    if link_error | quiet then
      -- dropped until the flush or the end of the quiet window

    elsif c.epoch != epoch then
      error "chunk from before the reset reaches the tracker";

    elsif c.fault = Unreadable then
      link_error := true;

    elsif c.fault = BadHeader | (known & entry[n].state = Failed) then
      if known then
        drop_chunk(n, c, repeat);
      endif;

    elsif found then
      if !EOS_RELEASE then
        entry[n].arrived := entry[n].arrived + 1;
      endif;
      if c.empty then
        free_slot(target);
      else
        slot[target].state := Full;
        slot[target].segment := c.segment;
        slot[target].epoch := c.epoch;
      endif;

      -- last flit: stop granting, return the unused slots
      if c.eos then
        entry[n].eos_seen := true;
        if c.empty then
          entry[n].length := 0;
        else
          entry[n].length := c.seq + 1;
        endif;
        for k : SlotIndex do
          if slot[k].state = Reserved & slot[k].number = n & slot[k].seq > c.seq then
            free_slot(k);
          endif;
        end;
      endif;

    else
      -- Only a chunk of an errored stream may come uncredited. Once its entry has gone,
      -- the late mark must still hold its generation, or the chunk is counted.
      assert failed[c.segment] "uncredited chunk";
      if known then
        drop_chunk(n, c, false);
      else
        assert late[n] & gen_match(late_gen[n], c.gen) "late chunk of an errored stream counted";
      endif;
    endif;

    -- The segment's first chunk, whatever its check, stops the repeats of its grant and shows
    -- that the neighbor has left the number's previous stream.
    if known & !link_error & !quiet & c.epoch = epoch & entry[n].state != Idle then
      entry[n].resend := false;
      if late[n] & late_gen[n] != entry[n].gen then
        clear_mark(n);
      endif;
    endif;
  end;
end;

rule "merge reads neighbor chunk"
  order_count > 0
  & entry[order[0]].state = Open
  & (exists k : SlotIndex do
       slot[k].state = Full
       & slot[k].number = order[0]
       & slot[k].seq = entry[order[0]].merged
     endexists)
==>
var n : Number;
begin
  n := order[0];
  for k : SlotIndex do
    if slot[k].state = Full & slot[k].number = n & slot[k].seq = entry[n].merged then
      assert slot[k].segment = entry[n].segment & slot[k].epoch = entry[n].epoch
        "chunk merged into the wrong segment";
      free_slot(k);
    endif;
  end;
  entry[n].merged := entry[n].merged + 1;
end;

rule "local stream ends"
  order_count > 0
  & !entry[order[0]].local_done
==>
begin
  entry[order[0]].local_done := true;
end;

-- An errored segment closes downstream at once, but with ERROR_DRAIN its entry stays
-- until the neighbor eos, so that the rest of its stream is still granted.
rule "segment closes"
  order_count > 0
  & entry[order[0]].local_done
  & ((entry[order[0]].state = Open
      & entry[order[0]].eos_seen
      & entry[order[0]].merged = entry[order[0]].length)
     | entry[order[0]].state = Failed)
==>
var n : Number;
begin
  n := order[0];
  assert outstanding(n) = 0 "segment closes holding slots";
  if entry[n].state = Failed & ERROR_DRAIN & !drained(n) then
    entry[n].passed := true;
  elsif entry[n].state = Failed then
    release_errored(n);
  else
    clear_entry(n);
  endif;
  for i : 0..NUMBERS-2 do
    if i + 1 < order_count then
      order[i] := order[i+1];
    endif;
  end;
  undefine order[order_count-1];
  order_count := order_count - 1;
end;

rule "core reset"
  reset_left
==>
begin
  reset_left := false;
  abort_lane();
end;

rule "software flush"
  link_error
==>
begin
  abort_lane();
end;

-- a timer in the lane; the guard is what its length must guarantee
rule "quiet window ends"
  quiet
  & !reset_in_flight()
  & !(exists i : 0..LINK_DEPTH-1 do i < link_count & link[i].epoch != epoch endexists)
==>
begin
  quiet := false;
end;

-- checks

invariant "one chunk per slot and reservation"
  forall j : SlotIndex do forall k : SlotIndex do
    j = k | slot[j].state = Free | slot[k].state = Free
    | slot[j].number != slot[k].number | slot[j].seq != slot[k].seq
  endforall endforall;

invariant "slots belong to an open segment"
  forall k : SlotIndex do
    slot[k].state = Free
    | (entry[slot[k].number].state = Open & entry[slot[k].number].gen = slot[k].gen)
  endforall;

invariant "credits per segment"
  forall n : Number do outstanding(n) <= CREDITS endforall;

invariant "merge in sequence"
  forall k : SlotIndex do
    slot[k].state = Free | slot[k].seq >= entry[slot[k].number].merged
  endforall;

-- the upstream lane can send the next chunk of an errored segment, or will be able to once
-- the chunks and credits under way have arrived
invariant "errored stream goes on"
  link_error | quiet | reset_in_flight() | up_epoch != epoch
  | up_segment = SEGMENTS | !up_started | !failed[up_segment]
  | up_limit[number_of(up_segment)] >= up_low()
  | (exists i : 0..LINK_DEPTH-1 do
       i < link_count & link[i].segment = up_segment
     endexists)
  | (entry[number_of(up_segment)].state = Failed
     & entry[number_of(up_segment)].segment = up_segment
     & entry[number_of(up_segment)].pending
     & entry[number_of(up_segment)].granted >= up_low())
  | (exists i : 0..CREDIT_DEPTH-1 do
       i < credit_count
       & credit[i].kind = Grant
       & credit[i].number = number_of(up_segment)
       & gen_match(credit[i].gen, gen_of(up_segment))
       & credit[i].limit >= up_low()
     endexists);

-- every chunk the upstream may still send has a reserved slot, unless its segment failed
invariant "no overrun"
  reset_in_flight() | up_epoch != epoch
  | forall n : Number do
      up_segment_on(n) = SEGMENTS
      | failed[up_segment_on(n)]
      | forall q : Seq do
          q > up_limit[n]
          | (up_segment_on(n) = up_segment & up_started
             & (q >= chunk_total(up_length) | up_sent[q]))
          | (entry[n].state = Open
             & entry[n].segment = up_segment_on(n)
             & exists k : SlotIndex do
                 slot[k].state = Reserved & slot[k].number = n & slot[k].seq = q
               endexists)
        endforall
    endforall;

liveness "every segment closes"
  up_segment = SEGMENTS & loc_next = SEGMENTS & order_count = 0 & link_count = 0
  & forall n : Number do entry[n].state = Idle endforall;
