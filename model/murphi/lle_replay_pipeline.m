-- Sequence numbers and slots are cut down as in the message model. A flit keeps its eight words,
-- since the replay bound is counted in words.
const
  SEQ_COUNT: 4;
  SLOT_COUNT: 2;
  TAG_COUNT: 8;
  WORD_COUNT: 8;
  RX_FLIT_CYCLES: 8;
  BOUND: 9;
  RESTART_BOUND: 20;

  -- tx_ready low stops every transmit stage for the cycle (0 keeps tx_ready high)
  READY_STALLS: 1;

  -- rule variants, 1 is the rule we adopted, 0 the specification's text or a design hazard
  R1_HOLD: 1;
  IDLE_HELD: 1;
  IDLE_STOPPED_BY_REPLAY: 1;
  RELEASE_WITHOUT_REPLAY: 1;
  REPLAY_END_AT_ADDRESS: 1;
  HOLD_OVER_REPLAY_END: 1;

type
  seq_t: 0..SEQ_COUNT-1;
  tag_t: 0..TAG_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  count_t: 0..SLOT_COUNT;
  left_t: 1..SLOT_COUNT;
  word_t: 0..WORD_COUNT-1;
  age_t: 0..RX_FLIT_CYCLES-1;
  bound_t: 0..RESTART_BOUND;

  source_t: enum { SOURCE_NEW, SOURCE_IDLE, SOURCE_REPLAY };
  replay_state_t: enum { REPLAY_IDLE, REPLAY_WAIT, REPLAY_READ };
  nak_state_t: enum { NAK_NONE, NAK_SCHEDULED, NAK_SENT };
  window_t: enum { WINDOW_NONE, WINDOW_CHECK, WINDOW_REPLAY };

  -- last word of a device flit, in the deskew register at age 0, the check register at 1 and
  -- the event register at 2
  receive_t: record
    valid: boolean;
    good: boolean;
    raw_nak: boolean;
    ack_valid: boolean;
    ack_seq: seq_t;
    nak_seq: seq_t;
  end;

  -- A tag numbers every sequenced flit from reset modulo TAG_COUNT, and stands for the data
  -- written for it. Its sequence number is the tag modulo SEQ_COUNT.
  word_record_t: record
    valid: boolean;
    source: source_t;
    word: word_t;
    tag: tag_t;
    first: boolean;
  end;

  -- The replay pointer counts flits back from n, so an ACK that frees slots does not move it.
  replay_t: record
    state: replay_state_t;
    left: left_t;
    word: word_t;
    first: boolean;
  end;

  address_t: record
    valid: boolean;
    slot: slot_t;
    word: word_t;
    tag: tag_t;
    first: boolean;
    last: boolean;
  end;

var
  -- RECEIVE, CYCLES 0 TO 2
  rx_age: age_t;
  rx: receive_t;

  -- HELD START
  held: boolean;

  -- SCHEDULER OUTPUT
  schedule: word_record_t;

  -- SLOTS AND ACK POINTER
  oldest_tag: tag_t;
  outstanding: count_t;
  oldest_slot: slot_t;
  slot_tag: array [slot_t] of tag_t;

  -- REPLAY CONTROL, CYCLE 3
  replay: replay_t;
  restart_pending: boolean;
  restart_left: count_t;

  -- BANK ADDRESS, CYCLE 4
  address: address_t;

  -- REPLAY DATA, CYCLE 5
  data: word_record_t;

  -- TX_OUT, CYCLE 6, AT THE PINS
  pins: word_record_t;

  -- DEVICE
  device_expected_tag: tag_t;
  device_accepted_any: boolean;
  device_nak_state: nak_state_t;

  -- BOUND
  -- Cycles since cycle 0 of a NAK that starts a replay: bound_age until any replayed word is at
  -- the pins, where no flit was in progress, and restart_age until the first word of the replay
  -- that this NAK starts, in every case.
  bound_age: bound_t;
  restart_age: bound_t;

  -- From cycle 0 of a good NAK-carrying flit until its replay has ended, no sequenced flit may
  -- start. This follows the rule itself, apart from the held start that implements it.
  nak_window: window_t;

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

