Masherbrum-LLE interface
========================

This note specifies what is seen at the ports and registers of ``lle_top``, fully enough to verify
the block from its pins. The plan (``doc/plan.rst``) gives the reasons for the sizes. Where two
requests can meet on one address or resource, the outcome is stated here, or we say that the order
is free.

Ports
-----

Every port is a scalar or a packed vector. Active-low resets end in ``_n``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - core clock, 941 ps
   * - ``core_rst_n``
     - in
     - async
     - core domain reset
   * - ``rx_clk0`` .. ``rx_clk3``
     - in
     -
     - recovered lane clocks, 999.7 ps nominal
   * - ``rx_rst_n0`` .. ``rx_rst_n3``
     - in
     - async
     - lane domain resets
   * - ``rx_data0`` .. ``rx_data3`` [63:0]
     - in
     - ``rx_clkN``
     - lane receive word
   * - ``rx_valid0`` .. ``rx_valid3``
     - in
     - ``rx_clkN``
     - lane word valid
   * - ``tx_data0`` .. ``tx_data3`` [63:0]
     - out
     - ``core_clk``
     - lane transmit word
   * - ``tx_valid``
     - out
     - ``core_clk``
     - transmit word valid, all four lanes
   * - ``tx_ready``
     - in
     - ``core_clk``
     - PHY takes the transmit word
   * - ``cap_data`` [255:0]
     - out
     - ``core_clk``
     - received flit word to the capture block
   * - ``cap_valid``
     - out
     - ``core_clk``
     - capture word valid
   * - ``cap_last``
     - out
     - ``core_clk``
     - last word of a flit
   * - ``cap_status`` [7:0]
     - out
     - ``core_clk``
     - flit status, valid with ``cap_last``
   * - ``cap_ready``
     - in
     - ``core_clk``
     - capture block takes the word
   * - ``ring_clk``
     - in
     -
     - register ring clock, 5 ns
   * - ``ring_rst_n``
     - in
     - async
     - ring domain reset
   * - ``ring_in_data`` [31:0]
     - in
     - ``ring_clk``
     - ring word from the previous station
   * - ``ring_in_valid``
     - in
     - ``ring_clk``
     - ring word valid
   * - ``ring_out_data`` [31:0]
     - out
     - ``ring_clk``
     - ring word to the next station
   * - ``ring_out_valid``
     - out
     - ``ring_clk``
     - ring word valid
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     -
     - bypasses synchronizers and reset synchronizers, 0 in functional mode
   * - ``scan_in`` [15:0]
     - in
     - per chain
     - scan chain inputs
   * - ``scan_out`` [15:0]
     - out
     - per chain
     - scan chain outputs, 0 until scan insertion

The block has one parameter, ``REPLAY_FLITS``, the number of replay slots (96 or 128, a multiple
of 32). It is 128. With 8-bit sequence numbers and a duplicate window of 128, more than 128
outstanding flits would make old replayed flits look like sequence errors, so 160 slots would need
wider sequence numbers.

Flits and words
---------------

A flit is 256 bytes carried as eight 256-bit words, word 0 first. Byte ``b`` of a flit is bits
``[8*(b%32)+7 : 8*(b%32)]`` of word ``b/32``. Bits ``[64N+63 : 64N]`` of a word travel on lane
``N``, both on ``rx_dataN`` and on ``tx_dataN``. ``cap_data`` carries the whole word in the same
order.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - bits of word 7
   * - 0 to 235
     - TLP area
     - [95:0] (bytes 224 to 235)
   * - 236 to 241
     - DLP
     - [143:96]
   * - 242 to 249
     - CRC
     - [207:144]
   * - 250 to 255
     - FEC
     - [255:208]

DLP
~~~

DLP bit ``d`` is bit ``96+d`` of word 7.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``idle``
     - 1 for an idle flit: no sequence number, never stored for replay, not counted in order
   * - 8:1
     - ``seq``
     - sequence number of a sequenced flit, 0 in an idle flit
   * - 9
     - ``ack_valid``
     - the ACK field is valid
   * - 17:10
     - ``ack_seq``
     - every flit up to and including this sequence number is received
   * - 18
     - ``nak_valid``
     - the NAK field is valid
   * - 26:19
     - ``nak_seq``
     - the receiver wants this sequence number and all later ones again
   * - 27
     - ``credit_valid``
     - the credit field is valid
   * - 29:28
     - ``credit_vc``
     - virtual channel of the credit return
   * - 37:30
     - ``credit_header``
     - header credits returned
   * - 47:38
     - ``credit_data``
     - data credits returned, in units of 16 bytes

Bits 0 to 8 are the static part of the DLP. Bits 9 to 47 are the dynamic part. Sequence numbers
are 8 bits and wrap from 255 to 0. All comparisons of sequence numbers are modulo 256.

