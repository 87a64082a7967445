The retry protocol and the replay pipeline of the transmitter are model-checked with Rumur before
the replay RTL is final. Two Murphi models stand in ``model/murphi``.

- ``lle_messages.m`` holds our transmitter, the link in both directions and the device's receiver.
  A flit is one message.
- ``lle_replay_pipeline.m`` holds the NAK-to-replay pipeline of the plan, one rule firing per core
  cycle, from the deskew output register (cycle 0) to tx_out at the pins (cycle 6), with a device
  receiving at the pins.

``make model`` builds every run with rumur, compiles it with ``cc -O2 -mcx16`` and runs it on four
threads. It fails when a run reports an error, a cover property is never reached, or a run does not
finish within five minutes. ``make model-counterexamples`` runs the rule variants of the
counterexamples below and fails unless each one finds its counterexample. Every trace is kept in
``build/murphi/NAME.log``. Neither target runs in CI.

Sizes
~~~~~

The models run at the smallest size at which requests collide, keeping the ratios of the block.

- Sequence numbers run modulo 4 instead of 256, and the duplicate window of the receive rules is
  half of that space, as 128 is half of 256.
- Two replay slots stand for 128 of 256. We also run three slots (more than half the sequence
  space, as for ``REPLAY_FLITS`` 160), and 8 sequence numbers with 3 and 4 slots (exactly 96 and 128
  of 256).
- The message model has two flits in flight in each direction.
- Every sequenced flit carries a tag, its number from reset modulo twice the sequence space. The
  tag stands for the data written for the flit, so a flit sent from a slot that was overwritten, or
  one sequence space too early or too late, shows as wrong data.
- The pipeline model keeps the eight words of a flit, since the replay bound is counted in words.

Message model
~~~~~~~~~~~~~

Our transmitter follows the rules of the interface specification (sections Transmit, Flits and
Replay).

- A new flit takes the next free slot and is sent when no replay runs.
- An ACK in ``o-1`` to ``n`` frees the slots up to it. A NAK in ``o`` to ``n`` frees the slots
  before it and starts a replay from it, and a NAK for ``n+1`` frees everything. In one flit the ACK
  acts first.
- A NAK during a replay restarts the replay from its number after the current flit. An ACK during a
  replay frees slots, and the replay still sends every flit up to ``n``.
- The replay timer may expire in any state in which flits are outstanding and no replay runs, which
  stands for every value of ``REPLAY_TIMEOUT``. It replays from ``o`` to ``n``.

The link keeps order. Each flit arrives good, arrives corrupted (the receiver sees it fail its
check) or is lost. The first transmission of a sequenced flit can also be repeated, as by the fault
table. The device's receiver follows the receive rules of the specification (section Flit check):
in order, duplicate, sequence error, a NAK for ``e`` sent once in its next flit and not again until
a flit is accepted in order. Each of its flits carries ACK ``e-1`` once a flit has been accepted.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model has the tables of the plan and the registers of the cycle table.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - held in the model
   * - 0
     - deskew output
     - last word of a device flit: passes or fails its check, raw NAK bit, ACK and NAK numbers
   * - 1
     - rx_flit check
     - check result, a failed check releases the held start
   * - 2
     - rx_flit event
     - a good flit's ACK, then its NAK, act on the ack pointer at the end of the cycle
   * - 3
     - replay control
     - waiting or reading, replay pointer, word address, restart number
   * - 4
     - bank address
     - slot and word
   * - 5
     - replay data
     - the slot's contents
   * - 6
     - tx_out
     - the word at the pins

Beside these it holds the scheduler output register (flit kind, tag and word), the held start,
the slots with the ack pointer (oldest flit and count), the device's receiver at the pins and the
counters for the bound. The device sends one flit per eight cycles at most, with an ACK that may lag
(any value from the last one it sent up to ``e-1``) and its NAK as soon as its next flit leaves.

It has only the stalls and bypasses of the plan.