-- the scheduler register holds a word of a flit that still has words to send
function flit_in_progress(): boolean;
begin
  return schedule.valid & schedule.word < WORD_COUNT - 1;
end;

function new_after_replay(): boolean;
begin
  return schedule.valid & schedule.source = SOURCE_NEW & schedule.word = 0 &
    pins.valid & pins.source = SOURCE_REPLAY & pins.word = WORD_COUNT - 1;
end;

-- TRANSMITTER STATE CHANGES

procedure free_flits(count: count_t);
begin
  assert count <= outstanding "free beyond the newest flit";
  oldest_tag := tag_add(oldest_tag, count);
  oldest_slot := (oldest_slot + count) % SLOT_COUNT;
  outstanding := outstanding - count;
end;

procedure release_free_slots();
begin
  for i: 0..SLOT_COUNT-1 do
    if i >= outstanding then
      undefine slot_tag[(oldest_slot + i) % SLOT_COUNT];
    endif;
  endfor;
end;

-- DEVICE

procedure schedule_nak();
begin
  if device_nak_state = NAK_NONE then
    device_nak_state := NAK_SCHEDULED;
  endif;
end;

-- the receive rules of the flit check, for a device that follows them as our receiver does
procedure device_receive(source: source_t; tag: tag_t; fault: 0..2);
var distance: seq_t;
begin
  if fault = 1 then
    schedule_nak();
  elsif fault = 0 & source != SOURCE_IDLE then
    distance := seq_distance(seq_of(tag), seq_of(device_expected_tag));
    if distance = 0 then
      assert tag = device_expected_tag "accepted flit carries other data";
      device_expected_tag := tag_add(device_expected_tag, 1);
      device_accepted_any := true;
      device_nak_state := NAK_NONE;
    elsif distance > SEQ_COUNT / 2 then
      schedule_nak();
    endif;
  endif;
end;

-- START

startstate "reset"
begin
  rx_age := RX_FLIT_CYCLES - 1;
  undefine rx;
  rx.valid := false;
  held := false;
  undefine schedule;
  schedule.valid := false;
  oldest_tag := 0;
  outstanding := 0;
  oldest_slot := 0;
  undefine slot_tag;
  undefine replay;
  replay.state := REPLAY_IDLE;
  restart_pending := false;
  undefine restart_left;
  undefine address;
  address.valid := false;
  undefine data;
  data.valid := false;
  undefine pins;
  pins.valid := false;
  device_expected_tag := 0;
  device_accepted_any := false;
  device_nak_state := NAK_NONE;
  undefine bound_age;
  undefine restart_age;
  nak_window := WINDOW_NONE;
end;

-- ONE CORE CYCLE

-- arrive: a device flit's last word enters the deskew register (0 none, 1 good, 2 failing its
-- check with the NAK bit clear, 3 failing with the NAK bit set)
-- ack_offset: how far its ACK runs past o-1, so that it can be any value the device has sent
-- start: the scheduler's next word starts a flit (0 none, 1 sequenced, 2 idle)
-- timer: the replay timer expires
-- fault: the flit completing at the pins reaches the device good (0), corrupted (1) or not at all
-- ready: tx_ready
ruleset arrive: 0..3; ack_offset: 0..SLOT_COUNT; start: 0..2; timer: boolean; fault: 0..2;
        ready: boolean do
rule "core cycle"
  (ready | READY_STALLS = 1) &
  (ready | (start = 0 & fault = 0)) &
  (arrive = 0 | rx_age = RX_FLIT_CYCLES - 1) &
  (arrive = 1 | ack_offset = 0) &
  (arrive != 1 | ack_offset <= (device_expected_tag + TAG_COUNT - oldest_tag) % TAG_COUNT) &
  (arrive != 1 | device_accepted_any | ack_offset = 0) &
  (fault = 0 | (pins.valid & pins.word = WORD_COUNT - 1)) &
  (!timer | (outstanding > 0 & replay.state = REPLAY_IDLE &
             (REPLAY_END_AT_ADDRESS = 0 | !address.valid)))
