-- slice pipeline, one page, two lines sharing one index word, four-word area

const
  LINES : 2;
  READ_LINES : 1;
  OTHER_LINE_VALUES : 2;
  AREA_WORDS : 4;
  RESERVE_WORDS : 3;
  BUFFER_LINES : 2;
  LAST_STAGE : 5;
  FOLD_THRESHOLD : 3;
  RESPONSE_HOLD : false;

  -- rule switches, true is the checked rule
  RETIRED_AT_ISSUE : true;
  FOLD_USES_CURRENT_ENTRY : true;
  WRITEBACK_IN_BYPASS : true;
  SAVED_TAIL : true;
  RECHECK_EVERY_CYCLE : true;
  FOLD_QUEUE_LEVEL : true;
  FOLD_END_AFTER_READS : true;
  FOLD_END_CLEARS_SAMPLES : true;
  STORE_WRITES_KEEP_RETIRED : true;
  PARKING : true;
  PARK_KEEPS_LINE_ORDER : true;
  PARK_BOUND_COVERS_RECORD : true;

type
  line_t : 0..LINES - 1;
  value_t : 0..3;
  offset_t : 0..AREA_WORDS - 1;
  length_t : 1..3;
  pointer_t : 0..2 * AREA_WORDS - 1;
  used_t : 0..AREA_WORDS;
  stage_t : 0..LAST_STAGE;
  buffer_index_t : 0..BUFFER_LINES - 1;
  buffer_count_t : 0..BUFFER_LINES;
  reserved_t : 0..RESERVE_WORDS * 3;
  reserve_t : 0..RESERVE_WORDS;

  op_t : enum { OP_READ, OP_STORE };
  forward_t : enum { FORWARD_NONE, FORWARD_WAIT, FORWARD_DONE };
  fold_state_t : enum { FOLD_IDLE, FOLD_WALK, FOLD_END };
  line_fold_t : enum { LINE_OPEN, LINE_SKIP, LINE_WINDOW, LINE_SENT, LINE_RETIRED };

  entry_t : record
    valid : boolean;
    offset : offset_t;
    length : length_t;
  end;

  word_t : array [line_t] of entry_t;

  request_t : record
    op : op_t;
    line : line_t;
    data : value_t;
    base : value_t;
    expect : value_t;
  end;

  buffer_line_t : record
    request : request_t;
    stale : boolean;
    fetched : boolean;
    waiting : boolean;
  end;

  flight_t : record
    busy : boolean;
    request : request_t;
    retired : boolean;
    copy : word_t;
    forward : forward_t;
    old_diff : value_t;
    new_diff : value_t;
    entry : entry_t;
    reserve : reserve_t;
  end;

  data_word_t : record
    line : line_t;
    diff : value_t;
  end;

var
  -- page cache and host-side view, per line
  cache : array [line_t] of value_t;
  host_base : array [line_t] of value_t;
  logical : array [line_t] of value_t;
  processed : array [line_t] of value_t;

  -- input buffer
  buffer : array [buffer_index_t] of buffer_line_t;
  buffer_count : buffer_count_t;
  arrival_gap : boolean;

  -- parked line, one of the buffer's lines taken out of the order
  parked : buffer_line_t;
  park_valid : boolean;

  -- pipeline, indexed by stage
  flight : array [stage_t] of flight_t;

  -- macros
  index_word : word_t;
  delta : array [offset_t] of data_word_t;

  -- ring and reservations
  head : pointer_t;
  tail : pointer_t;
  reserved : reserved_t;

  -- fold
  fold_pending : boolean;
  fold_state : fold_state_t;
  fold_tail : pointer_t;
  fold_copy : word_t;
  fold_walked : word_t;
  line_fold : array [line_t] of line_fold_t;
  retired : array [line_t] of boolean;

function used() : used_t;
begin
  return (tail - head + 2 * AREA_WORDS) % (2 * AREA_WORDS);
end;

function trigger() : used_t;
begin
  if FOLD_THRESHOLD < RESERVE_WORDS then
    return RESERVE_WORDS;
  elsif FOLD_THRESHOLD > AREA_WORDS then
    return AREA_WORDS;
  endif;
  return FOLD_THRESHOLD;
