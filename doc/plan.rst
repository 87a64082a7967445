Masherbrum-LLE design plan
==========================

Masherbrum-LLE is the link-layer retry and flow-control exerciser of one x4 port of a PCIe 6.0 and
CXL 3 protocol tester. It takes four PIPE lanes of 64 bits, each on its own recovered clock, deskews
them into 256-bit words on ``core_clk``, checks and parses every 256-byte flit and streams the flits
east to the capture block. In the other direction it builds flits from header templates and a PRBS
payload, keeps every unacknowledged flit for replay, replays from a NAKed sequence number and
applies the faults listed in a fault table. A register ring on its own clock programs it and reads
its counters.

The block is one flat level, ``lle``, with top module ``lle_top``, built in ASAP7 on M1 to M7. The
tester carries four of them. What is seen at the ports and registers is specified in
``doc/interface.rst``. This note gives the units, the sizes and margins with their derivations, the
clocking, the floorplan and the sign-off approach.

Units and pipeline
------------------

Core logic moves one 256-bit word per core cycle, so a flit takes eight cycles and full rate is one
flit per eight core cycles in each direction. Every unit is one module ``lle_<unit>`` in its own
file. Macros, clock gates and synchronizers sit behind the wrappers ``lle_sram_256x128``,
``lle_sram_256x64``, ``lle_sram_256x32``, ``lle_sram_2clk_32x46``, ``lle_clock_gate``, ``lle_sync``
and ``lle_reset_sync``, and every macro is the instance ``u_macro`` of its wrapper.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 26 34

   * - unit
     - instance
     - clock
     - macros
     - work
   * - ``lane_rx``
     - ``u_lane0`` .. ``u_lane3``
     - ``rx_clkN``
     -
     - registers the lane word at the pin, marks the alignment word, writes the elastic buffer and
       owns its write pointer
   * - ``elastic_buffer``
     - ``u_eb0`` .. ``u_eb3``
     - ``rx_clkN``, ``core_clk``
     - two ``fakeregfile_32x46``, ``u_ebN.u_bank0`` (bits 45:0) and ``u_ebN.u_bank1`` (bits 91:46)
     - 32 entries of 92 bits, 6-bit binary and Gray pointers, a Gray synchronizer each way
   * - ``deskew``
     - ``u_deskew``
     - ``core_clk``
     -
     - alignment search, then reads all four buffers in the same cycle, never stalls; its output
       register is cycle 0 of the replay bound
   * - ``rx_flit``
     - ``u_rx_flit``
     - ``core_clk``
     -
     - word count, CRC and FEC per word, DLP decode, receive sequence state, flit status
   * - ``capture_if``
     - ``u_capture``
     - ``core_clk``
     -
     - 16-word FIFO, whole-flit admission and drop, output registers on ``cap_*``
   * - ``tx_gen``
     - ``u_tx_gen``
     - ``core_clk``
     - two ``fakeram_256x64``, ``u_tx_gen.u_template_low`` (bits 63:0) and
       ``u_tx_gen.u_template_high`` (bits 127:64)
     - flit scheduler, TLP packing, credit check, sequence numbers, CRC and FEC with the dynamic
       DLP zero, write into replay
   * - ``prbs``
     - ``u_prbs``
     - ``core_clk``
     -
     - 256 PRBS31 bits per cycle
   * - ``credit``
     - ``u_credit``
     - ``core_clk``
     - one ``fakeram_256x64``, ``u_credit.u_log``
     - available header and data credits of VC0 to VC3, one-cycle check and consume, credit log
   * - ``replay``
     - ``u_replay``
     - ``core_clk``
     - eight ``fakeram_256x128``, ``u_replay.g_bank[b].u_low`` (bits 127:0) and
       ``u_replay.g_bank[b].u_high`` (bits 255:128), b = 0 to 3
     - slot ring, ACK purge, NAK and timer replay, bank select
   * - ``fault``
     - ``u_fault``
     - ``core_clk``
     - one ``fakeram7_256x32``, ``u_fault.u_table``
     - fault table read one entry ahead, corrupt, drop or repeat
   * - ``tx_out``
     - ``u_tx_out``
     - ``core_clk``
     -
     - new or replayed word, dynamic DLP insertion with its CRC and FEC correction, fault mask,
       output registers at the pins, one-word skid for ``tx_ready``
   * - ``ring_station``
     - ``u_ring``
     - ``ring_clk``
     -
     - two-word ring packets, pass or take, request and response handshake to the core
   * - ``regs``
     - ``u_regs``
     - ``core_clk``
     -
     - registers, counters, ring access to the template, fault and credit log macros

The reset synchronizers are ``u_core_reset_sync``, ``u_ring_reset_sync`` and
``u_lane_reset_sync0`` to ``u_lane_reset_sync3`` in ``lle_top``.

Receive path
~~~~~~~~~~~~

Each lane word is registered at the pin on its own ``rx_clkN`` and written into that lane's
elastic buffer with its alignment flag and byte parity. The write pointer reaches the core through
a two-stage Gray synchronizer. The deskew finds the alignment word on all four lanes, then reads
the four buffers together whenever every lane holds a word, which gives one 256-bit word in its
output register. ``rx_flit`` accumulates CRC and FEC over the eight words and in word 7 decodes the
DLP. It updates the expected sequence number, hands ACK, NAK and credit returns to the transmit
side, and passes every word with the flit status to ``capture_if``, whose output register drives
``cap_data``. The receive side never waits for ``cap_ready``.

