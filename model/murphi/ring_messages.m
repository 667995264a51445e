-- Ring and merge messages

const
  CHANNELS : 2;
  RING : 3;
  MAX_RECORD : 2;
  AGE_TOP : 1;
  KEY_SPAN : 8;
  CAPTURE_WORDS : 2;
  DRAIN_STEPS : 200;

  -- stale when older than this at head load, which no age here is
  STALE_AGE : 1;

  HOLD : true;
  COPY_CREDIT : true;
  ROOM_WORDS : MAX_RECORD;
  ABANDON_TAIL_READ : true;
  DRAIN_CHECK : true;

type
  channel_t : 0..CHANNELS-1;
  offset_t : 0..RING;
  word_t : 0..RING-1;
  length_t : 0..MAX_RECORD;
  age_t : 0..AGE_TOP;
  slot_t : 0..1;

  kind_t : enum { FREE, PAYLOAD, HEADER };
  capture_t : enum { IDLE, ARMED, TRIGGERED, STOPPING };
  writer_t : enum { W_IDLE, W_OPEN, W_DROP };
  header_read_t : enum { R_NONE, R_LOAD, R_TAIL, R_LOAD_WAIT, R_TAIL_WAIT, R_ABANDONED };

  cell_t : record
    kind : kind_t;
    length : length_t;
    age : age_t;
  end;

  -- one slot for each kind of message to a ring controller
  ring_inbox_t : record
    fifo : boolean;
    data : boolean;
    data_age : age_t;
    data_length : length_t;
    pop : boolean;
    pop_age : age_t;
  end;

  head_t : record
    valid : boolean;
    age : age_t;
    stale : boolean;
  end;

  ring_t : record
    fifo : boolean;
    cell : array [word_t] of cell_t;
    head_load : offset_t;
    commit : offset_t;
    writer : writer_t;
    length : length_t;
    stamp : age_t;
    payload_done : boolean;
    ended : boolean;
    match : boolean;
    buffer_payload : boolean;
    buffer_header : boolean;
    read : header_read_t;
    heads : 0..2;
    head_at : array [slot_t] of offset_t;
    copy_active : boolean;
    copy_index : length_t;
    copy_length : length_t;
    inbox : ring_inbox_t;
  end;

  state_t : record
    capture : capture_t;
    ring : array [channel_t] of ring_t;
    head : array [channel_t] of array [slot_t] of head_t;
    copy_busy : boolean;
    fills : array [channel_t] of 0..2;
    fill : array [channel_t] of array [slot_t] of head_t;
    copy_done : boolean;
    fifo_words : 0..CAPTURE_WORDS;
  end;

var
  st : state_t;

-- message helpers

procedure clear_head(var h : head_t);
begin
  h.valid := false;
  h.age := 0;
  h.stale := false;
end;

procedure clear_inbox(var box : ring_inbox_t);
begin
  box.fifo := false;
  box.data := false;
  box.data_age := 0;
  box.data_length := 0;
  box.pop := false;
  box.pop_age := 0;
end;

function inbox_busy(var box : ring_inbox_t) : boolean;
begin
  return box.fifo | box.data | box.pop;
end;

procedure send_fill(var s : state_t; c : channel_t; age : age_t);
begin
  assert s.fills[c] < 2 "more than two head fills in flight";
  s.fill[c][s.fills[c]].valid := true;
  s.fill[c][s.fills[c]].age := age;
  s.fill[c][s.fills[c]].stale := age > STALE_AGE;
  s.fills[c] := s.fills[c] + 1;
end;

-- ring helpers

procedure clear_cell(var cell : cell_t);
begin
  cell.kind := FREE;
  cell.length := 0;
  cell.age := 0;
end;

procedure clear_ring(var r : ring_t);
begin
  r.fifo := false;
  for w : word_t do
    clear_cell(r.cell[w]);
  endfor;
  r.head_load := 0;
  r.commit := 0;
  r.writer := W_IDLE;
  r.length := 0;
  r.stamp := 0;
  r.payload_done := false;
  r.ended := false;
  r.match := false;
  r.buffer_payload := false;
  r.buffer_header := false;
  r.read := R_NONE;
  r.heads := 0;
  r.head_at[0] := 0;
  r.head_at[1] := 0;
  r.copy_active := false;
  r.copy_index := 0;
  r.copy_length := 0;
  clear_inbox(r.inbox);
end;