CRC
~~~

The CRC is 64 bits with polynomial ``0x42F0E1EBA9EA3693`` (x^64 + x^62 + x^57 + ... + x + 1, the
ECMA-182 polynomial), not reflected. A 64-bit register starts at all ones. The message is bytes 0 to
241, the TLP area and the DLP, 1,936 bits. It is fed one bit at a time, word 0 first and within a
word bit 0 first. For each bit ``m``: ``feedback = crc[63] ^ m``, then
``crc = (crc << 1) ^ (feedback ? POLY : 0)``. After the 1,936 bits the register is the CRC.

The CRC field is sent in the order of the division. Register bit 63 is flit bit 1936 (bit 144 of
word 7), and register bit ``63-k`` is bit ``144+k`` of word 7. So the field continues the message.

- Fed on through the 64 field bits by the same rule, the register of a good flit ends at zero.
  Bits 0 to 1999 of a good flit form a codeword.
- The all-ones start is the same as a division from zero with bits 0 to 63 inverted. It makes the
  all-zero flit fail. It does not change which errors are detected, since two good flits still
  differ in bits 0 to 1999 by a multiple of the polynomial.
- The CRC alone detects every burst of 64 bits or less that touches bits 0 to 1999, including the
  bursts that run from the DLP into the CRC field. A 65-bit burst equal to the polynomial is missed.
- The CRC does not cover the FEC bytes. A burst that lies wholly in bits 2000 to 2047 changes only
  the received FEC bits, so the FEC check sees it.

By "every burst of 64 bits or less anywhere in the flit" we mean this split: the CRC check flags
every such burst that touches bits 0 to 1999, and the FEC check flags the rest.

FEC
~~~

The FEC is three interleaved cyclic codes, each with 16 check bits and generator polynomial
``0x1021`` (x^16 + x^12 + x^5 + 1). Byte ``b`` of the flit belongs to interleave ``(b % 32) % 3``,
so each word gives 11, 11 and 10 bytes to interleaves 0, 1 and 2. Each interleave has a 16-bit
register that starts at all ones and takes its bytes in ascending byte order, within a byte bit 0
first, with bytes 250 to 255 taken as zero and the CRC bytes at their transmitted value, by the same
rule as the CRC (``feedback = fec[15] ^ m``). Interleave ``i`` is bits ``[208+16i+15 : 208+16i]`` of
word 7.

The receiver computes both codes over the received flit in the same way. A CRC mismatch is a CRC
error. Feeding the received CRC field on after the message and testing the register for zero is the
same check. A nonzero FEC syndrome (the computed check bits differ from the received ones) is an FEC
error. FEC is checked, never corrected.

Both codes are linear over GF(2), so a change of the DLP's dynamic part changes the CRC and FEC by
a fixed linear function of that change. The transmitter uses this to insert current ACK, NAK and
credit fields into every flit as it leaves (see Transmit).

PRBS
~~~~