- The raw NAK bit of the deskew register stops scheduler starts for cycle 1. The held start is set
  in cycle 1 and released in cycle 2 when the flit failed its check.
- With a flit in progress the replay waits, and leaves its wait in the cycle that puts its word 0
  on the pins right after the flit's last word.
- A NAK during a replay restarts it after the flit whose words the replay control names.
- With ``tx_ready`` low every transmit stage keeps its contents for the cycle, while the receive
  stages run on. The receive side never waits.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - message model
     - pipeline model
   * - ownership
     - invariant: the device has accepted every flit whose slot is free, and no flit after ``n``
     - the same
   * - data
     - a replay reads the tag written for its flit, and the device accepts only the tag it expects
     - the same, and a replay never reads a word of the flit in progress before that word has left
       the scheduler
   * - order
     - the device accepts every flit once, in order
     - the same, and the eight words of every flit are at the pins on consecutive cycles, with
       never a new and a replayed word at tx_out together
   * - deadlock
     - Rumur's deadlock check (no state whose every rule leaves it unchanged), and the liveness
       property that from every state a state is reachable in which every flit sent is delivered
       and acknowledged
     - the same, the liveness property that a sequenced flit can start, and the invariant that a
       start is held only while a NAK is in cycles 0 to 2 or a replay waits or runs
   * - bound
     -
     - where no flit is in progress at cycle 0 and ``tx_ready`` is high, a replayed word is on the
       pins by cycle 9
   * - unexpected messages
     - an ACK outside ``o-1`` to ``n`` or a NAK outside ``o`` to ``n+1`` is an error
     - the same

A liveness property in Rumur holds when, from every reachable state, a state in which it holds can
be reached. It needs no fairness, but it also cannot show that progress is forced. The held start
is therefore checked by the bounded invariant above, and the variant of case 4 fails only on it.

Cover properties must each be reached, or the run fails. Among them are an ACK and a NAK during a
replay, an ACK and a NAK in one flit, a NAK for ``n+1`` (also during a replay), a NAK with a flit in
progress, a NAK while a timer replay waits, a replay by the timer, a freed slot replayed, all slots
in use, a false hint that costs a start, ``tx_ready`` low inside a flit and during a replay, and a
sequenced flit right after a replay.

Results
~~~~~~~

``make model`` gave these results on four threads with the adopted rules.

.. list-table::
   :header-rows: 1

   * - run
     - sequence numbers
     - slots
     - states
     - rules fired
     - time
   * - messages
     - 4
     - 2
     - 199,246
     - 728,610
     - 1 s
   * - messages_seq8_slots3
     - 8
     - 3
     - 5,328,890
     - 18,853,092
     - 39 s
   * - messages_seq8_slots4
     - 8
     - 4
     - 6,009,830
     - 20,763,351
     - 46 s
   * - messages_slots3
     - 4
     - 3
     - 2,675,738
     - 9,466,620
     - 18 s
   * - replay_pipeline
     - 4
     - 2
     - 370,558
     - 2,774,346
     - 45 s

All runs end with no error and every cover property reached. Two larger runs were made once by hand
and passed, but take longer than five minutes, so ``make model`` leaves them out.

- The message model with 8 sequence numbers and 5 slots (exactly 160 of 256): 81,435,686 states in
  756 s.
- The pipeline model with 3 slots: 2,775,658 states in 421 s.

The figures of the pipeline come from variants of the bound.

- With the adopted rules and no flit in progress at cycle 0, the first replayed word is on the pins
  by cycle 6, the planned figure. The variant with a bound of 5 fails, with the NAK in cycle 0, the
  replay control in cycle 3, the bank address in cycle 4 and the replay data in cycle 5.
- In every case with ``tx_ready`` high, a flit in progress or a replay in progress included, the
  first word of the replay from the NAK's own number is on the pins by cycle 13. The variant with 12
  fails: a timer replay starts reading in cycle 2, and the NAK's replay follows its first flit.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Credits, the credit log, the flit limit, TLP packing, CRC and FEC, and the counters.