procedure clear_all(var s : state_t);
begin
  s.capture := IDLE;
  for c : channel_t do
    clear_ring(s.ring[c]);
    clear_head(s.head[c][0]);
    clear_head(s.head[c][1]);
  endfor;
  s.copy_busy := false;
  for c : channel_t do
    s.fills[c] := 0;
    clear_head(s.fill[c][0]);
    clear_head(s.fill[c][1]);
  endfor;
  s.copy_done := false;
  s.fifo_words := 0;
end;

-- return the writer to idle with its fields cleared
procedure close_frame(var r : ring_t);
begin
  r.writer := W_IDLE;
  r.length := 0;
  r.stamp := 0;
  r.payload_done := false;
  r.ended := false;
  r.match := false;
  r.buffer_payload := false;
  r.buffer_header := false;
end;

-- move the tail past n words; the ring is kept with its tail at offset 0
procedure advance_tail(var r : ring_t; n : length_t);
begin
  assert n <= r.commit "tail moved past the committed records";
  for k : slot_t do
    if k < r.heads then
      assert r.head_at[k] >= n "a word under a head was freed";
      r.head_at[k] := r.head_at[k] - n;
    endif;
  endfor;
  if r.fifo then
    assert r.head_load >= n "a word under a head load was freed";
    r.head_load := r.head_load - n;
  endif;
  for w : word_t do
    if w + n < RING then
      r.cell[w] := r.cell[w + n];
    else
      clear_cell(r.cell[w]);
    endif;
  endfor;
  r.commit := r.commit - n;
end;

-- offset that the next buffered word goes to
function write_offset(var r : ring_t) : offset_t;
begin
  if r.buffer_payload then
    return r.commit + 1;
  endif;
  return r.commit;
end;

function buffered(var r : ring_t) : 0..2;
begin
  return (r.buffer_payload ? 1 : 0) + (r.buffer_header ? 1 : 0);
end;

function can_write(var r : ring_t) : boolean;
begin
  return buffered(r) > 0 & write_offset(r) < RING;
end;

-- age of the channel's last record, since a later frame is never older
function youngest_age(var r : ring_t) : age_t;
var
  result : age_t;
begin
  result := AGE_TOP;
  for w : word_t do
    if w < r.commit & r.cell[w].kind = HEADER then
      result := r.cell[w].age;
    endif;
  endfor;
  return result;
end;

function has_room(var r : ring_t) : boolean;
begin
  return RING - r.commit >= ROOM_WORDS;
end;

function fill_in_flight(var s : state_t; c : channel_t) : boolean;
begin
  return s.fills[c] > 0;
end;

-- ring_pending: committed records the merge has not got
function pending(var s : state_t; c : channel_t) : boolean;
begin
  return s.ring[c].head_load < s.ring[c].commit
    | s.ring[c].read = R_LOAD | s.ring[c].read = R_LOAD_WAIT
    | fill_in_flight(s, c);
end;

function key_older(age_a : age_t; age_b : age_t) : boolean;
begin
  -- key = time - age, so key_a - key_b = age_b - age_a modulo the key span
  return ((age_b + KEY_SPAN - age_a) % KEY_SPAN) >= KEY_SPAN / 2;
end;

function ring_empty(var r : ring_t) : boolean;
begin
  return r.commit = 0 & r.writer = W_IDLE & buffered(r) = 0 & r.read = R_NONE
    & r.heads = 0 & !r.copy_active & !inbox_busy(r.inbox);
end;

function datapath_empty(var s : state_t) : boolean;
begin
  for c : channel_t do
    if !ring_empty(s.ring[c]) | s.head[c][0].valid | s.head[c][1].valid then
      return false;
    endif;
  endfor;
  for c : channel_t do
    if s.fills[c] > 0 then
      return false;
    endif;
  endfor;
  return !s.copy_busy & !s.copy_done & s.fifo_words = 0;
end;

-- fire the trigger: every ring sees fifo_mode from its next step
procedure fire_trigger(var s : state_t);
begin
  s.capture := TRIGGERED;
  for c : channel_t do
    assert !s.ring[c].inbox.fifo "second fifo_mode rise";
    s.ring[c].inbox.fifo := true;
  endfor;
end;

-- ring controller: messages

procedure ring_receive(var s : state_t; c : channel_t);
var
  age : age_t;
  length : length_t;