The payload comes from PRBS31, polynomial x^31 + x^28 + 1, in Fibonacci form: state ``s[30:0]``,
one step makes ``bit = s[30] ^ s[27]`` and ``s = {s[29:0], bit}``, and ``bit`` is the output. The
generator makes 256 steps per core cycle in the multi-bit-per-clock form of the reference on
pseudo-noise sequences (section "Series-parallel method for high-speed PN generation"), and output
bit ``k`` of a PRBS word is the output of step ``k`` of that cycle. The all-zero state is locked out
as in section "Avoiding the Zero State" of that reference: where all 31 bits are zero at the start
of a cycle, a 1 is forced into stage 0 (``s = 31'h1``) before the 256 steps. Writing ``PRBS_SEED``
and then setting ``CONTROL.prbs_load`` loads the state. The state advances only for words that carry
payload.

Receive
-------

Lanes and alignment
~~~~~~~~~~~~~~~~~~~

A lane word is taken at a rising edge of ``rx_clkN`` where ``rx_validN`` is 1 and the lane is out of
reset. The four lanes come from one transmitter, so they run at one frequency, within 300 ppm of
1.0 GHz, with up to 16 ns of skew between any two lanes.

The device sends the alignment word ``64'hB4A5_96C3_3C69_5A4B`` on all four lanes in the same word
slot, at least once after each of its resets and then at any time between flits. It is never part of
a flit. The block finds it on each lane, holds the early lanes until all four show it, and then
reads the four lanes in lockstep. An alignment word on all four lanes between flits keeps the lanes
aligned and is dropped. The block is aligned when ``STATUS.aligned`` is 1.

Realignment
~~~~~~~~~~~

Because the lanes are read in lockstep, a fault on one lane concerns all four. Each of these causes a
flush: every lane's read side discards its words one per core cycle until it shows an alignment
word, the block searches for alignment again, and the flit in progress is marked bad.

- The reset of any lane (``rx_rst_nN`` low).
- An elastic buffer overflow: a lane's buffer holds 30 words or more, or a lane dropped a word because
  its buffer was full.
- An alignment word on some lanes but not on all four in one read.

An alignment word on all four lanes inside a flit is no flush. It marks the flit in progress bad
(counted in ``RX_BAD``), and the lanes stay aligned with the next word taken as word 0.

The search has two steps. First every lane discards all its words, alignment words included, until
each holds 2 words or fewer, so that a lane that restarted empty after its reset is not left behind.
Then each lane discards words up to an alignment word and holds it, waiting for the others, for as
long as the rules below allow. When all four lanes hold an alignment word, each drops the rest of its run of
alignment words, and the lanes start in lockstep on the last word of the run. The wait for the
first word after the run counts only cycles in which some lane shows a word, so the device may pause
for any time after the run.

How long a lane holds depends on whether the lane leads are known:

- Until the leads are known, a lane holds its alignment word for at most 24 core cycles, and a
  hold that times out starts the search again from the first step.
- A match records each lane's lead, how many core cycles before the latest lane its alignment word
  arrived. Once the leads are known a held word must stay in step with every other lane: no other
  lane's head word, held or not, may be younger than the leads allow by more than 6 cycles. A
  lane whose word falls out of step has no partner for it and drops its run of alignment words,
  and the search goes on without the first step. A late lane that holds an alignment word whose
  early copies were discarded in the first step thus drops it at once, and the lanes pair on the
  next one. No hold lasts more than 24 cycles.
- The leads are kept across the reset of one, two or three lanes, since the skew of a running link
  does not change. They are forgotten after a core reset, after all four lanes were in reset at
  once, and after eight failed holds in a row. Each cycle in which some lane drops its word counts
  as one failed hold, except while a lane is in reset. The eighth failed hold also starts the
  search again from the first step.

The device keeps at least four flits between two alignment words, so that two alignment words are
never closer than twice the largest skew, and with the leads known the lanes cannot lock one
alignment interval apart. Without them, a search that begins in the middle of the device's traffic
can find a late lane's copy of an alignment word whose early copies went by, and the early lanes'
next alignment word then arrives as close in time as the right partner (17 ns against 16 ns at the
largest skew). The flits do not always tell the two pairings apart either: a device that repeats a
flit at the alignment interval, as with identical idle flits, gives the same words under both. So a
match made without known leads is checked by the timing of the lanes:

- When every lead of the match is 12 core cycles or less, the leads are known at once. A pairing
  one interval apart has a lead of 18 cycles or more.
- Otherwise the block measures the pairing once the lanes read in lockstep. Over the first 16 core
  cycles in lockstep it sums each lane's words in hand, the words that have arrived and were not
  yet read. Two lanes' words in hand differ by how many slots earlier one lane's copies arrive than
  the other's, up to 16 for a right pairing and 17 or more for a pairing one interval apart. If no
  two sums differ by more than 264, the leads are known.
- If two sums differ by more than 264, the block flushes, which ``REALIGNMENTS`` counts, and
  searches again from the first step, with the order of the lanes taken from the sums.
- While the check runs, a flit that fails goes to capture marked bad (status bit 4, with bits 0
  and 1 clear) and is counted in ``RX_BAD``, not as a CRC or FEC error. A flit that passes goes on
  as usual.
- A hold that times out without known leads gives the order of the lanes too, and the search
  starts again from the first step. By then every copy of the word has arrived, so each lane holds
  that word, holds the next one, or holds none because its copy went by.

One reading of the words in hand is off by up to a word. The core clock gains a whole slot on the
lane clocks every 17 cycles, so the 16 readings fall across the slot, and each sum comes within
about a word of 16 times the true difference. A pause of the device lowers the difference of a right
pairing and raises that of a wrong one, so it cannot turn one into the other.

The order says which lanes' copies arrive before which:

- After a check, the lanes whose sums lie more than 264 above another lane's were paired one
  interval early, and they come after all others. On each side the sums order the lanes whose sums
  differ by more than 16 (one word).
- After a time-out, the lanes whose leads lie within 17 cycles (16 ns) of the largest held the
  older word and come after all others. On each side the leads order the lanes, apart from lanes
  within one cycle of each other, and a lane that held no word comes after those that held the
  next one. The leads of one hold are off by up to a cycle, so at close to 16 ns of skew this
  order can be wrong. That costs time only, since the match that follows is checked as above.

With the order known, a lane drops an alignment word that arrived 3 or more cycles ago while some
lane that comes before it holds none, and the lanes pair on the next word. The match that follows
is checked as above, and a check that fails replaces the order. A hold that times out with the
order known shows that the lanes that held none came first. That is added to the order, and the
search starts again from the first step.

Recovery runs from the rise of the reset input to word 0 of the first good flit on ``cap_data``,
with an alignment word every four flits and up to 16 ns of skew:

.. list-table::
   :header-rows: 1

   * - reset
     - recovery
   * - ``rx_rst_nN`` of one to three lanes, leads known
     - up to about 350 core cycles
   * - ``core_rst_n``, or ``rx_rst_nN`` of all four lanes together
     - up to about 850 core cycles

Most of either is the first step. After a failed pairing check or a time-out one lane holds about
17 to 24 words, which it discards at the 6% by which the reads outrun the writes, so a search that
needs a second drain takes about 350 cycles more. Almost every search after a core reset or a
reset of all lanes needs one drain at most and ends within about 460 cycles.

An elastic buffer cannot underflow, since the read side reads only when every lane holds a word. A
lane that stops delivering shows as an overflow of the other lanes. A byte parity error read from a
buffer marks the flit bad and is counted, without a flush.

Flit check
~~~~~~~~~~

Each flit is checked for CRC and FEC. A flit that passes both is good. A good flit's DLP is used.
A flit that fails, or that a flush marked bad, is counted, passed to capture with its status, and
its DLP is ignored.

For a good sequenced flit with sequence number ``s`` and expected number ``e``:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``s == e``
     - accepted in order, ``e`` advances, a pending NAK is cleared
   * - ``s`` in ``e-128`` to ``e-1``
     - duplicate, counted, ``e`` unchanged
   * - otherwise
     - sequence error, counted, NAK for ``e`` scheduled
   * - bad flit (CRC, FEC or flush)
     - NAK for ``e`` scheduled

A NAK is sent once, in the next flit that leaves, and not again until a flit is accepted in order.
The ACK field of every transmitted flit is valid once any flit has been accepted, and carries
``e-1``.

The DLP of every good flit, sequenced, duplicate or idle, is used: its ACK and NAK act on the replay
buffer and its credit return adds to the available credits.

Capture link
~~~~~~~~~~~~

Every flit received while aligned goes to capture, good or not, unless it is dropped. A word moves
when ``cap_valid`` and ``cap_ready`` are both 1 at a rising edge of ``core_clk``. ``cap_valid`` and
the word hold until taken. ``cap_last`` marks word 7 and ``cap_status`` is valid with it (0 on the
other words).

.. list-table::
   :header-rows: 1

   * - ``cap_status`` bit
     - meaning
   * - 0
     - CRC error
   * - 1
     - FEC error
   * - 2
     - sequence error
   * - 3
     - duplicate
   * - 4
     - bad (flush, misalignment, a failure during a pairing check, or parity)
   * - 5
     - idle flit
   * - 6
     - one or more flits were dropped before this one
   * - 7
     - accepted in order

The receive side never waits for ``cap_ready``. The capture interface has a 16-word FIFO. A flit is
admitted at its word 0 only if 8 words of the FIFO are free, and otherwise all eight of its words
are dropped and counted in ``CAP_DROPS``. An admitted flit is always delivered whole.

Each cycle with ``cap_ready`` low leaves one more word waiting in the FIFO, and each cycle in which
no word arrives from the receive side takes one waiting word out. No flit is lost while at most 8
words are waiting. At full rate (a word every core cycle) no word is ever taken out, so the stalls
together may last 8 cycles. At the lanes' nominal rate about one core cycle in 17 has no arriving
word, so 8 stall cycles are made up in about 136 cycles. A longer stall drops whole flits and never
a part of one.

A flit cut short by a flush, or by an alignment word on all four lanes inside it, goes to capture
as the words received so far and then one zero word with ``cap_last`` and status bit 4, so
``cap_last`` can mark a word other than word 7 only on a bad flit.

With the FIFO empty and ``cap_ready`` high, a flit's last word is on ``cap_data`` exactly 3 core
cycles after it is in the deskew output register.

Transmit
--------

Words and handshake
~~~~~~~~~~~~~~~~~~~

A transmit word moves when ``tx_valid`` and ``tx_ready`` are both 1 at a rising edge of
``core_clk``. ``tx_valid`` and the word hold until taken. A flit's eight words leave in order, and
with ``tx_ready`` held high they leave on eight consecutive cycles. ``tx_valid`` is 0 between flits
when there is nothing to send.

A low ``tx_ready`` adds no cycle without a word, inside a flit or between flits. The word in flight
when ``tx_ready`` falls is kept in a skid register in front of the port registers, and every
transmit stage behind it waits, so a flit that is ready follows the previous flit's word 7 in the
next cycle. A replay that waits for a new or idle flit follows its word 7 after two cycles without a
word, fewer where ``tx_ready`` was low in them.

Flits
~~~~~

The transmitter sends a sequenced flit whenever ``CONTROL.gen_enable`` is 1, a replay slot is free,
no replay is waiting or in progress, and the flit limit is not reached. Otherwise, if
``CONTROL.idle_enable`` is 1, an ACK, NAK or credit return is waiting to go out, and no replay is
waiting or in progress, it sends an idle flit. An ACK is waiting once a flit has been accepted in
order since the dynamic fields were last taken (see Replay). A replay ends when its last word leaves
the bank address register, and the end of a replay never releases a NAK hold that was set after it
began. Sequenced flits get sequence numbers 0, 1, 2 and so on from reset.

TLP packing
~~~~~~~~~~~

Words 0 to 6 of a sequenced flit hold TLPs. A TLP takes one to seven whole words and never crosses a
flit. Templates are used in order from ``TEMPLATE_RANGE.first`` to ``TEMPLATE_RANGE.last``, then
from the first again. A template is 128 bits.

.. list-table::
   :header-rows: 1

   * - template bits
     - meaning
   * - 2:0
     - length ``L`` in words, 1 to 7 (0 is taken as 1)
   * - 4:3
     - virtual channel
   * - 127:5
     - the rest of the header, sent as written

A TLP's first word holds the template in bits [127:0] and PRBS bits [255:128] in bits [255:128].
Each further word of the TLP is a whole PRBS word. Words of the TLP area that hold no TLP, and TLP
bytes 224 to 235 of word 7, are zero.

At each word slot 0 to 6 that is not inside a TLP, the scheduler checks the next template's
credits: one header credit and ``2L-1`` data credits on its VC. If both are available and the TLP
fits in the slots left (``slot + L <= 7``), the TLP starts in this slot and its credits are consumed
in the same cycle. Otherwise the slot is zero, and the same template is tried again in the next slot
or flit. Templates are never skipped.

Credits
~~~~~~~

Each VC has an available header credit count (8 bits) and data credit count (12 bits), written by
the ring (``CREDIT_HEADER_VCn``, ``CREDIT_DATA_VCn``) and read back. A credit return from a good
received flit adds to the counts, saturating at the maximum.

.. list-table::
   :header-rows: 1

   * - case in one cycle
     - outcome
   * - check and consume
     - the check sees the count at the start of the cycle, and the count falls in the same cycle
   * - credit return and consume on one VC
     - the consume is checked against the old count, and the next count is old minus consume plus
       return
   * - ring write and consume on one VC
     - the ring write wins, and the consume of that cycle is lost from the count
   * - ring write and credit return on one VC
     - the ring write wins

The credit log holds, for each sequence number modulo 256, the header and data credits that the
flit's TLPs consumed on each VC. It is written once per sequenced flit, after its last TLP slot.

.. list-table::
   :header-rows: 1

   * - log bits
     - field
   * - 16v+3 : 16v
     - header credits consumed on VC ``v``
   * - 16v+15 : 16v+4
     - data credits consumed on VC ``v``

Replay
~~~~~~

Every sequenced flit is written into the next free replay slot as it is built, with its dynamic DLP
fields zero. It stays there until an ACK or NAK acknowledges it. A slot is never freed before the
flit in it is acknowledged.

Every flit that leaves (new, idle or replayed) takes the ACK, NAK and credit return fields that are
current in the cycle that its word 5 enters the port or skid register, two cycles before word 7
with ``tx_ready`` high and later while it is low. They are put into the dynamic part of the DLP of
word 7, and the CRC and FEC are corrected by their linear contribution. A NAK or credit return that
becomes pending after that cycle goes out in the next flit. A replayed flit therefore carries the
same TLPs, sequence number and static DLP as the first time, and current ACK, NAK and credit fields.

At full rate the 128 slots last 963.6 ns, and they cover an ACK round trip of 960 ns counted from a
flit's word 0 leaving the scheduler to the purge of its slot. The block's own part of that loop is
12 core cycles (11.3 ns): one from the scheduler to ``tx_data``, seven from ``rx_data`` to the
deskew output register with the lanes in step, and four for the check, the event, the purge and the
scheduler's view of the freed slot. Full rate therefore holds while the device's ACK-carrying word 7
arrives at ``rx_data`` at most 948.7 ns after our word 0 left ``tx_data``.

Outstanding flits run from the oldest unacknowledged sequence number ``o`` to the newest sent
``n``. ACK and NAK numbers in the DLP of a good received flit act as follows.

.. list-table::
   :header-rows: 1

   * - received
     - outcome
   * - ACK ``a`` with ``a`` in ``o-1`` to ``n``
     - flits up to ``a`` are acknowledged and their slots freed
   * - ACK outside that window
     - ignored and counted in ``ACK_IGNORED``
   * - NAK ``k`` with ``k`` in ``o`` to ``n``
     - flits before ``k`` are acknowledged, and a replay from ``k`` to ``n`` is started
   * - NAK ``k == n+1``
     - flits up to ``n`` are acknowledged, nothing is replayed
   * - NAK outside ``o`` to ``n+1``
     - ignored and counted in ``NAK_IGNORED``
   * - ACK and NAK in one flit
     - the ACK acts first, then the NAK
   * - NAK while a new flit is leaving
     - the replay starts after that flit's last word
   * - NAK while a replay is in progress
     - the flit being replayed finishes, then the replay starts again from ``k``
   * - ACK during a replay
     - the slots are freed, and the replay still sends every flit from its start number to ``n``;
       the device discards the duplicates

No new flit, sequenced or idle, starts from the cycle after the last word of a NAK-carrying flit is
in the deskew output register (cycle 0) until the replay has sent flit ``n``. If the flit then fails
its check, the hold ends after cycle 2, so a false hint delays a new flit by at most two cycles. If
it is good but its NAK starts no replay (a NAK of ``n+1`` or one outside the window), the hold ends
after cycle 3. A flit that was held keeps
its sequence number and goes out after the replay.

A new word reaches ``tx_data`` one core cycle after it leaves the scheduler, so a flit is in
progress at cycle 0 exactly when its word 0 is on ``tx_data`` by cycle 1. A flit that a drop entry
removes is in progress for its eight cycles as if it were sent, so a replay waits for it. With no
flit in progress and ``tx_ready`` high, the first replayed word is on ``tx_data`` at most 9 core
cycles after cycle 0. The planned figure is 6.

The replay timer (``REPLAY_TIMEOUT``, in core cycles, 0 for off) counts while flits are outstanding
and no replay is in progress. A repeat's copy is no replay, and the timer counts on through it. It
restarts when an ACK or NAK frees a slot and when a replay ends. When it reaches the set value, or
has passed it because a lower value was written, a replay from ``o`` to ``n`` starts and
``REPLAY_TIMEOUTS`` counts.
This recovers a lost last flit and a lost NAK.

Faults
~~~~~~

When ``CONTROL.fault_enable`` is 1, the fault unit reads the fault table in order from entry 0 to
entry ``FAULT_COUNT-1``, one entry ahead of the flit it applies to. An entry applies to the first
transmission of the sequenced flit whose sequence number it names, and then the next entry is read.
A replayed flit never takes a fault. Entries must be in transmission order, and an entry whose flit
has already left waits for that number to come round again, 256 flits later.

.. list-table::
   :header-rows: 1

   * - entry bits
     - field
   * - 15:0
     - ``pattern``, the corrupt mask is ``{pattern, pattern}`` on the chosen dword
   * - 18:16
     - ``dword``, dword of the word to corrupt
   * - 21:19
     - ``word``, word of the flit to corrupt
   * - 29:22
     - ``seq``, sequence number the entry applies to
   * - 31:30
     - ``action``: 0 corrupt, 1 drop, 2 repeat, 3 none

- Corrupt XORs the mask into the chosen dword as the word leaves, after the DLP fields are put in.
- Drop sends nothing for the flit. Its slot stays full until it is acknowledged.
- Repeat sends the flit a second time, two cycles after the first, as a replay of that one flit would:
  the same TLPs, sequence number and static DLP, with the dynamic fields current. A NAK or credit
  return goes out only once, in the first copy, so the second copy never returns credits twice.
  A replay that a NAK or the timer starts by the cycle that the first copy's word 7 enters the port
  or skid register takes the copy's place and sends that flit again. A replay started later follows
  the copy.
- None consumes the entry and does nothing.

Register ring
-------------

Packets
~~~~~~~

The ring carries packets of two words on consecutive ``ring_clk`` cycles, a header and a data word,
with ``ring_in_valid`` 1 on both.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 15:0
     - word address
   * - 19:16
     - status in a response: 0 done, 1 no such address, 2 core in reset
   * - 23:20
     - command: 1 write, 2 read, 9 write response, 10 read response
   * - 31:24
     - hop count

A request with a hop count of 0 is taken by this station. A request with any other hop count is
passed on with the count one lower, and a response is passed on unchanged. Every passed packet
leaves on ``ring_out`` in the same order, at least one cycle later. A taken request is answered by a
response from this station, with hop count 0, the request's address, and the read data or the
written data (0 for an address outside the map). The response is put on ``ring_out`` between passed
packets, in a cycle in which no passed word is waiting, so a stream of passed packets without a gap
holds it back until the stream ends. Passed packets behind it wait at most two cycles.

The ring master has at most one request outstanding to this station. A request that arrives while
the ring side's copy of the core reset is asserted gets a response with status 2 and is not
performed. That copy releases within 6 ``ring_clk`` cycles after ``core_rst_n`` rises, and a request
that arrives later is performed. A write that has already crossed to the core when
``core_rst_n`` falls can be performed although its response has status 2, so the master reads the
entry back after a status 2 write. A status 2 response carries the write data of a
write and 0 for a read. A packet with a command other than 1 or 2 is passed on unchanged, whatever its hop count. A
request with hop count 0 that arrives while one is still open is dropped.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word address
     - contents
   * - ``0x0000`` to ``0x00FF``
     - registers
   * - ``0x1000`` to ``0x13FF``
     - templates: template ``t`` word ``k`` at ``0x1000 + 4t + k``, bits ``[32k+31:32k]``
   * - ``0x2000`` to ``0x20FF``
     - fault table entry ``e`` at ``0x2000 + e``
   * - ``0x3000`` to ``0x31FF``
     - credit log: sequence number ``s`` word ``k`` at ``0x3000 + 2s + k``
   * - other
     - status 1, nothing written, data 0

Templates and credit log entries are wider than a ring word. A write to an even word address is held
in a staging register and a write to the odd address after it writes both halves into the macro at
once, with whatever the staging register holds (0 after reset). A read returns one half.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - ``0x00``
     - ``ID``
     - RO
     - ``32'h4C4C_4501``
   * - ``0x01``
     - ``CONTROL``
     - RW
     - [0] ``gen_enable``, [1] ``fault_enable``, [2] ``idle_enable``, [3] ``prbs_load`` (reads 0),
       [4] ``clear_counters`` (reads 0)
   * - ``0x02``
     - ``STATUS``
     - RO
     - [0] ``aligned``, [1] replay in progress, [2] replay buffer full, [3] flit limit reached,
       [7:4] lane in reset, [8] NAK pending (scheduled and not yet sent), [9] credit return
       pending
   * - ``0x03``
     - ``TEMPLATE_RANGE``
     - RW
     - [7:0] ``first``, [15:8] ``last``
   * - ``0x04``
     - ``FLIT_LIMIT``
     - RW
     - [15:0] sequenced flits to send, 0 for no limit
   * - ``0x05``
     - ``PRBS_SEED``
     - RW
     - [30:0]
   * - ``0x06``
     - ``REPLAY_TIMEOUT``
     - RW
     - [15:0] core cycles, 0 for off
   * - ``0x07``
     - ``FAULT_COUNT``
     - RW
     - [8:0] entries in use, 0 to 256
   * - ``0x08``
     - ``CREDIT_RETURN``
     - RW
     - [1:0] VC, [9:2] header, [19:10] data; a write sends it once; [31] still pending (RO)
   * - ``0x09``
     - ``SEQUENCE``
     - RO
     - [7:0] next sequence number, [15:8] oldest outstanding, [23:16] expected receive number
   * - ``0x10`` to ``0x13``
     - ``CREDIT_HEADER_VC0`` to ``VC3``
     - RW
     - [7:0] available header credits
   * - ``0x14`` to ``0x17``
     - ``CREDIT_DATA_VC0`` to ``VC3``
     - RW
     - [11:0] available data credits

Counters are 32 bits, read only, wrap, and clear on ``CONTROL.clear_counters`` and on core reset.
A count and a clear in the same cycle leave the counter at 0. A write to ``CREDIT_RETURN`` while a
return is still pending replaces it. The fault unit starts again from entry 0 when ``fault_enable``
rises. Templates run from ``first`` upwards modulo 256 to ``last``, so ``first`` above ``last`` wraps
through 255. Clearing ``gen_enable`` stops TLP starts at once. A TLP already started finishes, and
the slots after it in the flit in progress are zero. A rise of ``gen_enable`` from 0 to 1 starts the
templates again at ``first`` and the flit limit count again at 0, and the first sequenced flit
follows two cycles later. A write of 1 while ``gen_enable`` is 1 restarts nothing. The TLP area of an
idle flit is zero.

.. list-table::
   :header-rows: 1

   * - address
     - counter
     - counts
   * - ``0x20``
     - ``TX_FLITS``
     - sequenced flits sent the first time
   * - ``0x21``
     - ``TX_IDLE_FLITS``
     - idle flits sent
   * - ``0x22``
     - ``TX_REPLAYED_FLITS``
     - flits sent by a replay
   * - ``0x23``
     - ``REPLAYS``
     - replays started by a NAK
   * - ``0x24``
     - ``REPLAY_TIMEOUTS``
     - replays started by the timer, counted also when a NAK replaces the replay before it begins, so
       one replay can count here and in ``REPLAYS``
   * - ``0x25``
     - ``NAK_IGNORED``
     - NAKs outside the window
   * - ``0x26``
     - ``ACK_IGNORED``
     - ACKs outside the window
   * - ``0x27``
     - ``FAULTS_APPLIED``
     - fault entries applied, action 3 (none) included
   * - ``0x28``
     - ``TLPS_SENT``
     - TLPs started, also those of a flit that a drop entry removes, which ``TX_FLITS`` does not
       count
   * - ``0x29``
     - ``TX_NAKS``
     - NAKs sent
   * - ``0x30``
     - ``RX_FLITS``
     - flits received while aligned
   * - ``0x31``
     - ``RX_IN_ORDER``
     - flits accepted in order
   * - ``0x32``
     - ``RX_CRC_ERRORS``
     - CRC errors
   * - ``0x33``
     - ``RX_FEC_ERRORS``
     - FEC errors
   * - ``0x34``
     - ``RX_SEQUENCE_ERRORS``
     - sequence errors
   * - ``0x35``
     - ``RX_DUPLICATES``
     - duplicates
   * - ``0x36``
     - ``RX_BAD``
     - flits marked bad by a flush, a misalignment, a failure during a pairing check or a parity error
   * - ``0x37``
     - ``CAP_DROPS``
     - flits dropped at the capture FIFO
   * - ``0x38``
     - ``REALIGNMENTS``
     - flushes
   * - ``0x39``
     - ``OVERFLOWS``
     - elastic buffer overflows
   * - ``0x3A``
     - ``PARITY_ERRORS``
     - elastic buffer parity errors

Unlisted addresses below ``0x0100`` read 0 with status 0 and ignore writes.

Ring access to the macros
~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro has one port. The block's own use has priority, and a ring access takes the first cycle
in which the block does not use that macro. The transmitter reads templates only in word slots 0 to
6, and the fault unit and the credit log use their macros once per flit, so a ring access waits at
most 8 core cycles.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring write to a template that the block reads
     - the read sees the template before or after the write, never a mix of one half; the two halves
       of one template are separate writes, so a TLP built between them takes one new and one old
       half. Templates are changed with ``gen_enable`` at 0.
   * - ring write to a fault entry that the block reads
     - the fault unit takes the entry before or after the write, the order is free
   * - ring write to a credit log entry that the block writes
     - the later write wins, the order is free
   * - ring read of any macro during traffic
     - returns the value before or after a write in the same cycle, the order is free

Resets
------

Each domain has its own reset. A reset input may fall at any time. It is taken into its own domain at
once and released through a reset synchronizer, so the domain leaves reset on the second rising edge
of its clock after the input rises. A port's first transfer is then taken on the third rising edge
after the input rises. Words or packets offered earlier are ignored, and outputs stay idle.

The far half of each crossing is cleared as well. Each other domain sees a synchronized copy of the
reset, which asserts and releases on its own clock, and ignores the crossing while the copy is
asserted. The domain in reset holds its half of every crossing for long enough that the far side has
seen the copy before the pointers or handshake signals are cleared.

.. list-table::
   :header-rows: 1

   * - reset
     - alone it does
     - minimum length
   * - ``core_rst_n``
     - clears all core logic, counters and registers; lanes stop writing and clear their write
       pointers; the ring station answers requests with status 2
     - 32 ``core_clk`` cycles, with ``core_clk``, every ``rx_clkN`` and ``ring_clk`` running
   * - ``rx_rst_nN``
     - clears lane ``N`` and its elastic buffer; flushes all four read sides and marks the flit in
       progress bad; transmit and the ring keep running
     - 16 ``rx_clkN`` cycles and 16 ``core_clk`` cycles, both clocks running
   * - ``ring_rst_n``
     - clears the ring station; the core keeps running and a ring access in progress in the core
       completes and is discarded
     - 4 ``ring_clk`` cycles, with ``ring_clk`` and ``core_clk`` running

All resets together at their minimum length, from any state, leave the block idle with sequence
numbers at 0, and the block realigns when the device sends alignment words.

Scan and test
-------------

``scan_en`` and ``test_mode`` are 0 in functional use. In ``test_mode`` the synchronizers and reset
synchronizers are bypassed so that scan controls every flop. Scan has 16 chains by clock domain:
``scan_in[0..10]`` on ``core_clk``, ``scan_in[11..14]`` on ``rx_clk0`` to ``rx_clk3`` and
``scan_in[15]`` on ``ring_clk``, each ending at ``scan_out`` of the same index.