- Our receive direction: the device's sequenced flits and our ACK and NAK to the device. A flit from
  the device only carries its ACK and NAK to us.
- The order of the fault table. A fault is a free choice for each flit. The message model sends idle
  flits only corrupted, since a good or lost idle flit changes nothing there.
- Realignment and resets. A flush shows as a flit that fails its check.
- The count of the replay timer, which may expire in any cycle in which it counts.
- Link delay in the pipeline model. The device answers at once and may lag in its ACK, and the
  message model provides the delay.
- Data for each word. A slot holds one tag for all eight words, and the word number comes from the
  address.
- The registers of the ``tx_ready`` skid. A low ``tx_ready`` stops every transmit stage at once.
- The 160-slot ratio and three pipeline slots in ``make model`` (see Results).

Decisions
~~~~~~~~~

The plan and the specification left these points open. The models use the choices below, and the
specification should state them.

- A new word is at the pins one cycle after it leaves the scheduler. The plan gives no stage count
  for new words, so the model takes the scheduler's output register straight into tx_out.
- A flit counts as sent, with ``n`` advanced and its slot taken, when its word 0 leaves the
  scheduler. A NAK therefore takes the flit in progress into its window, and may replay it right
  after itself.
- A flit is in progress at cycle 0 when the scheduler register holds one of its words 0 to 6, for an
  idle flit as for a sequenced one. A flit whose word 7 leaves in cycle 0 must meet the bound.
- The bound counts the first replayed word of any replay. With a replay already running at cycle 0
  its words meet the bound, and the replay from the NAK's number comes by cycle 13.
- A NAK for ``n+1`` during a replay ends the replay after the flit being replayed. Letting the
  replay run on also passes the message model (198,686 states with 2 slots, 2,671,034 with 3).
- A replay is in progress until its last word has left the bank address register (case 5).
- The end of a replay does not release a start that a NAK hint in the check register holds (case 6).
- Freed slots are read by a replay that an ACK overtook, so their data must stay until the replay
  ends. No new flit writes a slot while a replay runs, which keeps it.
- ACK and NAK outside their windows never arise from a device that follows the receive rules on an
  ordered link, and the models treat them as errors. ``ACK_IGNORED`` and ``NAK_IGNORED`` stay at 0
  unless the testbench puts such fields in the device's flits.
- With more slots than half the sequence space (``REPLAY_FLITS`` 160), the device takes a flit
  that runs 128 or more ahead of ``e`` as a duplicate, and a duplicate 129 or more behind as a
  sequence error that sends a NAK for ``e``. Both occur in the 3-slot runs. No flit is accepted
  out of order or with other data, and the timer recovers, but the device's duplicate and
  sequence error counts are not the true ones.

Rule changes
~~~~~~~~~~~~

Cases 2 to 4 are counterexamples that the specification's rules allow. We propose these changes to
the section Transmit, Replay, and the models pass with them.

- No new flit, sequenced or idle, starts from the cycle after cycle 0 until the replay has sent
  flit ``n``. If the flit fails its check, new flits are released again in cycle 2 (case 2).
- An idle flit is sent only when no replay is waiting or in progress (case 3).
- If the NAK starts no replay (``k == n+1`` or outside the window), new flits are released again in
  cycle 3, or at the end of a replay in progress (case 4).

Cases 5 and 6 are hazards of the design, not of the rules. They belong in the plan's description of
the replay control.

Counterexamples
~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which the NAK-carrying flit's last word is in the deskew output register.
A word that leaves the scheduler in cycle ``c`` is on ``tx_data`` in cycle ``c+1``, and a word that
the replay control names in cycle ``c`` is on ``tx_data`` in cycle ``c+3``. Each case names its run
in ``make model-counterexamples``. ``tx_ready`` is high throughout.

Case 1: a flit started after the NAK (pipeline_no_r1_hold)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

