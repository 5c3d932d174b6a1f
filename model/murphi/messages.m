-- one slice, one page, one line with two halves (bit h of a value is half h)

const
  BUFFER_LINES : 2;
  CHANNEL_SLOTS : 5;
  BREQ_LIMIT : 2;
  CHECK_PROGRESS : false;
  PARTIAL_STORES : true;
  ISSUE_ON_BEAT0 : true;
  FOLD_PORT_INDEPENDENT : true;

  -- rule switches, true is the checked rule
  BASE_AT_PRESENTATION : true;
  BEAT1_SAME_VERSION : true;
  DISTRIBUTOR_STALE : true;
  STALE_KEEPS_RECORD : true;
  TOKEN_REARMS_REFETCH : true;
  STALE_WAITS_IN_WINDOW : true;

type
  value_t : 0..3;
  halves_t : 1..3;
  buffer_index_t : 0..BUFFER_LINES - 1;
  buffer_count_t : 0..BUFFER_LINES;
  channel_index_t : 0..CHANNEL_SLOTS - 1;
  channel_count_t : 0..CHANNEL_SLOTS;
  breq_index_t : 0..BREQ_LIMIT - 1;
  breq_count_t : 0..BREQ_LIMIT;

  op_t : enum { OP_READ, OP_STORE };
  host_state_t : enum { HOST_IDLE, HOST_BEAT0, HOST_BEAT1 };
  message_t : enum { MSG_BEAT0, MSG_BEAT1, MSG_TOKEN };
  fetch_t : enum { FETCH_NONE, FETCH_SENT, FETCH_DROP, FETCH_DONE };
  breq_kind_t : enum { BREQ_FOLD, BREQ_REFETCH };
  fold_state_t : enum { FOLD_IDLE, FOLD_OPEN, FOLD_BREQ, FOLD_BASE, FOLD_SEND, FOLD_TOKEN, FOLD_END };

  line_t : record
    op : op_t;
    be : halves_t;
    data : value_t;
    base : value_t;
    expect : value_t;
    stale : boolean;
  end;

  message_record_t : record
    kind : message_t;
    line : line_t;
  end;

  buffer_line_t : record
    line : line_t;
    complete : boolean;
    fetch : fetch_t;
    issued : boolean;
    current : value_t;
  end;

  breq_t : record
    kind : breq_kind_t;
    accepted : boolean;
    base : value_t;
  end;

var
  -- page cache
  cache_line : value_t;
  host_view : value_t;
  write_pending : boolean;
  write_value : value_t;

  -- host port and logical line value in acceptance order
  host_state : host_state_t;
  host_line : line_t;
  logical : value_t;
  credits : buffer_count_t;

  -- request and token stages
  channel : array [channel_index_t] of message_record_t;
  channel_count : channel_count_t;

  -- slice input buffer
  buffer : array [buffer_index_t] of buffer_line_t;
  buffer_count : buffer_count_t;

  -- slice line state
  entry_valid : boolean;
  entry_diff : value_t;
  entry_old : boolean;
  retired : boolean;

  -- fold
  fold_state : fold_state_t;
  fold_diff : value_t;
  fold_line : value_t;

  -- base requests, returned in order
  breq : array [breq_index_t] of breq_t;
  breq_count : breq_count_t;

function masked(v : value_t; be : halves_t) : value_t;
begin
  if be = 1 then
    return v % 2;
  elsif be = 2 then
    return v - v % 2;
  endif;
  return v;
end;

function merge(old : value_t; be : halves_t; data : value_t) : value_t;
begin
  return old ^ masked(old ^ data, be);
end;

function lookup() : value_t;
begin
  if entry_valid & !(retired & entry_old) then
    return entry_diff;
  endif;
  return 0;
end;

function lines_in_stages() : channel_count_t;
var
  count : channel_count_t;
begin
  count := 0;
  for i : channel_index_t do
    if i < channel_count & channel[i].kind = MSG_BEAT0 then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function in_window() : boolean;