Transmit path
~~~~~~~~~~~~~

``tx_gen`` starts a flit when a replay slot is free and nothing holds it. At each word slot 0 to 6
it checks the prefetched template's credits, starts the TLP and consumes the credits in the same
cycle, and fills TLP words with PRBS payload. Each word is written into the flit's replay slot and
passed to ``tx_out``, with the CRC and FEC computed over the flit with the dynamic DLP fields zero.
As word 7 leaves, ``tx_out`` puts in the current ACK, NAK and credit return fields and corrects the
CRC and FEC by their linear contribution, then applies the fault mask. A replay reads the slots
from the NAKed sequence number through the same ``tx_out`` registers.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - organisation
   * - elastic buffers
     - ``fakeregfile_32x46``
     - 8
     - 6.08 x 16.8
     - two per lane side by side, 92 bits an entry
   * - replay
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - REPLAY_FLITS / 32 banks of two macros, 32 flits of eight words a bank
   * - templates
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - 256 templates of 128 bits
   * - credit log
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42.0
     - one entry per sequence number modulo 256
   * - fault table
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - entries in sequence order

The platform's fakeregfile model has wrong ports and its fakeram model ORs writes, so the project
keeps its own behavioural models in ``rtl/macros/``. All four macros have only a typical Liberty
view. Every timing figure through a macro is therefore an estimate, and sign-off derates them by
10%.

Sizes and margins
-----------------

Outline
~~~~~~~

The outline is a rectangle of width two thirds of its height, sized so that cells and macros fill
52% of the core. With cell area ``C``, macro area ``M`` and utilization ``u``:

.. math::

   A = (C + M) / u, \qquad H = \sqrt{1.5 A}, \qquad W = 2H/3

The macro area follows from the table above: 8 x 1,404.5 + 3 x 702.2 + 351.1 + 8 x 102.1 =
14,511 um2. The plan's cell estimate is 6,300 um2. Then A = 20,800 / 0.52 = 40,000 um2, H = 244.9 um
and W = 163.3 um for the core. We start from a die of 165 x 248 um, which leaves a little room for
the core margin. The outline is recomputed from the first synthesis of the full design and then
becomes the goal on ``die_area_um2``.

.. list-table::
   :header-rows: 1

   * - figure
     - plan estimate
     - first synthesis
   * - cell area (um2)
     - 6,300
     - 8,992 (7,819 before the scan flop swap)
   * - macro area (um2)
     - 14,511
     - 14,511
   * - core area at 52% (um2)
     - 40,000
     - 45,525 (51.6%)
   * - core height x width (um)
     - 244.9 x 163.3
     - 261.9 x 173.8
   * - die (um)
     - 165 x 248
     - 176.0 x 264.1

The first synthesis of the full design at 128 replay slots gave 53,517 instances, 20 of them
macros, with 3,193 buffers and ties among them, so about 50,300 logic cells, against the planned
50,000 instances and 20 SRAMs. Of the accepted replay depths only 96 and 128 suit 8-bit sequence
numbers (see Replay depth), and 96 would save only the bank muxes and two macros, so
``REPLAY_FLITS`` stays 128. The scan flop swap (9,879 flops to SDFH in release 1.4) adds about 1,170 um2 of cell
area, so the outline is sized on the swapped netlist. These figures come from the placement run of
commit 1291417, recorded in ``runs/trial_placement``.

Elastic buffer depth
~~~~~~~~~~~~~~~~~~~~

The four lanes come from one transmitter, so they run at one frequency within 300 ppm of 1.0 GHz,
and the skew between them stays fixed between alignment words. The ppm only sets the ratio of write
and read rates. The read side runs on ``core_clk`` at 1.0627 GHz and the lanes write at most
1.0003 GHz, so the reads are faster by at least 6.2%. The deskew reads only when every lane holds a
word, which leaves about one core cycle in 17 without a read (0.941 / 0.9997 = 0.941 words per core
cycle), and no buffer builds up from the ppm.

Depth is set by the skew. In lockstep the early lane holds its words until the late lane's matching
word is seen at the read side. We count the early lane's words at that moment, at 16 ns of skew.

.. list-table::
   :header-rows: 1

   * - item
     - words
   * - skew, 16 ns at 999.7 ps, one more for the phase of the two clocks
     - 17
   * - late lane's write and Gray pointer register, one ``rx_clk`` cycle
     - 1
   * - late lane's pointer through two synchronizer stages, up to 3 core edges (2.8 ns)
     - 3
   * - word being read
     - 1
   * - early lane occupancy
     - 22
   * - as the read side counts it (its write pointer copy is 4 words old)
     - 18
   * - as the write side counts it (its read pointer copy is up to 4 words old)
     - 26

