-- Sequence numbers are 8 bits in the block. The model keeps the ratios: the duplicate window is
-- half of the sequence space, and 2 slots of 4 numbers stand for 128 of 256, 3 slots for more.
const
  SEQ_COUNT: 4;
  DUPLICATE_WINDOW: 2;
  SLOT_COUNT: 2;
  TAG_COUNT: 8;
  LINK_DEPTH: 2;

  -- rule variants, 1 is the rule we adopted
  REPLAY_TIMER: 1;
  NAK_AFTER_NEWEST_ENDS_REPLAY: 1;

type
  seq_t: 0..SEQ_COUNT-1;
  tag_t: 0..TAG_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  count_t: 0..SLOT_COUNT;
  depth_t: 0..LINK_DEPTH;
  link_index_t: 0..LINK_DEPTH-1;

  -- The tag numbers every sequenced flit from reset modulo TAG_COUNT, so it is the data written
  -- for the flit. Its sequence number is the tag modulo SEQ_COUNT.
  forward_flit_t: record
    idle: boolean;
    good: boolean;
    tag: tag_t;
  end;

  reverse_flit_t: record
    good: boolean;
    ack_valid: boolean;
    ack_seq: seq_t;
    nak_valid: boolean;
    nak_seq: seq_t;
  end;

  nak_state_t: enum { NAK_NONE, NAK_SCHEDULED, NAK_SENT };

var
  -- TRANSMITTER
  oldest_tag: tag_t;
  outstanding: count_t;
  oldest_slot: slot_t;
  slot_tag: array [slot_t] of tag_t;
  replay_active: boolean;
  replay_left: count_t;

  -- LINK
  forward: array [link_index_t] of forward_flit_t;
  forward_count: depth_t;
  reverse: array [link_index_t] of reverse_flit_t;
  reverse_count: depth_t;

  -- DEVICE RECEIVER
  expected_tag: tag_t;
  accepted_any: boolean;
  nak_state: nak_state_t;

-- SEQUENCE ARITHMETIC

function seq_of(tag: tag_t): seq_t;
begin
  return tag % SEQ_COUNT;
end;

function seq_distance(first: seq_t; second: seq_t): seq_t;
begin
  return (second + SEQ_COUNT - first) % SEQ_COUNT;
end;

function tag_add(tag: tag_t; offset: 0..2*TAG_COUNT): tag_t;
begin
  return (tag + offset) % TAG_COUNT;
end;

function next_tag(): tag_t;
begin
  return tag_add(oldest_tag, outstanding);
end;

-- LINK QUEUES

procedure forward_push(idle: boolean; good: boolean; tag: tag_t);
begin
  assert forward_count < LINK_DEPTH "forward link overflow";
  forward[forward_count].idle := idle;
  forward[forward_count].good := good;
  if idle then
    undefine forward[forward_count].tag;
  else
    forward[forward_count].tag := tag;
  endif;
  forward_count := forward_count + 1;
end;

procedure forward_pop();
begin
  for i: link_index_t do
    if i < LINK_DEPTH - 1 then
      forward[i] := forward[i + 1];
    endif;
  endfor;
  undefine forward[LINK_DEPTH - 1];
  forward_count := forward_count - 1;
end;

procedure reverse_pop();
begin
  for i: link_index_t do
    if i < LINK_DEPTH - 1 then
      reverse[i] := reverse[i + 1];
    endif;
  endfor;
  undefine reverse[LINK_DEPTH - 1];
  reverse_count := reverse_count - 1;
end;

-- TRANSMITTER

-- Freed slots keep their data while a replay runs, since the replay still sends them. Otherwise
-- nothing reads a free slot, and it is left undefined.
procedure release_free_slots();
begin
  if !replay_active then
    for i: 0..SLOT_COUNT-1 do
      if i >= outstanding then
        undefine slot_tag[(oldest_slot + i) % SLOT_COUNT];
      endif;
    endfor;
  endif;
end;

procedure free_flits(count: count_t);
begin
  assert count <= outstanding "free beyond the newest flit";
  oldest_tag := tag_add(oldest_tag, count);
  oldest_slot := (oldest_slot + count) % SLOT_COUNT;
  outstanding := outstanding - count;
  release_free_slots();