end;

function distance(origin : pointer_t; target : offset_t) : offset_t;
begin
  return (target - origin % AREA_WORDS + AREA_WORDS) % AREA_WORDS;
end;

function in_old_region(e : entry_t) : boolean;
begin
  return fold_state != FOLD_IDLE & e.valid &
         distance(head, e.offset) < (fold_tail - head + 2 * AREA_WORDS) % (2 * AREA_WORDS);
end;

function in_use(e : entry_t) : boolean;
begin
  return distance(head, e.offset) + e.length <= used();
end;

function overlap(a : entry_t; b : entry_t) : boolean;
begin
  return distance(a.offset, b.offset) < a.length | distance(b.offset, a.offset) < b.length;
end;

function in_window(l : line_t) : boolean;
begin
  return fold_state != FOLD_IDLE & (line_fold[l] = LINE_WINDOW | line_fold[l] = LINE_SENT);
end;

function store_in_flight(l : line_t) : boolean;
begin
  return exists s : stage_t do
    flight[s].busy & flight[s].request.op = OP_STORE & flight[s].request.line = l
  endexists;
end;

-- record length bound of a parked store: stores to line 1 hold the values 0 and 1
function bound(l : line_t) : reserve_t;
begin
  if PARK_BOUND_COVERS_RECORD & l = 0 then
    return RESERVE_WORDS;
  endif;
  return 1;
end;

function lines_held() : buffer_count_t;
begin
  if park_valid then
    return buffer_count + 1;
  endif;
  return buffer_count;
end;

-- entries that every index write of the page under fold clears
function cleaned(w : word_t) : word_t;
var
  result : word_t;
begin
  result := w;
  for l : line_t do
    if retired[l] & in_old_region(w[l]) then
      result[l].valid := false;
      undefine result[l].offset;
      undefine result[l].length;
    endif;
  endfor;
  return result;
end;

procedure clear_entry(var e : entry_t);
begin
  e.valid := false;
  undefine e.offset;
  undefine e.length;
end;

procedure read_record(e : entry_t; l : line_t; var diff : value_t);
begin
  for i : offset_t do
    if i < e.length then
      assert distance(head, (e.offset + i) % AREA_WORDS) < used() "record read from a freed word";
      assert delta[(e.offset + i) % AREA_WORDS].line = l "record word overwritten while live";
    endif;
  endfor;
  diff := delta[e.offset].diff;
end;

-- an index write also goes into every copy read before it
procedure bypass(l : line_t; e : entry_t; writer : stage_t);
begin
  for s : stage_t do
    if flight[s].busy & s != writer & s >= 2 & flight[s].request.op = OP_STORE then
      flight[s].copy[l] := e;
    endif;
  endfor;
  if fold_state != FOLD_IDLE then
    fold_copy[l] := e;
  endif;
end;

-- ring positions are symmetric, so the page is rotated to head 0 after each fold
procedure rotate_entry(var e : entry_t; shift : offset_t);
begin
  if !isundefined(e.offset) then
    e.offset := (e.offset - shift + AREA_WORDS) % AREA_WORDS;
  endif;
end;

procedure rotate_word(var w : word_t; shift : offset_t);
begin
  for l : line_t do
    rotate_entry(w[l], shift);
  endfor;
end;

procedure normalize();
var
  shift : offset_t;
  words : array [offset_t] of data_word_t;
begin
  shift := head % AREA_WORDS;
  tail := used();
  head := 0;
  words := delta;
  for i : offset_t do
    delta[i] := words[(i + shift) % AREA_WORDS];
  endfor;
  rotate_word(index_word, shift);
  for s : stage_t do
    if flight[s].busy then
      if !isundefined(flight[s].copy[0].valid) then
        rotate_word(flight[s].copy, shift);
      endif;
      if !isundefined(flight[s].entry.valid) then
        rotate_entry(flight[s].entry, shift);
      endif;
    endif;
  endfor;
end;