The read side flags an overflow at a count of 30. The write side drops a word only at a count of 32
and then marks the next word it writes, which the read side also takes as an overflow. The write
side is the nearer limit, 6 words above its worst normal count, so the buffers take
about 22 ns of skew before a flush. The mark sits two entries below full so that a lane that the
deskew holds is caught by the read side's count at about the time its write side would start to
drop. Both sides' pointer copies only lag, so neither count is ever low.

The alignment search holds an early lane's alignment word at the head of its buffer. The late
lane's word can be seen up to 16 ns plus one cycle of each clock later, about 19 core cycles. A lane
held from the moment its alignment word is seen reaches a count of 32 at its write side about 27 ns
later, 28 core cycles. The deskew therefore discards a held alignment word that no other lane has
matched after 24 core cycles and goes on searching. Without this time-out, a lane reset of the
earliest lane loses that lane's copy of the next alignment word, the three other lanes hold theirs
until they overflow, and a healthy link counts OVERFLOWS.

A limit of 24 cycles cannot tell which lane is late. Alignment words may come every 33 slots, and at
16 ns of skew a late lane that holds word X waits 16 cycles for early lanes holding X+1, which is as
long as it waits for their copies of X. So each match records every lane's lead on the latest lane,
and from then on a held word must stay in step with the heads of the other lanes by those leads. A
late lane whose partner copies went by in the drain drops its word at once, and the lanes pair on
X+1. The skew of a running link does not change, so the leads are kept across lane resets, and the
search after a lane reset drains the buffers once. A lane that drops a word has read nothing while
it held, so it reaches its next alignment word late. Its age is therefore taken from its backlog,
the words behind its head, and not from the cycle the word reached the head.

The leads are unknown after a core reset and after a reset of all four lanes, and a search then
often begins in the middle of the device's traffic. The two pairings differ by 1 ns at the largest
skew, less than the leads of one match resolve. The flits cannot separate them in general either,
since a device that repeats a flit at the alignment interval, as identical idle flits do, gives the
same words under both pairings. A match without leads is therefore kept at once only when all its
leads are 12 cycles or less, where a pairing one interval apart has 18 or more.

Any other match is measured in lockstep. Each lane reads one word per read, so the words a lane has
in hand, its backlog and head, exceed another lane's by the slots between their copies of a word:
16 or fewer for a right pairing, 17 or more one interval apart. A single reading has an error of a
word. The 941 ps core clock gains a slot on the lanes every 17 cycles, so over 16 cycles the
readings fall across the slot, and their sum resolves the difference to a fraction of a word. Each
lane's sum takes a 10-bit adder, and the compares sit in two register stages after it. The match
is kept when no two sums differ by more than 264 (16.5 words), and otherwise the lanes realign.

A wide sum, or a hold that times out, gives the order of the lanes: which lanes' copies come before
which. After a wide sum the lanes more than 16.5 words above another were paired an interval early
and come last. After a time-out the order rests on the leads of that hold and can be wrong at
close to 16 ns, which costs a drain but no wrong lock, since the next match is measured too. In the
next search a lane gives up a word that a lane before it does not hold within 3 cycles, since that
lane's copy went by. It gives up early because each cycle a lane holds adds a word to its backlog
and a cycle to the other lanes' wait for its next word, and with 17 cycles of skew their 24-cycle
limit leaves 7. The order after a time-out is worked out from the lead registers in two register
stages and loaded three cycles later, while the drain runs, which keeps it off the critical paths
of the deskew.

A time-out leaves one lane with a backlog of about 24 words, which only a drain removes, at the
6% by which the reads outrun the writes. That is about 350 cycles, and it is why a search after a
core reset needs up to about 850 cycles where one drain takes about 460.

A lane held in reset shows no word, so the other lanes drop each alignment word they hold. Those
drops do not count as failed holds, and the leads survive a lane reset of any length. The
interface specification, Realignment, gives the rule as built.

Replay depth
~~~~~~~~~~~~

At full rate 128 slots last 128 x 8 x 0.941 = 963.6 ns. We count the 960 ns ACK round trip from a
slot's first write to its purge, so it includes the block's own part of the loop as well as the
device's.

.. list-table::
   :header-rows: 1

   * - part of the loop
     - estimate
   * - word 0 written into the slot to word 7 at the ``tx_data`` pins, 7 core cycles
     - 6.6 ns
   * - device, our word 7 leaving to its ACK-carrying word 7 at ``rx_data`` (testbench device)
     - 940 to 948 ns
   * - ``rx_data`` pin to the deskew output register (lane register, buffer write and Gray
       pointer, two synchronizer stages, buffer read), 1 ``rx_clk`` and 4 core cycles
     - 4.8 ns
   * - cycles 1 to 3, check, event and purge
     - 2.8 ns
   * - freed slot seen by the scheduler for its next word 0
     - 0.9 ns
   * - slot lifetime
     - 955.1 to 963.1 ns

Against 963.6 ns this leaves 0.5 ns at the device's slowest answer. The device sends one flit per
8 ns and we send one per 7.53 ns, so its answer slides across the whole 8 ns window and the worst
phase does occur. Any further cycle in the block's part of the loop (15.1 ns here) therefore costs
throughput, and the workload run measures it. The loop holds with the lanes in step. Lane skew adds
to the device's part, because the ACK is read when the latest lane delivers word 7.

We keep 128 slots for three reasons.