end;

procedure end_replay();
begin
  replay_active := false;
  undefine replay_left;
  release_free_slots();
end;

procedure start_replay(count: count_t);
begin
  if count = 0 then
    if replay_active & NAK_AFTER_NEWEST_ENDS_REPLAY = 1 then
      end_replay();
    endif;
  else
    replay_active := true;
    replay_left := count;
  endif;
end;

-- An ACK or NAK outside its window cannot come from the device on an ordered link, so the
-- model treats one as an error rather than as the counted and ignored case.
procedure receive_dlp(flit: reverse_flit_t);
var distance: seq_t;
begin
  if flit.ack_valid then
    distance := seq_distance((seq_of(oldest_tag) + SEQ_COUNT - 1) % SEQ_COUNT, flit.ack_seq);
    assert distance <= outstanding "ACK outside o-1 to n";
    cover "ACK during a replay" replay_active & distance > 0;
    free_flits(distance);
  endif;

  if flit.nak_valid then
    cover "ACK and NAK in one flit" flit.ack_valid;
    distance := seq_distance(seq_of(oldest_tag), flit.nak_seq);
    assert distance <= outstanding "NAK outside o to n+1";
    cover "NAK during a replay" replay_active;
    free_flits(distance);
    cover "NAK for n+1" outstanding = 0;
    cover "NAK for n+1 during a replay" outstanding = 0 & replay_active;
    start_replay(outstanding);
  endif;
end;

-- DEVICE RECEIVER

procedure schedule_nak();
begin
  if nak_state = NAK_NONE then
    nak_state := NAK_SCHEDULED;
  endif;
end;

-- Receive rules of the flit check, for a device that follows them as our receiver does
procedure device_receive(flit: forward_flit_t);
var distance: seq_t;
var true_distance: 0..TAG_COUNT-1;
var ahead: boolean;
var behind: boolean;
var wide_buffer: boolean;
begin
  wide_buffer := SLOT_COUNT > DUPLICATE_WINDOW;
  if !flit.good then
    cover "bad flit at the device" true;
    schedule_nak();
  elsif !flit.idle then
    distance := seq_distance(seq_of(flit.tag), seq_of(expected_tag));
    true_distance := (expected_tag + TAG_COUNT - flit.tag) % TAG_COUNT;
    if distance = 0 then
      assert flit.tag = expected_tag "accepted flit carries other data";
      expected_tag := tag_add(expected_tag, 1);
      accepted_any := true;
      nak_state := NAK_NONE;
    elsif distance <= DUPLICATE_WINDOW then
      -- a flit ahead of e by more than the window is taken as a duplicate
      ahead := true_distance > SEQ_COUNT;
      cover "duplicate at the device" !ahead;
      cover "flit ahead taken as duplicate" ahead | !wide_buffer;
      assert !ahead | wide_buffer "flit ahead taken as duplicate";
    else
      -- a duplicate further back than the window is taken as a sequence error
      behind := true_distance < SEQ_COUNT;
      cover "sequence error at the device" !behind;
      cover "duplicate taken as sequence error" behind | !wide_buffer;
      assert !behind | wide_buffer "duplicate taken as sequence error";
      schedule_nak();
    endif;
  endif;
end;

-- START

startstate "reset"
begin
  oldest_tag := 0;
  outstanding := 0;
  oldest_slot := 0;
  undefine slot_tag;
  replay_active := false;
  undefine replay_left;
  undefine forward;
  forward_count := 0;
  undefine reverse;
  reverse_count := 0;
  expected_tag := 0;
  accepted_any := false;
  nak_state := NAK_NONE;
end;

-- TRANSMIT