startstate
begin
  for l : line_t do
    cache[l] := 0;
    host_base[l] := 0;
    logical[l] := 0;
    processed[l] := 0;
    clear_entry(index_word[l]);
    retired[l] := false;
  endfor;
  undefine line_fold;
  undefine buffer;
  buffer_count := 0;
  arrival_gap := false;
  undefine parked;
  park_valid := false;
  for s : stage_t do
    undefine flight[s];
    flight[s].busy := false;
  endfor;
  undefine delta;
  head := 0;
  tail := 0;
  reserved := 0;
  fold_pending := false;
  fold_state := FOLD_IDLE;
  undefine fold_tail;
  undefine fold_copy;
  undefine fold_walked;
end;

-- a line arrives in the input buffer, at most one every two cycles

ruleset l : line_t; data : value_t; op : op_t do
  rule "line arrives"
    lines_held() < BUFFER_LINES & !arrival_gap &
    (op = OP_STORE & (l = 0 | data < OTHER_LINE_VALUES) | op = OP_READ & data = 0 & l < READ_LINES)
  ==>
  begin
    alias b : buffer[buffer_count] do
      b.request.op := op;
      b.request.line := l;
      b.request.base := host_base[l];
      if op = OP_STORE then
        b.request.data := data;
        logical[l] := data;
        undefine b.request.expect;
      else
        undefine b.request.data;
        b.request.expect := logical[l];
      endif;
      b.stale := false;
      b.fetched := false;
      b.waiting := false;
    endalias;
    buffer_count := buffer_count + 1;
    arrival_gap := true;
  end;
endruleset;

-- retire token: applied ahead of any line arriving later

ruleset l : line_t do
  rule "retire token arrives"
    fold_state = FOLD_WALK & line_fold[l] = LINE_SENT
  ==>
  begin
    retired[l] := true;
    line_fold[l] := LINE_RETIRED;
    host_base[l] := cache[l];
    for i : buffer_index_t do
      if i < buffer_count & buffer[i].request.line = l then
        buffer[i].stale := true;
        if buffer[i].fetched then
          buffer[i].fetched := false;
          undefine buffer[i].request.base;
        endif;
      endif;
    endfor;
    if park_valid & parked.request.line = l then
      parked.stale := true;
      if parked.fetched then
        parked.fetched := false;
        undefine parked.request.base;
      endif;
    endif;
  end;
endruleset;

rule "stale head refetches its base"
  buffer_count > 0 & buffer[0].stale & !buffer[0].fetched & !in_window(buffer[0].request.line)
==>
begin
  buffer[0].request.base := cache[buffer[0].request.line];
  buffer[0].fetched := true;
end;

rule "stale parked line refetches its base"
  park_valid & parked.stale & !parked.fetched & !in_window(parked.request.line)
==>
begin
  parked.request.base := cache[parked.request.line];
  parked.fetched := true;
end;

-- fold sequencer steps take free macro slots between pipeline cycles

rule "fold starts"
  fold_state = FOLD_IDLE & fold_pending
==>
begin
  fold_state := FOLD_WALK;
  fold_pending := false;
  fold_tail := tail;
  fold_copy := index_word;
  for s : stage_t do
    if flight[s].busy & s >= 4 & flight[s].request.op = OP_STORE then
      fold_copy[flight[s].request.line] := flight[s].entry;
    endif;
  endfor;
  fold_walked := fold_copy;
  for l : line_t do
    line_fold[l] := LINE_OPEN;
  endfor;
end;

ruleset l : line_t do
  rule "fold reads a record"
    fold_state = FOLD_WALK & line_fold[l] = LINE_OPEN & !store_in_flight(l)
  ==>
  var
    e : entry_t;
    diff : value_t;
  begin
    if FOLD_USES_CURRENT_ENTRY then
      e := fold_copy[l];
    else
      e := fold_walked[l];
    endif;
    if in_old_region(e) then
      read_record(e, l, diff);
      assert (cache[l] ^ diff) = processed[l] "fold line is not the line value";
      cache[l] := cache[l] ^ diff;
      line_fold[l] := LINE_WINDOW;
    else
      line_fold[l] := LINE_SKIP;
    endif;
  end;

  rule "fold line accepted"
    fold_state = FOLD_WALK & line_fold[l] = LINE_WINDOW
  ==>
  begin
    line_fold[l] := LINE_SENT;
  end;