- 128 is the smallest multiple of a bank (32 flits) that outlasts the 960 ns loop. 96 slots last
  only 722.7 ns.
- With 8-bit sequence numbers, at most 128 outstanding flits keep every replayed flit inside the
  receiver's duplicate range of ``e-128`` to ``e-1``. With 160 slots a timer replay can send flits
  more than 128 behind the device's expected number, which its receive rules count as sequence
  errors and answer with a NAK.
- 160 slots would last 1,204.5 ns for two more 256x128 macros (2,809 um2, about 7% of the
  outline), but only after the sequence number rule above is changed. They stay the fallback if
  the workload run shows waits for a free slot.

``REPLAY_FLITS`` stays a parameter (96, 128 or 160) and every value must elaborate.

NAK to replay
~~~~~~~~~~~~~

The bound is 9 core cycles from the deskew output register holding the last word of a NAK-carrying
flit (cycle 0) to the first replayed word at the ``tx_data`` pins, with no flit in progress. No flit
is in progress when no word of a new flit has left the scheduler by cycle 0. The plan uses 6 cycles
and keeps 3 for repeater stages that placement may need between the centre band, the replay banks
and the west edge.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - cycle
     - register
     - work
   * - 0
     - deskew output
     - last word of the NAK-carrying flit, whose raw ``nak_valid`` bit holds flit starts
   * - 1
     - rx_flit check
     - CRC remainder, FEC syndrome and DLP fields of word 7, and no new flit starts
   * - 2
     - rx_flit event
     - a good flit's NAK and sequence number go to replay, and a failed check releases the hold
   * - 3
     - replay control
     - NAK against the window, start slot, bank and word address. A NAK that starts no replay
       releases the hold.
   * - 4
     - bank address
     - address and chip enable at the bank's macros
   * - 5
     - replay data
     - macro output through the bank select into one register
   * - 6
     - tx_out
     - output registers, first replayed word at the pins

The CRC result exists only in cycle 1, so the hold must start from the raw field (design review
R1). Without it a flit started in cycles 1 to 3 reaches the pins first and the replay follows its
eighth word, in cycle 11 or later. The hold applies to idle flits as well as sequenced ones,
because an idle flit started in cycle 1 or 2 delays the replay in the same way, and an ACK is
usually waiting then. A false hint (a NAK field in a flit that fails its check) costs a new flit at
most two cycles. A held flit keeps its sequence number and goes out after the replay.

The replay read and its bank select fit one cycle because the bank select register drives only the
mux beside the macros. The macro's clock to output is 218 ps, 240 ps with the 10% derate. From the
941 ps period we take 30 ps of uncertainty and about 25 ps of setup, which leaves about 650 ps for
the bank mux and the wire to the replay data register, and over 500 ps after clock skew.

Credit loop
~~~~~~~~~~~

Back-to-back TLP issue allows one cycle for the per-VC credit check and consume, so nothing in that
loop can be pipelined. Each VC keeps one register of available credits per type, not a limit and a
counter. The template for the next slot is prefetched, so its length ``L`` and VC are registers at
the start of the cycle. The issue cycle then needs one compare and one subtract per type: the
header count against 1 and the 12-bit data count against ``2L-1``, and the same two values
subtracted for the write-back. A credit return for the same VC adds in that write-back with
saturation and is seen by the check of the next cycle. A ring write of a count takes precedence
over both. A 12-bit compare, a 12-bit three-input sum with saturation and the write-back mux make
about 15 gate levels, inside the 20 to 25 that fit in 941 ps at SS.

Capture FIFO
~~~~~~~~~~~~

``capture_if`` has a FIFO of 16 words behind its output register. A flit is admitted at its word 0
only when 8 entries are free, so an admitted flit always has room for all eight words and is never
cut. A flit that is not admitted is dropped whole and counted. 16 entries hold one flit in the FIFO
while the next is admitted.

Each entry is written through four clock gates, one per 64-bit quarter of ``cap_data``, with the
last and status bits on the gate of bits 127 to 64. A quarter's registers stand by its quarter of
the east-edge pins, so no gated clock net spans the whole edge. With one gate per entry, each gate
drove 265 registers over about 200 um, and those registers set ``core_clk`` skew at 106.6 ps in run
``fourth_pass``. The output registers are gated the same way, with the enable ``!reset_n || emit``
on all four gates. Their one gate of run ``release_1_0`` brought the capture port registers in up
to 72.8 ps before the mean.

Let ``F`` be the FIFO occupancy. It rises by one in each cycle in which a word arrives and the
output register cannot move, and falls by one in each cycle in which no word arrives and the output
moves. A flit is lost only when ``F`` exceeds 8 at a word 0.

- From an empty FIFO, ``cap_ready`` may stay low for 8 cycles without loss. A stall of 9 cycles
  loses a flit at some phases.
- At one word every core cycle there is no cycle without a word, so ``F`` never falls, and the low
  cycles of separate stalls add up. Once 8 cycles of stall are held, one more low cycle loses a
  flit, however long ``cap_ready`` was high in between.
- At the lanes' fastest rate (0.941 words per core cycle) one cycle in 17 has no word, and 8 held
  words drain in about 136 core cycles with ``cap_ready`` high.