This reproduces finding R1 of the design review, with the early hold taken out.

#. After reset nothing is outstanding. One of our idle flits reaches the device corrupted, and the
   device schedules NAK 0.
#. Cycle 0: the device's next flit, which passes its check, carries NAK 0. No flit is in progress.
#. Without the hold, flit 0 starts, and its word 0 leaves the scheduler in cycle 2.
#. Cycle 2: NAK 0 falls in ``o`` to ``n`` (flit 0), so a replay of flit 0 starts and waits for it.
#. Flit 0 is on ``tx_data`` in cycles 3 to 10, and the first replayed word would come in cycle 11.

A start in cycle 1, 2 or 3 gives the first replayed word in cycle 10, 11 or 12. The review gives 11
to 15. The model gives less because it has no stage between the scheduler and tx_out.

Bench case: the nak_replay run with a new-flit start in each of cycles 0 to 3. With the hold, no
word 0 of a new flit is on ``tx_data`` from cycle 2 until the replay has sent flit ``n``, and the
first replayed word is on ``tx_data`` by cycle 9 (6 planned) for the starts in cycles 1 to 3.

Case 2: an idle flit started in cycles 1 to 3 (pipeline_idle_not_held)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The specification holds only sequenced flits, so an idle flit can start after the NAK.

#. An idle flit leaves, then flit 0. The idle flit reaches the device corrupted, and the device
   schedules NAK 0. Flit 0 reaches it good afterwards.
#. Cycle 0: the device's flit with NAK 0 is in the deskew register. Word 7 of flit 0 is in the
   scheduler register, so no flit is in progress.
#. Cycles 1 and 2: sequenced starts are held. In cycle 2 the NAK event starts a replay of flit 0,
   and the scheduler starts an idle flit, whose word 0 leaves in cycle 3.
#. The replay waits for the idle flit, which is on ``tx_data`` in cycles 4 to 11. The first replayed
   word comes in cycle 12, past the bound of 9.

An idle start in cycle 1, 2 or 3 gives the first replayed word in cycle 10, 11 or 12.

Rule change: the hold applies to idle flits as well.

Bench case: a NAK for an outstanding flit with no flit in progress at cycle 0 while an idle flit is
due (``idle_enable`` 1, ``gen_enable`` 0 or every slot full, a credit return waiting), with the idle
start placed in each of cycles 1 to 3. No idle flit's word 0 is on ``tx_data`` from cycle 2 until
the replay has sent flit ``n``, and the first replayed word is on ``tx_data`` by cycle 9.

Case 3: an idle flit during a replay (pipeline_idle_in_replay)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The specification sends an idle flit whenever a sequenced flit cannot go, which includes a replay
waiting or in progress. Here ``t`` counts from the cycle in which word 0 of flit 0 leaves the
scheduler.

#. ``t`` = 0: flit 0 starts and stays outstanding.
#. ``t`` = 5: the replay timer expires. The replay control names word 0 of flit 0's slot in ``t`` =
   6, since the rest of flit 0 is on ``tx_data`` by ``t`` = 8.
#. ``t`` = 7: an idle flit is due, and the scheduler starts it, so its word 0 leaves in ``t`` = 8.
#. ``t`` = 8: the idle flit's word 0 and replayed word 0 (in the replay data register) are both due
   at tx_out for ``t`` = 9.

Rule change: no idle flit starts while a replay is waiting or in progress.

Bench case: a short ``REPLAY_TIMEOUT`` with the device holding back its ACK, ``idle_enable`` 1 and a
credit return waiting. Between the first and the last word of a replay no idle word is on
``tx_data``, and the eight words of every replayed flit are on consecutive cycles.

Case 4: a NAK that starts no replay keeps new flits held (pipeline_hold_kept)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The specification releases held flits only when the replay has sent flit ``n``, or in cycle 2 for a
failed check.