==>
var
  hint: boolean;
  false_hint: boolean;
  event_good: boolean;
  request: boolean;
  request_left: count_t;
  distance: seq_t;
  replay_busy: boolean;
  replay_end: boolean;
  stopped: boolean;
  start_new: boolean;
  start_idle: boolean;
  read_free: boolean;
  new_left: count_t;
  release: boolean;
  in_progress: boolean;
  last_address: boolean;
  outstanding_now: count_t;
  next_replay: replay_t;
  next_address: address_t;
  next_data: word_record_t;
  next_pins: word_record_t;
  next_schedule: word_record_t;
begin
  outstanding_now := outstanding;

  -- DEVICE AT THE PINS
  if ready & pins.valid & pins.word = WORD_COUNT - 1 then
    device_receive(pins.source, pins.tag, fault);
  endif;

  -- RECEIVE STAGES
  hint := R1_HOLD = 1 & rx.valid & rx_age = 0 & rx.raw_nak;
  false_hint := R1_HOLD = 1 & rx.valid & rx_age = 1 & rx.raw_nak & !rx.good;
  event_good := rx.valid & rx_age = 2 & rx.good;
  request := false;
  request_left := 0;
  release := false;

  -- A replay is in progress while the replay control names words, and, as adopted, until its last
  -- word has left the bank address register.
  replay_busy := replay.state != REPLAY_IDLE | (REPLAY_END_AT_ADDRESS = 1 & address.valid);

  -- SCHEDULER DECISION FOR THE NEXT CYCLE
  stopped := held | hint | replay_busy;
  start_new := false;
  start_idle := false;
  if !flit_in_progress() then
    if start = 1 then
      start_new := !stopped & outstanding_now < SLOT_COUNT;
    elsif start = 2 then
      start_idle := (IDLE_HELD = 0 | !(held | hint)) & (IDLE_STOPPED_BY_REPLAY = 0 | !replay_busy);
    endif;
  endif;
  assert !start_new | nak_window = WINDOW_NONE | R1_HOLD = 0 "sequenced flit started after a NAK";
  cover "false hint costs a start" start = 1 & !flit_in_progress() & held & false_hint;

  -- CYCLE 2 TO 3, THE ACK ACTS FIRST, THEN THE NAK
  if event_good & rx.ack_valid then
    distance := seq_distance((seq_of(oldest_tag) + SEQ_COUNT - 1) % SEQ_COUNT, rx.ack_seq);
    assert distance <= outstanding "ACK outside o-1 to n";
    cover "ACK during a replay" replay.state = REPLAY_READ & distance > 0;
    free_flits(distance);
  endif;
  if event_good & rx.raw_nak then
    distance := seq_distance(seq_of(oldest_tag), rx.nak_seq);
    assert distance <= outstanding "NAK outside o to n+1";
    free_flits(distance);
    request := true;
    request_left := outstanding;
    cover "ACK and NAK in one flit" rx.ack_valid;
    cover "NAK during a replay" replay.state = REPLAY_READ & request_left > 0;
    cover "NAK for n+1" request_left = 0;
    cover "NAK for n+1 during a replay" replay.state = REPLAY_READ & request_left = 0;
    cover "NAK with a flit in progress" flit_in_progress() & request_left > 0;
    cover "NAK while the timer replay waits" replay.state = REPLAY_WAIT;
    if request_left = 0 then
      undefine bound_age;
      undefine restart_age;
      nak_window := WINDOW_NONE;
      if RELEASE_WITHOUT_REPLAY = 1 & replay.state != REPLAY_READ then
        release := true;
      endif;
    else
      nak_window := WINDOW_REPLAY;
    endif;
  endif;

  -- REPLAY CONTROL
  -- Word 0 named from cycle c+1 on reaches the pins in cycle c+4, so the replay leaves its wait
  -- only if the scheduler will hold no word in cycle c+3.
  read_free := !start_new & !start_idle &
    !(schedule.valid & schedule.word + 3 <= WORD_COUNT - 1);
  next_replay := replay;
  last_address := false;
  if replay.state = REPLAY_READ then
    if request then
      restart_pending := true;
      restart_left := request_left;
    endif;
    if !ready then
      cover "tx_ready low during a replay" true;
    elsif replay.word < WORD_COUNT - 1 then
      next_replay.word := replay.word + 1;
      next_replay.first := false;
    else
      if restart_pending then
        new_left := restart_left;
        next_replay.first := true;
        restart_pending := false;
        undefine restart_left;
      else
        new_left := replay.left - 1;
        next_replay.first := false;
      endif;
      if new_left = 0 then
        last_address := true;
        undefine next_replay;
        next_replay.state := REPLAY_IDLE;
      else
        next_replay.left := new_left;
        next_replay.word := 0;
      endif;
    endif;
  elsif request | timer then
    if request then
      new_left := request_left;
      cover "NAK with tx_ready low" !ready;
    else
      new_left := outstanding;
      cover "replay by the timer" true;
    endif;
    undefine next_replay;
    if new_left = 0 then
      next_replay.state := REPLAY_IDLE;
    else
      next_replay.state := REPLAY_WAIT;
      next_replay.left := new_left;
      next_replay.first := request;
    endif;
  endif;
  if next_replay.state = REPLAY_WAIT & read_free & ready then
    next_replay.state := REPLAY_READ;
    next_replay.word := 0;
  endif;
  if REPLAY_END_AT_ADDRESS = 1 then
    replay_end := address.valid & address.last;
  else
    replay_end := last_address;
  endif;

  -- BANK ADDRESS, CYCLE 4
  undefine next_address;
  next_address.valid := replay.state = REPLAY_READ;
  if next_address.valid then
    next_address.slot := (oldest_slot + SLOT_COUNT + outstanding - replay.left) % SLOT_COUNT;
    next_address.word := replay.word;
    next_address.tag := tag_add(next_tag(), TAG_COUNT - replay.left);
    next_address.first := replay.first & replay.word = 0;
    next_address.last := last_address;
  endif;

  -- REPLAY DATA, CYCLE 5
  undefine next_data;
  next_data.valid := address.valid;
  if ready & address.valid then
    assert !(schedule.valid & schedule.source = SOURCE_NEW & schedule.tag = address.tag &
             address.word >= schedule.word) "replay reads a word not yet written";
    assert slot_tag[address.slot] = address.tag "replay reads a slot that holds another flit";
    next_data.source := SOURCE_REPLAY;
    next_data.tag := slot_tag[address.slot];
    next_data.word := address.word;
    next_data.first := address.first;
  endif;

  -- TX_OUT, CYCLE 6
  assert !(schedule.valid & data.valid) "new and replayed word meet at tx_out";
  if schedule.valid then
    next_pins := schedule;
    next_pins.first := false;
  else
    next_pins := data;
  endif;

  -- words of a flit leave in order on consecutive cycles
  if !ready then
    cover "tx_ready low inside a flit" pins.valid & pins.word < WORD_COUNT - 1;
  elsif pins.valid & pins.word < WORD_COUNT - 1 then
    assert next_pins.valid "flit interrupted at the pins";
    assert next_pins.word = pins.word + 1 & next_pins.source = pins.source
      "flit interrupted at the pins";
    if pins.source != SOURCE_IDLE then
      assert next_pins.tag = pins.tag "flit interrupted at the pins";
    endif;
  elsif next_pins.valid then
    assert next_pins.word = 0 "flit starts at the pins with a later word";
  endif;

  -- SCHEDULER OUTPUT
  next_schedule := schedule;
  if flit_in_progress() then
    next_schedule.word := schedule.word + 1;
  elsif start_new | start_idle then
    undefine next_schedule;
    next_schedule.valid := true;
    next_schedule.word := 0;
    if start_new then
      next_schedule.source := SOURCE_NEW;
      next_schedule.tag := next_tag();
      slot_tag[(oldest_slot + outstanding) % SLOT_COUNT] := next_tag();
      outstanding := outstanding + 1;
    else
      next_schedule.source := SOURCE_IDLE;
    endif;
  else
    undefine next_schedule;
    next_schedule.valid := false;
  endif;

  -- HELD START
  if replay_end & nak_window = WINDOW_REPLAY & !request then
    nak_window := WINDOW_NONE;
  endif;
  if replay_end & !(HOLD_OVER_REPLAY_END = 1 & rx.valid & rx_age = 1 & rx.raw_nak) then
    release := true;
  endif;
  if false_hint then
    release := true;
  endif;
  if hint then
    held := true;
  elsif release then
    held := false;
  endif;

  -- BOUND
  -- The bound is stated with tx_ready high.
  if !ready then
    undefine bound_age;
    undefine restart_age;
  endif;
  if !isundefined(bound_age) then
    if next_pins.valid & next_pins.source = SOURCE_REPLAY then
      assert bound_age + 1 <= BOUND "first replayed word later than the bound";
      undefine bound_age;
    else
      assert bound_age + 1 < BOUND "first replayed word later than the bound";
      bound_age := bound_age + 1;
    endif;
  endif;
  if !isundefined(restart_age) then
    if next_pins.valid & next_pins.first then
      assert restart_age + 1 <= RESTART_BOUND
        "first word of the replay from k later than its bound";
      undefine restart_age;
    else
      assert restart_age + 1 < RESTART_BOUND
        "first word of the replay from k later than its bound";
      restart_age := restart_age + 1;
    endif;
  endif;

  -- RECEIVE PIPELINE
  if rx_age < RX_FLIT_CYCLES - 1 then
    rx_age := rx_age + 1;
  endif;
  if rx_age > 2 then
    undefine rx;
    rx.valid := false;
  endif;

  -- DEVICE FLIT INTO THE DESKEW REGISTER
  if ready then
    in_progress := next_schedule.valid & next_schedule.word < WORD_COUNT - 1;
  else
    in_progress := flit_in_progress();
  endif;
  if arrive != 0 then
    rx_age := 0;
    undefine rx;
    rx.valid := true;
    rx.good := arrive = 1;
    if arrive = 1 then
      rx.ack_valid := device_accepted_any;
      if device_accepted_any then
        rx.ack_seq := (seq_of(oldest_tag) + SEQ_COUNT - 1 + ack_offset) % SEQ_COUNT;
      endif;
      rx.raw_nak := device_nak_state = NAK_SCHEDULED;
      if rx.raw_nak then
        rx.nak_seq := seq_of(device_expected_tag);
        nak_window := WINDOW_CHECK;
        if isundefined(restart_age) then
          restart_age := 0;
        endif;
        if !in_progress & isundefined(bound_age) then
          bound_age := 0;
        endif;
      endif;
    else
      rx.ack_valid := false;
      rx.raw_nak := arrive = 3;
    endif;
    if device_nak_state = NAK_SCHEDULED then
      device_nak_state := NAK_SENT;
    endif;
  endif;

  -- REGISTERS
  replay := next_replay;
  if ready then
    address := next_address;
    data := next_data;
    pins := next_pins;
    schedule := next_schedule;
  endif;

  -- free slots that no replay can read
  if replay.state = REPLAY_IDLE & !address.valid then
    release_free_slots();
  endif;
end;
end;

-- PROPERTIES

invariant "slot freed before its flit was accepted"
  (device_expected_tag + TAG_COUNT - oldest_tag) % TAG_COUNT <= outstanding;

-- Deadlock of the held start, as a bounded check: a start is held only while a NAK is in the
-- receive stages or a replay is waiting or in progress.
invariant "start held with no replay to wait for"
  held -> (replay.state != REPLAY_IDLE | address.valid | (rx.valid & rx_age <= 2));

liveness "every flit delivered and acknowledged"
  outstanding = 0 & replay.state = REPLAY_IDLE & device_expected_tag = oldest_tag;

liveness "a sequenced flit starts"
  schedule.valid & schedule.source = SOURCE_NEW & schedule.word = 0;

cover "all slots in use" outstanding = SLOT_COUNT;
cover "sequenced flit right after a replay" new_after_replay();