A small model of the FIFO (two stalls of 8 cycles with 8, 16, 64 and 200 cycles high between them,
at one word per cycle) dropped flits in every case, and at the lanes' fastest rate it needed 136
cycles high between stalls of 8.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func period
     - shift period
     - setup / hold uncertainty
   * - ``core_clk``
     - chip PLL, 1.0625 GHz
     - 941 ps
     - 10 ns
     - 30 / 8 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - PHY, 1.0 GHz +-300 ppm
     - 999.7 ps
     - 10 ns
     - 30 / 8 ps
   * - ``ring_clk``
     - register ring
     - 5.0 ns
     - 10 ns
     - 150 / 8 ps

The 941 ps period is the 1.0625 GHz period rounded down, and 999.7 ps is the fastest lane clock.
All six clocks are asynchronous to each other in both modes, and the shift SDC creates the same six
clocks on the same ports. Gated clocks keep their master's name.

Resets
~~~~~~

Each domain has its own active-low reset: ``core_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3`` and
``ring_rst_n``. It goes through ``lle_reset_sync``, which asserts at once and releases on the
second rising edge of the domain's clock. Every other flop of the domain uses the synchronizer's
output as a synchronous reset, so every flop can be a scan flop, and a single edge clears every
pipeline stage. No pipeline needs to be flushed by clocking.

Every other domain that shares a crossing with the reset domain gets a copy of the reset through an
``lle_sync`` on its own clock. The copy asserts and releases synchronously, at most 3 periods of the
far clock after the reset input changes (up to one period to the first edge, one more to the
second stage, and one more where the first stage resolves late). No copy asserts asynchronously into running logic.
The far side ignores the crossing while its copy is asserted.

The domain in reset clears its own logic at once but holds its half of every crossing (its Gray
pointers and its side of the ring handshake) for a fixed number of its own cycles, longer than the
far copy takes to assert, and only then clears it. The far side therefore never samples a pointer
or a handshake that jumps during reset. A pointer is cleared only where both of its halves are in
reset. A running lane's read pointer is never loaded. A flush discards one entry per core cycle
instead, so every Gray pointer changes by at most one bit per cycle.

The checks of a minimum length ``L`` are these. The domain's held half is cleared at the ``H``-th
own edge after the input falls, no earlier than ``(H-1)`` own periods. It must be cleared later
than the far copy asserts. The cleared value crosses in at most 3 far periods, and must arrive
before the far copy releases, which happens no earlier than ``L`` plus one far period.

.. list-table::
   :header-rows: 1
   :widths: 12 34 16 38

   * - reset
     - alone it does
     - minimum length
     - why it is enough
   * - ``core_rst_n``
     - clears all core logic, counters and registers. The lanes stop writing and clear their write
       pointers on their copies. The ring station answers with status 2.
     - 32 ``core_clk`` cycles (30.1 ns), all clocks running
     - The slowest far copy is the ring's, 3 x 5.0 = 15.0 ns. The core holds its read pointers and
       its ring handshake half for 18 cycles (at least 16.0 ns), so it clears them by 16.9 ns. The
       ring sees the cleared half by 16.9 + 15.0 = 31.9 ns, and its copy releases no earlier than
       30.1 + 5.0 = 35.1 ns. The lanes see the cleared read pointers by 19.9 ns and release no
       earlier than 31.1 ns.
   * - ``rx_rst_nN``
     - clears lane ``N`` and its buffer's write side. The core's copy flushes all four read sides,
       clears lane ``N``'s read pointer and marks the flit in progress bad. Transmit and the ring
       keep running.
     - 16 ``rx_clkN`` and 16 ``core_clk`` cycles, both clocks running
     - The core copy asserts within 3 x 0.941 = 2.8 ns. The lane holds its write pointer for 4
       cycles (at least 3.0 ns), clears it by 4.0 ns, and the core sees it by 6.8 ns. The core
       clears lane ``N``'s read pointer by 3.8 ns, and the lane sees it by 6.8 ns. The core copy
       and the lane's own reset release no earlier than 16.9 ns. Giving the length in both
       clocks keeps these margins where either clock runs slower than in ``func``.
   * - ``ring_rst_n``
     - clears the ring station. The core keeps running, and a ring access in progress in the core
       completes and its response is discarded.
     - 4 ``ring_clk`` cycles (20 ns), ``ring_clk`` and ``core_clk`` running
     - The core copy asserts within 2.8 ns, and the core returns its response half to idle by
       3.8 ns. The ring station holds its request half for 2 cycles (at least 5.0 ns) and clears it
       by 10 ns. The core sees it by 12.8 ns. An access in progress waits at most 8 core cycles for
       its macro and ends by about 13.2 ns. The core copy releases no earlier than 20.9 ns, and the
       ring station leaves reset no earlier than 25 ns, by which time it has seen the idle response
       half for over 6 ns.

A port takes its first transfer on the third rising edge of its clock after its reset input rises.
The ring station's copy of ``core_rst_n`` can release as early as 5 ns after ``core_rst_n`` rises,
which is sooner than the 16 core cycles (15.1 ns) after the core's own release during which
``doc/interface.rst`` answers ring requests with status 2. The ring station therefore stretches its
copy by three ``ring_clk`` cycles, so status 2 lasts at least 20 ns after the rise.