#. After reset nothing is outstanding, so ``e`` at the device is ``n+1``. One of our idle flits
   reaches the device corrupted, and the device schedules NAK ``e``.
#. Cycle 0: the device's next flit, which passes its check, carries that NAK.
#. Cycle 1: sequenced starts are held. Cycle 2: the check passes, so the hold is confirmed, and NAK
   ``n+1`` acknowledges everything and starts no replay.
#. From cycle 3 the start stays held, no replay is there to end, and with nothing outstanding the
   timer does not run. No sequenced flit starts again.

In the block the device answers any bad flit with NAK ``n+1`` once everything is acknowledged, for
example a corrupted idle flit or a corrupted duplicate. A NAK outside the window holds the same way.

Rule change: if the NAK starts no replay, new flits are released again in cycle 3, or at the end of
a replay in progress. The first held word 0 then leaves the scheduler in cycle 4.

Bench case: after every flit is acknowledged, the device model takes one of our idle flits as bad
and sends NAK ``n+1``. Nothing is replayed, ``NAK_IGNORED`` does not change, and the next sequenced
flit is on ``tx_data`` from cycle 5. The same with a NAK outside the window (the errors run), where
``NAK_IGNORED`` counts one.

Case 5: a new flit named before the replay has left (pipeline_replay_end_early)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

This is a hazard of the design, in which the replay is taken as ended once the replay control has
named its last word. Here ``t`` counts from the cycle in which word 0 of flit 0 leaves the
scheduler.

#. ``t`` = 5: the replay timer expires with flit 0 outstanding. The replay control names the words
   of flit 0 in ``t`` = 6 to 13.
#. ``t`` = 14: the replay control is idle, and the last replayed word is in the bank address
   register. The scheduler starts flit 1, whose word 0 leaves in ``t`` = 15.
#. ``t`` = 15: replayed word 7 is in the replay data register, so both words are due at tx_out for
   ``t`` = 16.

Adopted: a replay is in progress until its last word has left the bank address register. New and
held flits start from then on, and their word 0 is on ``tx_data`` in the cycle after the last
replayed word.

Bench case: a replay, by the timer and by a NAK, with ``gen_enable`` 1 and a slot free, so that a
new flit follows at once. The last replayed word and word 0 of the next flit are on ``tx_data`` in
consecutive cycles, both intact.

Case 6: a replay that ends in cycle 1 of a NAK (pipeline_hint_lost)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

This is a hazard of the design, in which the end of a replay releases every held start.

#. Flit 0 leaves and reaches the device corrupted, and the device schedules NAK 0. The replay timer
   expires, and the replay control names the words of flit 0.
#. Cycle 0: the device's flit with NAK 0 is in the deskew register while the replay control names
   the last replayed word.
#. Cycle 1: the start is held by the hint, and the last replayed word is in the bank address
   register, so the replay ends. Its end releases the hold.
#. Cycle 2: the NAK event requests a replay of flit 0, and in the same cycle a sequenced flit
   starts (its word 0 leaves in cycle 3), against the rule that no sequenced flit starts from cycle
   1 until the replay has sent flit ``n``.

Adopted: the end of a replay does not release a hold while a NAK hint is in the check register.

Bench case: a timer replay whose last word the replay control names in cycle 0 of a NAK, with
``gen_enable`` 1 and a slot free. No word 0 of a new flit is on ``tx_data`` from cycle 2 until the
NAK's replay has sent flit ``n``.

Case 7: a lost NAK without the replay timer (messages_no_timer)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The message model with the replay timer taken out fails its liveness property. At the end of the
trace the device has sent its NAK for flit 1 once, in a flit that failed our check, and flit 1 was
dropped. The device sends no second NAK until it accepts a flit in order, which needs flit 1, so
nothing can deliver flit 1. This is the case that the replay timer recovers.

Bench case: the faults run, with a dropped last flit of a burst and a lost NAK, each recovered by
the timer with one ``REPLAY_TIMEOUTS`` count.