begin
  return fold_state = FOLD_BREQ | fold_state = FOLD_BASE | fold_state = FOLD_SEND | fold_state = FOLD_TOKEN;
end;

procedure channel_push(kind : message_t; line : line_t);
begin
  assert channel_count < CHANNEL_SLOTS "request stages overflow";
  channel[channel_count].kind := kind;
  channel[channel_count].line := line;
  channel_count := channel_count + 1;
end;

procedure token_push();
begin
  assert channel_count < CHANNEL_SLOTS "token stages overflow";
  channel[channel_count].kind := MSG_TOKEN;
  undefine channel[channel_count].line;
  channel_count := channel_count + 1;
end;

procedure channel_pop();
begin
  for i : channel_index_t do
    if i < channel_count - 1 then
      channel[i] := channel[i + 1];
    endif;
  endfor;
  channel_count := channel_count - 1;
  undefine channel[channel_count];
end;

procedure buffer_pop();
begin
  for i : buffer_index_t do
    if i < buffer_count - 1 then
      buffer[i] := buffer[i + 1];
    endif;
  endfor;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
  credits := credits + 1;
end;

procedure breq_push(kind : breq_kind_t);
begin
  breq[breq_count].kind := kind;
  breq[breq_count].accepted := false;
  undefine breq[breq_count].base;
  breq_count := breq_count + 1;
end;

procedure breq_pop();
begin
  for i : breq_index_t do
    if i < breq_count - 1 then
      breq[i] := breq[i + 1];
    endif;
  endfor;
  breq_count := breq_count - 1;
  undefine breq[breq_count];
end;

procedure finish_head(current : value_t);
var
  diff : value_t;
begin
  alias l : buffer[0].line do
    if l.op = OP_READ then
      assert (l.base ^ current) = l.expect "read returns a wrong line value";
    else
      diff := merge(current, l.be, l.data ^ l.base);
      if diff = 0 then
        entry_valid := false;
        undefine entry_diff;
      else
        entry_valid := true;
        entry_diff := diff;
      endif;
      entry_old := false;
    endif;
  endalias;
  buffer_pop();
end;

startstate
begin
  cache_line := 0;
  host_view := 0;
  write_pending := false;
  undefine write_value;
  host_state := HOST_IDLE;
  undefine host_line;
  logical := 0;
  credits := BUFFER_LINES;
  undefine channel;
  channel_count := 0;
  undefine buffer;
  buffer_count := 0;
  entry_valid := false;
  undefine entry_diff;
  entry_old := false;
  retired := false;
  fold_state := FOLD_IDLE;
  undefine fold_diff;
  undefine fold_line;
  undefine breq;
  breq_count := 0;
end;

-- host presents a line; the base version is taken in the presentation cycle

ruleset be : halves_t; data : value_t do
  rule "host presents store"
    host_state = HOST_IDLE & masked(data, be) = data & (PARTIAL_STORES | be = 3)
  ==>
  begin
    host_line.op := OP_STORE;
    host_line.be := be;
    host_line.data := masked(data, be);
    host_line.base := host_view;
    host_line.stale := false;
    undefine host_line.expect;
    host_state := HOST_BEAT0;
  end;
endruleset;

rule "host presents read"
  host_state = HOST_IDLE
==>
begin
  host_line.op := OP_READ;
  undefine host_line.be;
  undefine host_line.data;
  host_line.base := host_view;
  host_line.stale := false;
  undefine host_line.expect;
  host_state := HOST_BEAT0;
end;

rule "host port accepts beat 0"
  host_state = HOST_BEAT0 & credits > 0
==>
begin
  if !BASE_AT_PRESENTATION then
    assert host_line.base = host_view "held payload would have to change: base version set at acceptance";
  endif;
  if host_line.op = OP_STORE then
    logical := merge(logical, host_line.be, host_line.data);
  else
    host_line.expect := logical;
  endif;
  credits := credits - 1;
  channel_push(MSG_BEAT0, host_line);
  host_state := HOST_BEAT1;
end;

rule "host port accepts beat 1"
  host_state = HOST_BEAT1