When all resets are applied together, the same holds because each domain clears its own half in
reset and each far side is itself in reset. The block comes out idle with sequence numbers at 0 and
realigns on the device's alignment words.

Modes
~~~~~

The modes are ``func`` (the main mode) and ``shift`` (scan shift at 100 MHz). ``scan_en`` drives the
SE pin of every ``lle_clock_gate``, so a gated clock runs during shift. In ``test_mode`` every
``lle_sync`` and ``lle_reset_sync`` passes its input straight through, so scan controls the far side
of every crossing and the reset ports reach the synchronous resets directly. Both inputs are held by
case analysis in the sign-off SDC of each mode.

Flit format, codes and PRBS
---------------------------

The flit layout, the DLP fields and the exact rules of the codes are in ``doc/interface.rst``. In
short, a flit is eight 256-bit words with 236 bytes of TLP, 6 bytes of DLP, 8 bytes of CRC and 6
bytes of FEC, the DLP in word 7, and bits ``[64N+63:64N]`` of every word on lane ``N``.

- CRC: 64 bits, polynomial ``0x42F0E1EBA9EA3693`` (the ECMA-182 polynomial), not reflected, start
  value all ones, over the TLP area and DLP. The field is sent in the order of the division, so the
  CRC alone detects every burst of up to 64 bits in the flit's first 2,000 bits.
- FEC: three interleaved 16-bit cyclic codes with generator ``0x1021`` (x^16 + x^12 + x^5 + 1),
  checked and never corrected.
- Both codes are linear, so the transmitter stores flits with the dynamic DLP zero and adds the
  CRC and FEC contribution of the current ACK, NAK and credit fields as word 7 leaves. That
  contribution is a fixed XOR matrix of the 39 dynamic bits, computed one cycle ahead from
  registered fields.
- Per word the CRC and FEC update is one constant XOR matrix of the 256 data bits and the register,
  about 9 levels of 2-input XOR.

The payload is PRBS31, polynomial x^31 + x^28 + 1, in Fibonacci form. We generate 256 bits per
core cycle in the multi-bit-per-clock form described in the reference "Analysis of Different
Pseudo Noise Sequences", section "Series-parallel method for high-speed PN generation". One step
of the register is a linear map ``A`` over GF(2). The next state after 256 steps is ``A^256`` times
the state, and output bit ``k`` is the feedback tap pair applied to ``A^k`` times the state. Both
are constant matrices, so each of the 31 next-state bits and 256 output bits is an XOR of at most
31 state bits, 5 levels deep. Output bit ``k`` over successive cycles is the sequence taken every
256th bit, which for a maximal-length sequence and a power of two is the same sequence at another
phase, as the reference's method uses.

The all-zero state is locked out as in section "Avoiding the Zero State" of the same reference,
where a NOR of the stages forces a 1 into the feedback input. We decode all 31 bits zero at the
start of a cycle and force the state to ``31'h1`` (a 1 in stage 0, the input stage) before the 256
steps. A nonzero state never reaches zero, so only a zero seed needs this.

Floorplan
---------

The die is about 165 um wide and 248 um high. Both PHY directions enter on the west edge in lane
order, lane 0 at the north, the capture link leaves on the east edge and the ring enters on the
north edge.

- A lane strip about 30 um wide runs down the west edge in four bands of 62 um. Each band holds its
  131 pins, its receive and transmit registers, its own small ``rx_clkN`` tree and its two
  elastic-buffer macros, stacked (33.6 um) with pins facing east (MY), so that the read side and
  the Gray synchronizers stay within a few microns of the macros.
- The replay banks split by bit, not by bank. Every bank's ``u_low`` macro (bits 127:0, lanes 0
  and 1) sits in a group against the north edge beside the lane strip, and every ``u_high`` macro
  (bits 255:128, lanes 2 and 3) in the same group against the south edge. Each group is two
  face-to-face pairs, MY then R0, each sharing a channel of about 15 um for its data, the bank mux
  and hold buffers. A group is 84 um high and about 97 um wide.
- Rows under 14 um beside a macro get no taps, so macros are placed flush with each other, with
  channels of at least 15 um, or with gaps that the macro halos empty of rows. The column macros
  stand 2.16 um apart (eight rows), since abutted macros there broke M4 spacing at their bit 0
  pins.
- The centre band between the two groups, about 80 um high, holds ``rx_flit``, ``tx_gen``,
  ``credit``, replay control and ``fault``. The template, credit-log and fault-table macros sit at
  its east end in R0, one above the other, with pins facing the transmit generator.
- A column along the east edge holds ``capture_if`` and its output registers. ``ring_station`` and
  ``regs`` sit in the north-east corner under the ring pins, east of the north replay group.
- The top reserves a third of the M7 tracks. M7 is blocked in six evenly spaced vertical stripes
  covering 58.7 um of the 176 um width (916 of 2,750 tracks at 64 nm), and signal routing and
  straps use the rest.