endruleset;

rule "fold writes back and advances head"
  fold_state = FOLD_WALK &
  forall l : line_t do line_fold[l] = LINE_SKIP | line_fold[l] = LINE_RETIRED endforall &
  (!FOLD_END_AFTER_READS | forall s : stage_t do
     s > 3 | !flight[s].busy | flight[s].retired | !retired[flight[s].request.line]
   endforall)
==>
var
  w : word_t;
begin
  w := fold_copy;
  for l : line_t do
    if in_old_region(w[l]) then
      clear_entry(w[l]);
    endif;
  endfor;
  index_word := w;
  if WRITEBACK_IN_BYPASS then
    for l : line_t do
      bypass(l, w[l], 0);
    endfor;
  endif;
  for i : offset_t do
    if distance(head, i) < (fold_tail - head + 2 * AREA_WORDS) % (2 * AREA_WORDS) then
      undefine delta[i];
    endif;
  endfor;
  if FOLD_END_CLEARS_SAMPLES then
    for s : stage_t do
      if flight[s].busy & !isundefined(flight[s].retired) then
        flight[s].retired := false;
      endif;
    endfor;
  endif;
  if SAVED_TAIL then
    head := fold_tail;
  else
    head := 0;
    tail := 0;
  endif;
  normalize();
  fold_state := FOLD_IDLE;
  undefine fold_tail;
  undefine fold_copy;
  undefine fold_walked;
  undefine line_fold;
  for l : line_t do
    retired[l] := false;
  endfor;
  if buffer_count > 0 then
    buffer[0].waiting := false;
  endif;
  if park_valid then
    parked.waiting := false;
  endif;
  if FOLD_QUEUE_LEVEL & AREA_WORDS - used() < trigger() then
    fold_pending := true;
  endif;
end;

-- issue into stage 0 with a reservation for a store
procedure issue(r : request_t; reserve : reserve_t);
begin
  flight[0].busy := true;
  flight[0].request := r;
  flight[0].retired := retired[r.line];
  flight[0].forward := FORWARD_NONE;
  if r.op = OP_STORE then
    flight[0].reserve := reserve;
    reserved := reserved + reserve;
  endif;
end;

procedure pop_buffer();
begin
  for i : buffer_index_t do
    if i < buffer_count - 1 then
      buffer[i] := buffer[i + 1];
    endif;
  endfor;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

-- one clock cycle of the request pipeline; hold models a full response buffer