==>
begin
  -- beat 1 carries the upper base half
  if !BEAT1_SAME_VERSION then
    host_line.base := host_line.base ^ masked(host_line.base ^ host_view, 2);
  endif;
  channel_push(MSG_BEAT1, host_line);
  host_state := HOST_IDLE;
  undefine host_line;
end;

-- slice receives beats and tokens in stage order

rule "slice receives beat 0"
  channel_count > 0 & channel[0].kind = MSG_BEAT0
==>
begin
  assert buffer_count < BUFFER_LINES "line sent without a credit";
  assert buffer_count = 0 | buffer[buffer_count - 1].complete "beat 0 inside another line";
  buffer[buffer_count].line := channel[0].line;
  buffer[buffer_count].line.base := masked(channel[0].line.base, 1);
  buffer[buffer_count].complete := false;
  buffer[buffer_count].fetch := FETCH_NONE;
  buffer[buffer_count].issued := false;
  undefine buffer[buffer_count].current;
  buffer_count := buffer_count + 1;
  channel_pop();
end;

rule "slice receives beat 1"
  channel_count > 0 & channel[0].kind = MSG_BEAT1
==>
begin
  assert buffer_count > 0 & !buffer[buffer_count - 1].complete "beat 1 without beat 0";
  alias b : buffer[buffer_count - 1] do
    b.line.base := b.line.base + masked(channel[0].line.base, 2);
    b.line.stale := b.line.stale | channel[0].line.stale;
    b.complete := true;
  endalias;
  channel_pop();
  if buffer[0].issued then
    finish_head(buffer[0].current);
  endif;
end;

rule "slice receives retire token"
  channel_count > 0 & channel[0].kind = MSG_TOKEN
==>
begin
  assert fold_state = FOLD_TOKEN "retire token for no fold-line write";
  retired := true;
  for i : buffer_index_t do
    if i < buffer_count & !buffer[i].issued then
      buffer[i].line.stale := true;
      if TOKEN_REARMS_REFETCH then
        if buffer[i].fetch = FETCH_DONE then
          buffer[i].fetch := FETCH_NONE;
          undefine buffer[i].line.base;
        elsif buffer[i].fetch = FETCH_SENT then
          buffer[i].fetch := FETCH_DROP;
        endif;
      endif;
    endif;
  endfor;
  fold_state := FOLD_END;
  channel_pop();
end;

-- stale refetch from the head of the input buffer

rule "slice sends refetch"
  buffer_count > 0 & buffer[0].complete & buffer[0].line.stale & buffer[0].fetch = FETCH_NONE & breq_count < BREQ_LIMIT
==>
begin
  buffer[0].fetch := FETCH_SENT;
  breq_push(BREQ_REFETCH);
end;


rule "page cache accepts base request"
  exists i : breq_index_t do i < breq_count & !breq[i].accepted endexists
==>
var
  done : boolean;
begin
  done := false;
  for i : breq_index_t do
    if !done & i < breq_count & !breq[i].accepted then
      breq[i].accepted := true;
      breq[i].base := cache_line;
      done := true;
    endif;
  endfor;
end;

rule "slice receives base line"
  breq_count > 0 & breq[0].accepted
==>
begin
  if breq[0].kind = BREQ_FOLD then
    assert fold_state = FOLD_BASE "fold base line for no fold request";
    fold_line := breq[0].base ^ fold_diff;
    fold_state := FOLD_SEND;
  else
    assert buffer_count > 0 "refetched base line for no waiting line";
    if buffer[0].fetch = FETCH_SENT then
      buffer[0].line.base := breq[0].base;
      buffer[0].fetch := FETCH_DONE;
    else
      assert buffer[0].fetch = FETCH_DROP "refetched base line for no waiting line";
      buffer[0].fetch := FETCH_NONE;
    endif;
  endif;
  breq_pop();
end;

rule "page cache accepts fold line"
  fold_state = FOLD_SEND & !write_pending & (FOLD_PORT_INDEPENDENT | buffer_count = 0)
