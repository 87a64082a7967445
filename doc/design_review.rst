Design review
=============

Two rounds of review of the plan, before design work, each found faults by working a concrete case
through it. R1 to R8 come from the first round and S1 to S5 from the second, whose fixes are
written into ``doc/interface.rst``. T1 comes from the review of a later change of the plan, the
lead of the macro clock pins, with figures from runs ``release_1_2`` and ``output_buffer_trial``. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 32 23

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - The transmitter is idle when the last word of a NAK-carrying flit is in the deskew register
       (cycle 0). New flits were stopped only in cycle 3, so a flit started in cycle 1, 2 or 3 went
       out first and the first replayed word came in cycle 11 to 15, over the 9-cycle bound.
     - serious
     - The raw NAK field of the last deskewed word holds flit starts from cycle 1, and cycle 2
       confirms the hold or releases it after a failed check. A held flit keeps its sequence number
       and follows the replay. "No flit in progress" means no word of a new flit has left the
       scheduler by cycle 0.
     - ``nak_replay`` (a start in each of cycles 0 to 3, an idle case and a false hint),
       replay pipeline model of ``make model``
   * - R2
     - With 16 ns of skew, ``rx_rst_n0`` alone in mid-traffic restarts lane 0 eleven words ahead of
       the others. The lockstep reads stay misaligned and every later flit fails its CRC. A read
       side that stalls past the early lane's slack does the same, and a Gray pointer that jumps
       to zero in reset can be sampled as a mixed value.
     - serious
     - Reset copies reach every domain and the far side ignores the crossing while its copy is
       asserted. The core copy of any lane reset, and any buffer overflow, flushes all four read
       sides, restarts the alignment search and marks the flit in progress bad. The read side
       never stalls.
     - ``reset_alone`` (each lane reset at 16 ns skew, as earliest and as latest lane),
       ``skew_fast``, ``skew_slow``. ``skew_slow`` also stops one lane while the others deliver,
       which overflows their buffers, and checks the recovery.
   * - R3
     - With the two-entry skid buffer full, ``cap_ready`` low for four cycles delayed the NAK
       decode to cycle 5 and the replay to cycle 10. A stall of about 18 cycles overflowed the
       early lane's elastic buffer.
     - moderate
     - The receive path and the DLP decode never wait for ``cap_ready``. ``capture_if`` drops and
       counts whole flits that it cannot take, and ``doc/interface.rst`` gives the longest
       ``cap_ready`` low without loss.
     - ``capture_stall`` (short and long stalls, one across a NAK)
   * - R4
     - 128 slots last 963.6 ns at full rate. A device that answers 960 ns after our flit leaves the
       pins, plus the block's own loop of 10 to 12 ns, keeps a slot about 970 ns, and throughput
       falls to 8.05 core cycles a flit.
     - moderate
     - The 960 ns is counted from a slot's replay write to its purge. The device model answers at
       the pins 960 ns less the measured internal loop. ``REPLAY_FLITS`` stays a sizing decision
       taken at first synthesis.
     - ``workload`` (``FIGURE tx_cycles_per_flit``, goal at most 8.0, no wait for a free slot)
   * - R5
     - Sign-off holds port-path registers within 47 ps (5% of the period) of the clock's mean
       arrival. A ``core_clk`` tree with 75 ps of skew and its edge registers 54 ps late meets the
       80 ps skew target and fails sign-off.
     - moderate
     - The tree balances the ``tx_out`` and ``capture_if`` registers to the mean with a 40 ps
       budget.
     - the project's clock-tree script (offset of each port group from the mean at every corner),
       sign-off check ``timing`` clocks
   * - R6
     - The locked size of 100,000 cells allows 1.5 times that in synthesis, so 150,000 logic cells
       would pass against an estimate of about 50,000.
     - moderate
     - Not adopted. Synthesis settings alone move the count by half, so the ceiling is twice the
       estimate. The planned size is corrected once the first synthesis has counted the cells.
     - sign-off check ``size`` (``logic_cells``) at first synthesis
   * - R7
     - ``clock_skew_ns`` and ``clock_latency_ns`` have no goal in the locked limits.
     - moderate
     - Not adopted. Those figures are a mean latency over one level's registers and leave out the
       macro clock pins. The project's script measures the largest insertion and the skew per
       domain with macro pins, at every corner, and ``make signoff`` fails on it.
     - the project's clock-tree script in ``make signoff``
   * - R8
     - The plan gave all south-edge ports 30% of the period, which for ``core_rst_n`` in ``func``
       fails the sdc check.
     - minor
     - Resets are asynchronous inputs, bounded by ``set_max_delay`` of at most 0.8 ns with
       ``set_false_path -hold``. The 30% applies to the scan ports only.
     - sign-off checks ``sdc`` and ``constrained``, ``signoff run --early`` in CI
   * - S1
     - A flush that loads a running lane's read pointer with its write pointer changes several bits
       of the Gray read pointer at once, and the lane's write side can sample a mixed value and
       take a wrong fill.
     - serious
     - A flush discards one entry per core cycle, and pointers are cleared only where both halves
       of the buffer are in reset.
     - assertion in ``lle_elastic_buffer`` that each Gray pointer changes at most one bit per
       cycle, its proof ``formal/elastic_buffer_gray.sby``, ``reset_alone``
   * - S2
     - A replayed flit was sent as stored, so it repeated the ACK, NAK and credit fields of its
       first transmission (a stale NAK, for one).
     - serious
     - Flits are stored with the dynamic DLP fields zero. As word 7 of every flit leaves, the
       current fields are inserted and the CRC and FEC corrected by their linear contribution.
     - ``errors`` (replayed flit 10 carries the current fields, not NAK 40, with a valid CRC)
   * - S3
     - A two-word skid buffer cannot drop a whole flit, so a long stall cut flits into parts on
       ``cap_data``.
     - moderate
     - A 16-word FIFO admits a flit at its word 0 only when 8 entries are free, and otherwise
       drops all eight words and counts the flit.
     - ``capture_stall`` (long stalls drop whole flits, never a part)
   * - S4
     - A lost last flit of a burst, or a lost NAK, leaves flits outstanding with nothing to start
       a replay, and the link stops.
     - serious
     - The replay timer starts a replay from the oldest outstanding flit after ``REPLAY_TIMEOUT``
       core cycles without progress.
     - ``faults`` (dropped last flit, lost NAK)
   * - S5
     - Reset copies asserted asynchronously into the running far domain, where they could clear
       some flops of a pipeline or handshake a cycle before others.
     - serious
     - Each copy is synchronized on the far clock for assertion and release, and the domain in
       reset delays the clearing of its half of each crossing until the far copy has asserted.
     - ``reset_alone``, ``reset_all`` (random start, each cycle of a transfer between clocks),
       sign-off check ``crossings``
   * - T1
     - The plan put the ``core_clk`` macro clock pins about 40 ps ahead of the register mean. In
       run ``output_buffer_trial`` the registers arrive from 274.1 to 339.5 ps at SS around a mean
       of 303.9 ps, so a macro pin more than 44.4 ps ahead takes the skew with macros past 80 ps.
       The routed pins spread over 34.5 ps, and a 40 ps mean lead puts the earliest 57 ps ahead,
       with 92.7 ps of skew.
     - moderate
     - The tree keeps the pins near 20 ps ahead on placement (routed from 7 ps behind to 27 ps
       ahead at SS), and the hold buffers of the repair meet the macros' hold, 74 cells (7.5 um2)
       for macro pins alone. With the 10% macro derate, read setup keeps +88 ps and input setup
       +182 ps at SS, on typical-only macro views.
     - ``make macro-timing`` (lead, slacks and hold cells by macro class, SS and FF), the clock
       report (skew with macro pins), run ``release_1_3``