- The power grid uses M1 and M2 rails, M5 straps over every macro to reach its M4 supply pins, M6,
  and M7 straps that are the block's supply pins. Static IR drop stays within 2% of 0.63 V
  (12.6 mV) per rail at SS, with 3 mW per 256x128 macro and 1 mW per smaller macro (36 mW of macros
  in all).
- The M7 straps come in 14 VDD and VSS pairs, one on each side of every reserved stripe, one over
  the elastic-buffer macros and one at the east edge, so that no cell lies more than about 8 um
  from a pair. The register files have a grid of their own with M5 straps at 1 um and M6 straps
  joined to the pair above them.

The macros block M1 to M4 only, so the 256-bit replay data, the Gray pointers and the ring pins
above the north group cross the macros on M5 to M7.

Clock trees
-----------

- ``core_clk`` enters at the middle of the south edge and runs up a channel of the south group to a
  root at the die centre. Wire RC is estimated on M5, and the tree uses LVT and SLVT buffers to stay
  within 350 ps of insertion and 80 ps of skew, macros included.
- The tree is built from ``BUFx12f_ASAP7_75t_SL`` with balanced levels, so that the registers
  behind the 73 clock gates (about 5,400 of the 8,800 on ``core_clk``) come level with the free
  ones.
- The macros' clock pins are disconnected before CTS. Afterwards each gets a ``BUFx12f`` of its
  own at the pin, fed from the net two levels above the nearest leaf buffer. Hung straight on leaf
  nets, the pins came up to 99 ps late with 190 ps of slew. Taking the feed one level lower
  instead loaded a branch net and made its registers 9 ps later.
- The skew limit counts the macro pins, so a pin more than 20 ps ahead of the register mean on
  placement gets up to two buffers in front of its own. Routed, the ``core_clk`` macro pins stand
  3.5 to 29.6 ps ahead of the mean at SS, and from 6.4 ps behind to 23.9 ps ahead at FF (run
  ``rtl_fix_pass``).
- We first planned the ``core_clk`` macro pins about 40 ps ahead, to cover most of the macros'
  50 ps input hold. We do not aim for that lead. With the registers spread as routed, a macro pin
  more than 51.0 ps ahead at SS (52.8 ps at FF) takes the skew past 80 ps, and the routed macro
  pins spread over 26.1 ps at SS. Centred on a 40 ps lead, the earliest pin would stand about
  53 ps ahead and the skew would reach about 82 ps at SS. The hold buffers of the repair cover the
  macros' hold instead. The table gives the macro timing report's figures, with
  the macros' 10% derate, on typical-only macro views, so each slack through a macro is an
  estimate.

.. list-table:: ``core_clk`` macros, routed
   :header-rows: 1

   * - figure
     - ``rtl_fix_pass``
   * - macro pins ahead of the register mean, SS / FF
     - 3.5 to 29.6 / -6.4 to 23.9 ps
   * - largest lead within 80 ps of skew, SS / FF
     - 51.0 / 52.8 ps
   * - worst read path setup, SS
     - +16.4 ps
   * - worst read path hold, FF
     - +151.3 ps
   * - worst input path setup, SS
     - +77.5 ps
   * - worst input path hold, FF
     - +15.2 ps
   * - hold cells in the fan-in of the inputs, of which for macro pins alone
     - 141 (14.0 um2), 88 (8.8 um2)

- A lead would give the read paths and the input hold more margin, and take the same from the
  input setup and the read hold. Every one of these is met without it, and the block's worst
  ``core_clk`` setup paths run between ``tx_gen`` registers through no macro. The 88 hold cells
  that serve these macro pins alone are 3.5% of the block's 2,484. The lane-side write clocks are
  not part of this choice. Their macro pins stand 6.7 to 24.4 ps ahead of their lane's registers
  at SS, and 226 hold cells (23.0 um2) serve their inputs alone, on paths with over 579 ps of
  setup slack.
- The tree builder left the leaf buffers of the capture slices beside their clock gate, up to
  32 um from their registers. A leaf buffer more than 10 um from the centre of its registers is
  moved there. After that, a leaf net whose registers span more than 60 um is cut in groups of
  40 um, each with a copy of the leaf buffer fed from the same net.
- Leaves far from their branch buffer, in the channel west of the south macro group and in the
  west corners, come late. A leaf whose registers arrive more than 15 ps after the clock's mean
  gets, with the other late leaves of its branch, a buffer of its own fed one or two levels higher
  and placed beside the cell it skips.
- The tree builder delays the register tree, the registers behind no clock gate, with a chain of
  delay buffers ahead of its root to meet its latest gated branch. The chain loses a buffer at a
  time while the register tree's mean stays within 12 ps of the gated registers' mean, since the
  later steps can delay a gate but not the whole register tree. On the placement of release 1.3
  two of four came out, and on that of release 1.4 one.
- The tree builder balances each gated branch with delay buffers in steps of one buffer, which
  left the registers of some capture slices up to 30 ps before or after the mean. A gate more than
  12 ps early gets up to three buffers in front of its clock pin, at the gate, each kept only
  while its registers stay before the mean, because the gated slice nets read slower routed than
  on placement. A gate more than 12 ps late whose clock pin is the only load of a delay buffer is
  fed from ahead of that buffer.