==>
begin
  cache_line := fold_line;
  write_pending := true;
  write_value := fold_line;
  fold_state := FOLD_TOKEN;
  undefine fold_line;
  undefine fold_diff;
end;

-- cycle a + K: bases presented from now on include the write, the token is stamped,
-- and a line presented but not accepted is marked stale

rule "cycle a+K"
  write_pending
==>
begin
  host_view := write_value;
  token_push();
  if DISTRIBUTOR_STALE & host_state = HOST_BEAT0 then
    host_line.stale := true;
  endif;
  write_pending := false;
  undefine write_value;
end;

-- the head issues with its first beat; the line's record is taken at issue

rule "slice issues head line"
  buffer_count > 0 & !buffer[0].issued & (buffer[0].complete | ISSUE_ON_BEAT0) &
  (!buffer[0].line.stale | buffer[0].fetch = FETCH_DONE) &
  !((buffer[0].line.op = OP_STORE | (STALE_WAITS_IN_WINDOW & buffer[0].line.stale)) & in_window())
==>
var
  current : value_t;
begin
  current := lookup();
  if buffer[0].line.stale & !STALE_KEEPS_RECORD then
    current := 0;
  endif;
  if buffer[0].complete then
    finish_head(current);
  else
    buffer[0].issued := true;
    buffer[0].current := current;
  endif;
end;

-- fold of the page

rule "fold starts"
  fold_state = FOLD_IDLE & entry_valid
==>
begin
  entry_old := true;
  retired := false;
  fold_state := FOLD_OPEN;
end;

rule "fold reads record"
  fold_state = FOLD_OPEN & !(buffer_count > 0 & buffer[0].issued & buffer[0].line.op = OP_STORE)
==>
begin
  -- the decision uses the line's current entry
  if entry_valid & entry_old then
    fold_diff := entry_diff;
    fold_state := FOLD_BREQ;
  else
    fold_state := FOLD_END;
  endif;
end;

rule "fold sends base request"
  fold_state = FOLD_BREQ & breq_count < BREQ_LIMIT
==>
begin
  breq_push(BREQ_FOLD);
  fold_state := FOLD_BASE;
end;

rule "fold ends"
  fold_state = FOLD_END
==>
begin
  if entry_valid & entry_old then
    assert retired "write-back would free a live record";
    entry_valid := false;
    undefine entry_diff;
  endif;
  entry_old := false;
  retired := false;
  fold_state := FOLD_IDLE;
end;

invariant "credits match lines in flight"
  credits + buffer_count + lines_in_stages() = BUFFER_LINES;

invariant "idle line value is the cache line and its record"
  !(host_state = HOST_IDLE & channel_count = 0 & buffer_count = 0 & fold_state = FOLD_IDLE & !write_pending) |
  (cache_line ^ (entry_valid ? entry_diff : 0)) = logical;

liveness "work drains"
  !CHECK_PROGRESS |
  host_state = HOST_IDLE & channel_count = 0 & buffer_count = 0 & breq_count = 0 &
  fold_state = FOLD_IDLE & !write_pending;

cover "distributor marks a presented line stale" host_state = HOST_BEAT0 & host_line.stale;
cover "token arrives between the beats of a line" buffer_count > 0 & !buffer[buffer_count - 1].complete & retired & buffer[buffer_count - 1].line.stale;
cover "store waits in the fold window" buffer_count > 0 & buffer[0].line.op = OP_STORE & buffer[0].complete & fold_state = FOLD_TOKEN;
cover "stale store followed by stale read" BUFFER_LINES = 1 | buffer_count = 2 & buffer[0].line.op = OP_STORE & buffer[0].line.stale & buffer[1].line.op = OP_READ & buffer[1].line.stale;
cover "fetched stale line held in a fold window" buffer_count > 0 & buffer[0].fetch = FETCH_DONE & in_window();
cover "second token drops a refetch" buffer_count > 0 & buffer[0].fetch = FETCH_DROP;
cover "read served in the fold window" buffer_count > 0 & buffer[0].line.op = OP_READ & fold_state = FOLD_TOKEN & !buffer[0].line.stale;