begin
  if s.ring[c].inbox.fifo then
    s.ring[c].inbox.fifo := false;
    assert !s.ring[c].fifo "fifo_mode rise in FIFO mode";
    s.ring[c].fifo := true;
    s.ring[c].head_load := 0;

    -- abandon a tail move
    if s.ring[c].read = R_TAIL then
      s.ring[c].read := R_NONE;
    elsif s.ring[c].read = R_TAIL_WAIT & ABANDON_TAIL_READ then
      s.ring[c].read := R_ABANDONED;
    endif;

    -- drop an open frame without room
    if s.ring[c].writer = W_OPEN & !has_room(s.ring[c]) then
      for w : word_t do
        if w >= s.ring[c].commit then
          clear_cell(s.ring[c].cell[w]);
        endif;
      endfor;
      if s.ring[c].ended then
        close_frame(s.ring[c]);
      else
        close_frame(s.ring[c]);
        s.ring[c].writer := W_DROP;
      endif;
    endif;
    return;
  endif;

  if s.ring[c].inbox.data then
    age := s.ring[c].inbox.data_age;
    length := s.ring[c].inbox.data_length;
    s.ring[c].inbox.data := false;
    s.ring[c].inbox.data_age := 0;
    s.ring[c].inbox.data_length := 0;
    switch s.ring[c].read
    case R_LOAD_WAIT:
      assert s.ring[c].heads < 2 "head load without a free slot";
      s.ring[c].head_at[s.ring[c].heads] := s.ring[c].head_load;
      s.ring[c].heads := s.ring[c].heads + 1;
      s.ring[c].head_load := s.ring[c].head_load + length;
      s.ring[c].read := R_NONE;
      send_fill(s, c, age);
    case R_TAIL_WAIT:
      s.ring[c].read := R_NONE;
      advance_tail(s.ring[c], length);
    case R_ABANDONED:
      s.ring[c].read := R_NONE;
    else
      error "read data with no read in flight";
    endswitch;
    return;
  endif;

  if s.ring[c].inbox.pop then
    age := s.ring[c].inbox.pop_age;
    s.ring[c].inbox.pop := false;
    s.ring[c].inbox.pop_age := 0;
    assert s.ring[c].fifo "pop in overwrite mode";
    assert s.ring[c].heads > 0 "pop with no head loaded";
    assert !s.ring[c].copy_active "pop during a copy";
    assert s.ring[c].head_at[0] = 0 "popped record is not the oldest of its ring";
    assert s.ring[c].cell[0].kind = HEADER & s.ring[c].cell[0].age = age "copied record is not the one whose key won";
    s.ring[c].copy_active := true;
    s.ring[c].copy_index := 0;
    s.ring[c].copy_length := s.ring[c].cell[0].length;
    s.ring[c].head_at[0] := s.ring[c].head_at[1];
    s.ring[c].head_at[1] := 0;
    s.ring[c].heads := s.ring[c].heads - 1;
  endif;
end;

-- ring controller: own steps

function may_request_load(var s : state_t; c : channel_t) : boolean;
begin
  return s.ring[c].fifo & s.ring[c].read = R_NONE
    & s.ring[c].heads < 2 & s.ring[c].head_load < s.ring[c].commit;
end;

-- in overwrite mode the tail moves only while the committed records leave no room for a
-- largest record, so an open frame writes into free words and frees none
function may_request_tail(var s : state_t; c : channel_t) : boolean;
begin
  return !s.ring[c].fifo & s.ring[c].read = R_NONE & !has_room(s.ring[c]);
end;

function may_commit(var s : state_t; c : channel_t) : boolean;
begin
  return s.ring[c].writer = W_OPEN & s.ring[c].ended & buffered(s.ring[c]) = 0;
end;

procedure commit(var s : state_t; c : channel_t);
begin
  s.ring[c].commit := s.ring[c].commit + s.ring[c].length;

  -- fire a frame trigger on a matching commit in overwrite mode
  if s.ring[c].match & !s.ring[c].fifo & s.capture = ARMED then
    fire_trigger(s);
  endif;
  close_frame(s.ring[c]);
end;

-- macro: one access a step, in priority order

function header_request(var s : state_t; c : channel_t) : boolean;
begin
  return s.ring[c].read = R_LOAD | s.ring[c].read = R_TAIL;
end;

function copy_request(var s : state_t; c : channel_t) : boolean;
begin
  return s.ring[c].copy_active;
end;