- We judge trees on global-route parasitics. On run ``fourth_pass`` they read skew within 2 ps of
  the routed figure, on run ``release_1_0`` 12 ps low, and insertion 30 to 37 ps high on both.
  Placement parasitics had misjudged the clock gates that runs ``third_pass`` and ``fourth_pass``
  moved up the tree by up to 46 ps. The buffers in front of gate and macro pins drive one pin a
  few microns away, so their delay does not depend on the estimate.
- The registers on port paths (``tx_out`` at the west edge, ``capture_if`` at the east edge) are
  the leaves farthest from the root. Sign-off holds them within 5% of the period (47 ps) of the
  clock's mean arrival at every corner, and we budget 40 ps.
- The four ``rx_clkN`` trees stay small and shallow inside their bands, so that lane inputs meet
  hold against the pin (40 ps minimum input delay) with few delay cells.
- Clock gates are ``lle_clock_gate`` around ``ICGx1_ASAP7_75t_L``, with SE from ``scan_en``.

Scan
----

Full scan with 16 chains by domain: chains 0 to 10 on ``core_clk``, chains 11 to 14 on ``rx_clk0``
to ``rx_clk3`` and chain 15 on ``ring_clk``, each from ``scan_in`` to ``scan_out`` of the same
index. No chain mixes clocks, and none ends on a synchronizer's first stage. The reset synchronizers
use flops with asynchronous clear and are left out of the chains. The scan ports stand in the RTL
from the start, with the outputs tied low until insertion. Scan shift is timed at 100 MHz in the
``shift`` mode, and a shift simulation of the project's own passes a pattern through every chain.

- Synthesis maps every flop to ``DFFHQNx*``, and ``flow/scan.tcl`` swaps each for the ``SDFHx*``
  of its drive and flavour on the synthesis database (9,879 flops in release 1.4).
- ``flow/scan_chains.tcl`` stitches the chains after global placement. It finds each flop's domain
  by tracing its clock back through the clock gates and cuts ``core_clk`` into 11 chains of 805 or
  806 flops. The lane chains have 177 flops and the ring chain 306. A port buffer stands at each
  scan pin.
- A chain visits the flops of one clock gate together, and the ungated flops in tiles of at most
  64. The groups west of the chain's middle run up from ``scan_in`` and the others back down to
  ``scan_out``, each group as a serpentine over its own area. A hop between two gates crosses two
  branches of the tree and needed about one hold buffer, even at a micron. Ordered by location
  alone, run ``fourth_pass`` had 6,778 hold buffers, about 5,970 of them on scan hops.
- ``SDFH`` has only ``QN``, so every stage inverts. The chain list in ``scan_chains.txt`` gives
  each flop's chain and position, and the shift simulation takes its expectation from it.
- A synchronizer's first stage is found by tracing its D back, not by name, since a 6-bit
  synchronizer flattens to ``stage[0..11]``. There are 60 first stages in 20 synchronizers.

Sign-off
--------

The block signs off as one level, ``lle``, with ``signoff/lle.toml`` including the locked
``signoff/lle.limits.toml``, modes ``func`` and ``shift``, corners SS, TT and FF. We do not
partition. 50,000 instances and 20 macros route flat in about two hours, and the natural cut at the
elastic buffers would put ``core_clk`` across every boundary.

- CI runs ``signoff run --only lock,design,bench,coverage,mutants`` and ``signoff run --early``
  on the placed database, with the flow through global placement and scan stitching and the
  project's floorplan and scan-chain checks.
- ``make signoff`` rebuilds from a clean checkout to GDS and runs the whole command and the
  project's own scripts. The design is signed off when one such run gives SIGNOFF PASS and those
  scripts pass.
- The flow repairs timing after the tree and at global route with 55 ps of setup and 15 ps of
  hold margin. After detailed routing, the ECO stage mends what is left by swapping cells
  between the L, R and SL flavours, which share one layout, so that no wire moves. Extraction
  (``flow/extract.tcl``), the choice of swaps (``flow/eco.tcl``) and the swaps themselves
  (``flow/eco_apply.tcl``) each run in a session of their own, since a database written after
  extraction or after the resizer's trials had lost routed wires. A swap is made only where
  outline and pin shapes match. The same stage steps the driver of any pin still over its slew or
  capacitance limit to a faster flavour.
- The command's clock figures are a mean latency over registers alone. The project's own scripts
  measure the largest insertion and the skew per domain with macro clock pins included, and the
  port-group offset from the mean, at every corner. ``make macro-timing`` reports each macro clock
  pin's lead and the macros' read and input path slacks at SS and FF. It judges no limit, and
  fails where a corner, a section or a path cannot be read.
- They also measure what the command does not: the skew and delay of every bit of the eight Gray
  pointer buses at both corners (at most 150 ps bit to bit and 800 ps a bit), the SLVT share (at
  most 35% of instances), outline and utilization, pin sides, the M7 reservation, the scan chains,
  a four-state simulation after reset, and flat timing.
- The testbench shows the NAK-to-replay bound (at most 9 cycles) and full-rate throughput (8 core
  cycles a flit each way) on RTL and on the routed netlist. These are the goals of the limits file.
- Figures through the macros rest on typical-only views and are estimates.

Model checking
--------------

.. include:: model_checking.rst