ruleset hold : boolean do
  rule "clock"
    RESPONSE_HOLD | !hold
  ==>
  var
    can_issue : boolean;
    park_go : boolean;
    park_now : boolean;
    e : entry_t;
    w : word_t;
    l : line_t;
    free_words : used_t;
  begin
    -- stage 5: delta write and index write
    if flight[LAST_STAGE].busy & flight[LAST_STAGE].request.op = OP_STORE then
      alias f : flight[LAST_STAGE] do
        if f.entry.valid then
          for i : offset_t do
            if i < f.entry.length then
              delta[(f.entry.offset + i) % AREA_WORDS].line := f.request.line;
              delta[(f.entry.offset + i) % AREA_WORDS].diff := f.new_diff;
            endif;
          endfor;
        endif;
        w := f.copy;
        w[f.request.line] := f.entry;
        if fold_state != FOLD_IDLE & !STORE_WRITES_KEEP_RETIRED then
          w := cleaned(w);
        endif;
        index_word := w;
        bypass(f.request.line, w[f.request.line], LAST_STAGE);
      endalias;
    endif;
    undefine flight[LAST_STAGE];
    flight[LAST_STAGE].busy := false;

    -- advance
    for s := LAST_STAGE to 1 by -1 do
      flight[s] := flight[s - 1];
    endfor;
    undefine flight[0];
    flight[0].busy := false;

    -- stage 4: map, refund and append for stores, response for reads
    if flight[4].busy then
      alias f : flight[4] do
        if f.request.op = OP_READ then
          assert (f.request.base ^ f.old_diff) = f.request.expect "read returns a wrong line value";
          undefine f;
          f.busy := false;
        else
          f.new_diff := f.request.data ^ f.request.base;
          processed[f.request.line] := f.request.data;
          undefine f.request.data;
          undefine f.request.base;
          undefine f.old_diff;
          undefine f.retired;
          undefine f.forward;
          reserved := reserved - f.reserve;
          undefine f.reserve;
          if f.new_diff = 0 then
            clear_entry(f.entry);
          else
            assert used() + f.new_diff <= AREA_WORDS "append beyond the page area";
            f.entry.valid := true;
            f.entry.offset := tail % AREA_WORDS;
            f.entry.length := f.new_diff;
            tail := (tail + f.new_diff) % (2 * AREA_WORDS);
          endif;
          for s : stage_t do
            if s < 4 & flight[s].busy & flight[s].forward = FORWARD_WAIT &
               flight[s].request.line = f.request.line then
              flight[s].forward := FORWARD_DONE;
              flight[s].old_diff := f.new_diff;
            endif;
          endfor;
        endif;
      endalias;
    endif;

    -- stage 3: record read
    if flight[3].busy & flight[3].request.op = OP_READ & flight[3].forward = FORWARD_NONE then
      alias f : flight[3] do
        if f.entry.valid then
          read_record(f.entry, f.request.line, f.old_diff);
        else
          f.old_diff := 0;
        endif;
      endalias;
    endif;

    -- stage 2: index word, bypass, entry select, forwarding
    if flight[2].busy then
      alias f : flight[2] do
        l := f.request.line;
        f.copy := index_word;
        for s : stage_t do
          if s >= 4 & flight[s].busy & flight[s].request.op = OP_STORE then
            f.copy[flight[s].request.line] := flight[s].entry;
          endif;
        endfor;
        e := f.copy[l];
        if (RETIRED_AT_ISSUE & f.retired | !RETIRED_AT_ISSUE & retired[l]) & in_old_region(e) then
          clear_entry(e);
        endif;
        f.entry := e;
        f.forward := FORWARD_NONE;
        for s := 3 to LAST_STAGE do
          if flight[s].busy & flight[s].request.op = OP_STORE & flight[s].request.line = l &
             f.forward = FORWARD_NONE then
            if s = 3 then
              f.forward := FORWARD_WAIT;
            else
              f.forward := FORWARD_DONE;
              f.old_diff := flight[s].new_diff;
            endif;
          endif;
        endfor;
        if f.request.op = OP_STORE then
          undefine f.entry;
        else
          undefine f.copy;
        endif;
      endalias;
    endif;

    -- stage 0: hazard check and issue from the parked line or the buffer head.
    -- a head that waits for space, for its line's token or for a refetch is parked
    -- when no line is, and later requests to the parked line wait behind it
    free_words := AREA_WORDS - used();
    park_go := park_valid & !(RESPONSE_HOLD & hold);
    if park_go then
      if parked.stale & !parked.fetched then
        park_go := false;
      elsif parked.request.op = OP_STORE then
        if in_window(parked.request.line) | reserved + bound(parked.request.line) > free_words | parked.waiting then
          park_go := false;
        endif;
      endif;
    endif;
    can_issue := buffer_count > 0 & !(RESPONSE_HOLD & hold) & !park_go;
    park_now := false;
    if can_issue then
      alias b : buffer[0] do
        if PARK_KEEPS_LINE_ORDER & park_valid & b.request.line = parked.request.line then
          can_issue := false;
        elsif b.stale & !b.fetched then
          can_issue := false;
          park_now := PARKING & !park_valid;
        elsif b.request.op = OP_STORE then
          if in_window(b.request.line) then
            can_issue := false;
            park_now := PARKING & !park_valid;
          elsif reserved + RESERVE_WORDS > free_words | b.waiting then
            can_issue := false;
            if !RECHECK_EVERY_CYCLE then
              b.waiting := true;
            endif;
            park_now := PARKING & !park_valid;
          endif;
        endif;
      endalias;
    endif;
    if can_issue then
      issue(buffer[0].request, RESERVE_WORDS);
      pop_buffer();
    elsif park_go then
      issue(parked.request, bound(parked.request.line));
      undefine parked;
      park_valid := false;
    elsif park_now then
      parked := buffer[0];
      park_valid := true;
      pop_buffer();
    endif;

    -- fold trigger on committed free words
    if fold_state = FOLD_IDLE & AREA_WORDS - used() < trigger() &
       (FOLD_QUEUE_LEVEL | flight[4].busy & flight[4].request.op = OP_STORE) then
      fold_pending := true;
    endif;

    arrival_gap := false;
  end;