-- pick the access that the macro serves, 0 when none
procedure macro_choice(var s : state_t; var kind : 0..4; var chosen : channel_t);
begin
  kind := 0;
  chosen := 0;
  for c : channel_t do
    if kind = 0 & header_request(s, c) then
      kind := 1;
      chosen := c;
    endif;
  endfor;
  for c : channel_t do
    if kind = 0 & can_write(s.ring[c]) & buffered(s.ring[c]) = 2 then
      kind := 2;
      chosen := c;
    endif;
  endfor;
  for c : channel_t do
    if kind = 0 & copy_request(s, c) then
      kind := 3;
      chosen := c;
    endif;
  endfor;
  for c : channel_t do
    if kind = 0 & can_write(s.ring[c]) then
      kind := 4;
      chosen := c;
    endif;
  endfor;
end;

function macro_wanted(var s : state_t) : boolean;
var
  kind : 0..4;
  chosen : channel_t;
begin
  macro_choice(s, kind, chosen);
  return kind != 0;
end;

procedure macro_serve(var s : state_t; kind : 0..4; c : channel_t);
var
  at : offset_t;
begin
  switch kind
  case 1:
    -- read word 0 for a head load or a tail move
    if s.ring[c].read = R_LOAD then
      at := s.ring[c].head_load;
      assert at < RING & s.ring[c].cell[at].kind = HEADER "head load read a word that is not a record header";
      s.ring[c].read := R_LOAD_WAIT;
    else
      at := 0;
      assert s.ring[c].commit > 0 & s.ring[c].cell[0].kind = HEADER "tail move read a word that is not a record header";
      s.ring[c].read := R_TAIL_WAIT;
    endif;
    assert !s.ring[c].inbox.data "second read data in flight";
    s.ring[c].inbox.data := true;
    s.ring[c].inbox.data_age := s.ring[c].cell[at].age;
    s.ring[c].inbox.data_length := s.ring[c].cell[at].length;
  case 2, 4:
    -- write the oldest buffered word
    at := write_offset(s.ring[c]);
    assert s.ring[c].cell[at].kind = FREE "write into a word that a record still owns";
    if s.ring[c].buffer_payload then
      s.ring[c].cell[at].kind := PAYLOAD;
      s.ring[c].buffer_payload := false;
    else
      s.ring[c].cell[at].kind := HEADER;
      s.ring[c].cell[at].length := s.ring[c].length;
      s.ring[c].cell[at].age := s.ring[c].stamp;
      s.ring[c].buffer_header := false;
    endif;
  case 3:
    -- copy one word into the capture FIFO
    at := s.ring[c].copy_index;
    if at = 0 then
      assert s.ring[c].cell[0].kind = HEADER "copy read a word that is not its record header";
    else
      assert s.ring[c].cell[at].kind = PAYLOAD "copy read a word that is not part of its record";
    endif;
    assert s.fifo_words < CAPTURE_WORDS "capture FIFO overflow";
    s.fifo_words := s.fifo_words + 1;
    s.ring[c].copy_index := s.ring[c].copy_index + 1;
    if s.ring[c].copy_index = s.ring[c].copy_length then
      s.ring[c].copy_active := false;
      s.ring[c].copy_index := 0;
      advance_tail(s.ring[c], s.ring[c].copy_length);
      s.ring[c].copy_length := 0;
      assert !s.copy_done "second copy done in flight";
      s.copy_done := true;
    endif;
  else
  endswitch;
end;

-- merge

procedure merge_take_fill(var s : state_t; c : channel_t);
var
  entry : head_t;
begin
  entry := s.fill[c][0];
  s.fill[c][0] := s.fill[c][1];
  clear_head(s.fill[c][1]);
  s.fills[c] := s.fills[c] - 1;
  if !s.head[c][0].valid then
    s.head[c][0] := entry;
  else
    assert !s.head[c][1].valid "head fill with both slots full";
    s.head[c][1] := entry;
  endif;
end;

procedure merge_take_done(var s : state_t);
begin
  s.copy_done := false;
  assert s.copy_busy "copy done with no copy";
  s.copy_busy := false;
end;

function merge_may_decide(var s : state_t) : boolean;
var
  any : boolean;
begin
  if COPY_CREDIT & (s.copy_busy | s.fifo_words + MAX_RECORD > CAPTURE_WORDS) then
    return false;
  endif;
  any := false;
  for c : channel_t do
    if s.head[c][0].valid then
      any := true;
    elsif HOLD & pending(s, c) then
      return false;
    endif;
  endfor;
  return any;
end;

procedure merge_decide(var s : state_t);
var
  winner : channel_t;
  found : boolean;