-- Fault actions on the first transmission: 0 none, 1 corrupt, 2 drop, 3 repeat
ruleset fault: 0..3 do
  rule "send new flit"
    !replay_active & outstanding < SLOT_COUNT & forward_count + (fault = 3 ? 2 : 1) <= LINK_DEPTH
  ==>
  var tag: tag_t;
  begin
    tag := next_tag();
    slot_tag[(oldest_slot + outstanding) % SLOT_COUNT] := tag;
    outstanding := outstanding + 1;
    if fault = 0 then
      forward_push(false, true, tag);
    elsif fault = 1 then
      forward_push(false, false, tag);
    elsif fault = 3 then
      forward_push(false, true, tag);
      forward_push(false, true, tag);
    endif;
  end;
end;

-- Link faults on a replayed flit: 0 none, 1 corrupt, 2 lost
ruleset fault: 0..2 do
  rule "send replayed flit"
    replay_active & forward_count < LINK_DEPTH
  ==>
  var offset: 0..2*SLOT_COUNT;
  var tag: tag_t;
  var slot: slot_t;
  begin
    offset := outstanding + SLOT_COUNT - replay_left;
    slot := (oldest_slot + offset) % SLOT_COUNT;
    tag := tag_add(oldest_tag, offset + TAG_COUNT - SLOT_COUNT);
    cover "freed slot replayed" offset < SLOT_COUNT;
    assert slot_tag[slot] = tag "replay reads a slot that holds another flit";
    if fault = 0 then
      forward_push(false, true, slot_tag[slot]);
    elsif fault = 1 then
      forward_push(false, false, slot_tag[slot]);
    endif;
    replay_left := replay_left - 1;
    if replay_left = 0 then
      end_replay();
    endif;
  end;
end;

-- A good or lost idle flit changes nothing here, so only a corrupted one is sent.
rule "send corrupted idle flit"
  forward_count < LINK_DEPTH
==>
begin
  forward_push(true, false, 0);
end;

rule "replay timer expires"
  REPLAY_TIMER = 1 & outstanding > 0 & !replay_active
==>
begin
  cover "replay by the timer" true;
  start_replay(outstanding);
end;

-- RECEIVE AT THE DEVICE

rule "device receives flit"
  forward_count > 0
==>
var flit: forward_flit_t;
begin
  flit := forward[0];
  forward_pop();
  device_receive(flit);
end;

-- The device's flit carries ACK e-1 once a flit has been accepted, and a scheduled NAK goes out
-- once. A corrupted or lost flit loses both.
ruleset good: boolean do
  rule "device sends flit"
    reverse_count < LINK_DEPTH
  ==>
  begin
    reverse[reverse_count].good := good;
    reverse[reverse_count].ack_valid := accepted_any;
    if accepted_any then
      reverse[reverse_count].ack_seq := (seq_of(expected_tag) + SEQ_COUNT - 1) % SEQ_COUNT;
    else
      undefine reverse[reverse_count].ack_seq;
    endif;
    reverse[reverse_count].nak_valid := nak_state = NAK_SCHEDULED;
    if nak_state = NAK_SCHEDULED then
      reverse[reverse_count].nak_seq := seq_of(expected_tag);
      nak_state := NAK_SENT;
    else
      undefine reverse[reverse_count].nak_seq;
    endif;
    if !good then
      undefine reverse[reverse_count].ack_seq;
      undefine reverse[reverse_count].nak_seq;
      reverse[reverse_count].ack_valid := false;
      reverse[reverse_count].nak_valid := false;
    endif;
    reverse_count := reverse_count + 1;
  end;
end;

-- RECEIVE AT OUR SIDE

rule "our receiver takes flit"
  reverse_count > 0
==>
var flit: reverse_flit_t;
begin
  flit := reverse[0];
  reverse_pop();
  if flit.good then
    receive_dlp(flit);
  endif;
end;

-- PROPERTIES

-- Ownership: the device has accepted every flit whose slot is free, and nothing newer than n.
invariant "slot freed before its flit was accepted"
  (expected_tag + TAG_COUNT - oldest_tag) % TAG_COUNT <= outstanding;

invariant "replay position outside the slots"
  replay_active -> (replay_left > 0 & replay_left <= SLOT_COUNT);

liveness "every flit delivered and acknowledged"
  outstanding = 0 & !replay_active & expected_tag = oldest_tag;

cover "all slots in use" outstanding = SLOT_COUNT;