endruleset;

invariant "a live entry points at freed words"
  forall l : line_t do
    !index_word[l].valid | (fold_state != FOLD_IDLE & retired[l] & in_old_region(index_word[l])) |
    in_use(index_word[l])
  endforall;

invariant "two live records share a word"
  !(index_word[0].valid & index_word[1].valid & overlap(index_word[0], index_word[1])) |
  fold_state != FOLD_IDLE & (retired[0] & in_old_region(index_word[0]) | retired[1] & in_old_region(index_word[1]));

invariant "reservations exceed the area"
  used() + reserved <= AREA_WORDS;

invariant "a waiting store has nothing to wait for"
  !(buffer_count > 0 & buffer[0].request.op = OP_STORE & !in_window(buffer[0].request.line) &
    !(buffer[0].stale & !buffer[0].fetched) &
    reserved + RESERVE_WORDS > AREA_WORDS - used()) |
  reserved > 0 | fold_pending | fold_state != FOLD_IDLE;

invariant "a store waits for a fold that never comes"
  !(buffer_count > 0 & buffer[0].request.op = OP_STORE & buffer[0].waiting |
    park_valid & parked.request.op = OP_STORE & parked.waiting) |
  reserved > 0 | fold_pending | fold_state != FOLD_IDLE;

invariant "a store in a fold window has no token coming"
  !(buffer_count > 0 & buffer[0].request.op = OP_STORE & in_window(buffer[0].request.line) |
    park_valid & parked.request.op = OP_STORE & in_window(parked.request.line)) |
  fold_state = FOLD_WALK;

invariant "a parked store has nothing to wait for"
  !(park_valid & parked.request.op = OP_STORE & !in_window(parked.request.line) &
    !(parked.stale & !parked.fetched) &
    reserved + bound(parked.request.line) > AREA_WORDS - used()) |
  reserved > 0 | fold_pending | fold_state != FOLD_IDLE;

invariant "a stale parked line has no refetch coming"
  !(park_valid & parked.stale & !parked.fetched) | !in_window(parked.request.line) | fold_state = FOLD_WALK;

cover "store waits for space" buffer_count > 0 & buffer[0].request.op = OP_STORE & reserved + RESERVE_WORDS > AREA_WORDS - used() & fold_state != FOLD_IDLE;
cover "store appended during a fold" FOLD_THRESHOLD <= RESERVE_WORDS | fold_state != FOLD_IDLE & used() > (fold_tail - head + 2 * AREA_WORDS) % (2 * AREA_WORDS);
cover "read forwarded from an in-flight store" exists s : stage_t do flight[s].busy & flight[s].request.op = OP_READ & flight[s].forward = FORWARD_DONE endexists;
cover "token arrives between issue and entry select" exists s : stage_t do flight[s].busy & s <= 2 & s >= 1 & !flight[s].retired & retired[flight[s].request.line] endexists;
cover "read waits behind a parked store to its line" !PARKING | park_valid & parked.request.op = OP_STORE & buffer_count > 0 & buffer[0].request.op = OP_READ & buffer[0].request.line = parked.request.line;
cover "store waits for space behind a parked store" !PARKING | park_valid & buffer_count > 0 & buffer[0].request.op = OP_STORE & reserved + RESERVE_WORDS > AREA_WORDS - used();
cover "request issues while a store is parked" !PARKING | park_valid & parked.request.op = OP_STORE & flight[1].busy;
cover "store waits in a fold window" buffer_count > 0 & buffer[0].request.op = OP_STORE & in_window(buffer[0].request.line);