begin
  found := false;
  winner := 0;

  -- stale first in channel order, then the oldest key, ties to the lower channel
  for c : channel_t do
    if s.head[c][0].valid then
      if !found then
        found := true;
        winner := c;
      elsif !s.head[winner][0].stale & (s.head[c][0].stale | key_older(s.head[c][0].age, s.head[winner][0].age)) then
        winner := c;
      endif;
    endif;
  endfor;

  -- check against true ages and every ring that has records
  for c : channel_t do
    assert s.head[c][0].valid | !pending(s, c) "merge decided while a ring with records had no head";
    if s.head[c][0].valid & c != winner then
      assert s.head[winner][0].stale
        | (!s.head[c][0].stale & (s.head[c][0].age < s.head[winner][0].age
           | (s.head[c][0].age = s.head[winner][0].age & c > winner)))
        "merge popped a head that is not the oldest";
    endif;
  endfor;
  if s.head[winner][0].stale then
    for c : channel_t do
      assert c >= winner | !s.head[c][0].valid | !s.head[c][0].stale "stale heads left out of channel order";
    endfor;
  endif;

  -- pop head 0 and start the copy
  assert !s.ring[winner].inbox.pop "second pop in flight";
  s.ring[winner].inbox.pop := true;
  s.ring[winner].inbox.pop_age := s.head[winner][0].age;
  s.head[winner][0] := s.head[winner][1];
  clear_head(s.head[winner][1]);
  s.copy_busy := true;
end;

-- one step of the system without new frames, for the drain check
procedure drain_step(var s : state_t; var moved : boolean);
var
  kind : 0..4;
  chosen : channel_t;
begin
  moved := true;

  -- stop capture
  if s.capture = ARMED then
    clear_all(s);
    return;
  endif;
  if s.capture = TRIGGERED then
    s.capture := STOPPING;
    return;
  endif;

  -- deliver messages
  for c : channel_t do
    if inbox_busy(s.ring[c].inbox) then
      ring_receive(s, c);
      return;
    endif;
  endfor;
  for c : channel_t do
    if s.fills[c] > 0 then
      merge_take_fill(s, c);
      return;
    endif;
  endfor;
  if s.copy_done then
    merge_take_done(s);
    return;
  endif;

  -- finish open frames and start reads
  for c : channel_t do
    if s.ring[c].writer = W_OPEN & !s.ring[c].payload_done then
      s.ring[c].buffer_payload := true;
      s.ring[c].payload_done := true;
      return;
    endif;
    if s.ring[c].writer = W_OPEN & !s.ring[c].ended then
      s.ring[c].buffer_header := true;
      s.ring[c].ended := true;
      return;
    endif;
    if s.ring[c].writer = W_DROP then
      close_frame(s.ring[c]);
      return;
    endif;
    if may_commit(s, c) then
      commit(s, c);
      return;
    endif;
    if may_request_load(s, c) then
      s.ring[c].read := R_LOAD;
      return;
    endif;
    if may_request_tail(s, c) then
      s.ring[c].read := R_TAIL;
      return;
    endif;
  endfor;

  -- serve the macro
  macro_choice(s, kind, chosen);
  if kind != 0 then
    macro_serve(s, kind, chosen);
    return;
  endif;

  -- decide, send to the port, leave STOPPING
  if merge_may_decide(s) then
    merge_decide(s);
    return;
  endif;
  if s.fifo_words > 0 then
    s.fifo_words := s.fifo_words - 1;
    return;
  endif;
  if s.capture = STOPPING & datapath_empty(s) then
    s.capture := IDLE;
    for c : channel_t do
      s.ring[c].fifo := false;
    endfor;
    return;
  endif;
  moved := false;
end;

startstate
begin
  clear_all(st);
end;

-- environment: capture commands

rule "arm"
  st.capture = IDLE & datapath_empty(st)
==>
begin
  st.capture := ARMED;
end;

rule "trigger from the pin or a command"
  st.capture = ARMED
==>
begin
  fire_trigger(st);
end;

rule "stop while armed"
  st.capture = ARMED
==>
begin
  clear_all(st);
end;

rule "stop while triggered"
  st.capture = TRIGGERED
==>
begin
  st.capture := STOPPING;
end;

rule "drained"
  st.capture = STOPPING & datapath_empty(st)
==>
begin
  st.capture := IDLE;
  for c : channel_t do
    st.ring[c].fifo := false;
  endfor;
end;

rule "port sends a word"
  st.fifo_words > 0
==>
begin
  st.fifo_words := st.fifo_words - 1;
end;

-- environment: frames

ruleset c : channel_t; length : 1..MAX_RECORD; age : age_t do
rule "start of frame"
  !inbox_busy(st.ring[c].inbox) & st.ring[c].writer = W_IDLE & age <= youngest_age(st.ring[c])
  & (st.capture = ARMED | st.capture = TRIGGERED)
==>
begin
  if st.ring[c].fifo & !has_room(st.ring[c]) then
    st.ring[c].writer := W_DROP;
  else
    st.ring[c].writer := W_OPEN;
    st.ring[c].length := length;
    st.ring[c].stamp := age;
    st.ring[c].payload_done := length = 1;
  endif;
end;
endruleset;

ruleset c : channel_t do
rule "payload word"
  !inbox_busy(st.ring[c].inbox) & st.ring[c].writer = W_OPEN & !st.ring[c].payload_done
==>
begin
  st.ring[c].buffer_payload := true;
  st.ring[c].payload_done := true;
end;

rule "end of frame, rejected"
  !inbox_busy(st.ring[c].inbox) & st.ring[c].writer = W_OPEN
  & st.ring[c].payload_done & !st.ring[c].ended
==>
begin
  -- move the write pointer back
  for w : word_t do
    if w >= st.ring[c].commit then
      clear_cell(st.ring[c].cell[w]);
    endif;
  endfor;
  close_frame(st.ring[c]);
end;

rule "end of dropped frame"
  !inbox_busy(st.ring[c].inbox) & st.ring[c].writer = W_DROP
==>
begin
  close_frame(st.ring[c]);
end;
endruleset;

ruleset c : channel_t; match : boolean do
rule "end of frame, accepted"
  !inbox_busy(st.ring[c].inbox) & st.ring[c].writer = W_OPEN
  & st.ring[c].payload_done & !st.ring[c].ended
==>
begin
  st.ring[c].buffer_header := true;
  st.ring[c].ended := true;
  st.ring[c].match := match;
end;
endruleset;

-- ring controllers, macro and merge

ruleset c : channel_t do
rule "ring controller takes a message"
  inbox_busy(st.ring[c].inbox)
==>
begin
  ring_receive(st, c);
end;

rule "commit"
  !inbox_busy(st.ring[c].inbox) & may_commit(st, c)
==>
begin
  commit(st, c);
end;

rule "request a head load"
  !inbox_busy(st.ring[c].inbox) & may_request_load(st, c)
==>
begin
  st.ring[c].read := R_LOAD;
end;

rule "request a tail move"
  !inbox_busy(st.ring[c].inbox) & may_request_tail(st, c)
==>
begin
  st.ring[c].read := R_TAIL;
end;
endruleset;

rule "macro access"
  macro_wanted(st)
==>
var
  kind : 0..4;
  chosen : channel_t;
begin
  macro_choice(st, kind, chosen);
  if kind != 0 then
    macro_serve(st, kind, chosen);
  endif;
end;

ruleset c : channel_t do
rule "merge takes a head fill"
  st.fills[c] > 0
==>
begin
  merge_take_fill(st, c);
end;
endruleset;

rule "merge takes copy done"
  st.copy_done
==>
begin
  merge_take_done(st);
end;

rule "merge decides"
  merge_may_decide(st)
==>
begin
  merge_decide(st);
end;

-- replay steps with no new frames until everything is empty
rule "drain"
  DRAIN_CHECK & st.capture = STOPPING
==>
var
  trial : state_t;
  moved : boolean;
begin
  trial := st;
  moved := true;
  for k : 0..DRAIN_STEPS do
    if moved then
      drain_step(trial, moved);
    endif;
  endfor;
  assert trial.capture = IDLE & datapath_empty(trial) "the datapath does not drain";
end;

invariant "capture is idle only with everything empty"
  st.capture != IDLE | datapath_empty(st);

invariant "an admitted frame never waits for room in FIFO mode"
  forall c : channel_t do
    !st.ring[c].fifo | buffered(st.ring[c]) = 0 | write_offset(st.ring[c]) < RING
  endforall;

invariant "heads are empty before the trigger"
  forall c : channel_t do
    st.ring[c].fifo | (st.ring[c].heads = 0 & !st.head[c][0].valid & !st.head[c][1].valid)
  endforall;

invariant "head 1 is valid only behind head 0"
  forall c : channel_t do
    st.head[c][1].valid -> st.head[c][0].valid
  endforall;

