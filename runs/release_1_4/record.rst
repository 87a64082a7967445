Release 1.4 runs
================

Issue 22 reopened the RTL with five faults seen at the ports: an alignment run followed by a pause
was thrown away, the lanes could lock one alignment interval apart at 12 to 16 ns of skew, recovery
after a lane reset took up to three times the stated time, a repeat fault stopped and restarted the
replay timer, and a ``REPLAY_TIMEOUT`` written below the running count waited for the count to wrap.
A sixth fault came up while the timer's text was checked: a repeat request overwrote a NAK or timer
replay that was waiting, and that replay was lost. This pass carries the fixes from one synthesis.

Two runs made this release, both ``make signoff`` from synthesis to sign-off on 8 threads.

- ``rtl_fix_pass``: a clean clone of a3eb45f, the fixed RTL. It took 1 hour 45 minutes to GDS and
  2 hours 15 minutes in all, and detailed routing ended at 0 violations. Every part passed. The
  sign-off command failed ``rebuilt``, because the committed views were release 1.3's, and
  ``record``, because ``excepted_endpoints`` moved from 776 to 794 (2.3%). Commit 14250c4
  committed its views and renewed the figures of ``size``, ``routing`` and ``exceptions`` in
  ``runs/signoff.csv``.
- ``release_1_4``: a clean clone of 14250c4 beside the project's checkout, so that ``lock`` ran.
  It took 2 hours 20 minutes. Every part passed, ``make signoff`` exited 0, and the sign-off command
  ended as below. Every sign-off figure equals ``rtl_fix_pass``'s, which the layout of
  14250c4 and a3eb45f share, and its placement and tree databases have the same md5.
  ``signoff_checks.txt`` has the verdict of each check.

::

   SIGNOFF PASS lle: 30 passed; not applicable: frozen, antenna, levels, faults

.. image:: layout.png
   :width: 300

Cause and fix
-------------

- Settle time-out (item 1). The wait for the first word after the alignment run counted every
  cycle, so a pause of 23 slots or more threw the match away. It now counts only cycles in which
  some lane shows a word (d582e82).
- Pairing (items 2 and 3). After a lane reset the search drains every buffer, then each lane holds
  its next alignment word. When the early lanes had discarded their copy of word X in the drain
  and the late lane had not yet received its copy, the late lane held X and the early lanes X+1.
  At 16 ns of skew and 33 slots between alignment words, both pairings have the same spread, so no
  time-out can tell them apart. Each failed hold also drained again, about 300 cycles, and counted
  twice. The fix records each lane's lead at a match and keeps it across lane resets. A held word
  must then stay in step with every other lane's head by those leads, within 6 cycles, and a word
  out of step is dropped by its lane alone, without a new drain (e0c9d19).
- Lag after a drop. A first version gave each lane a limit of its wait plus 3 (d582e82). A lane
  that dropped a word had read nothing while it held, reached its next word late, and the early
  lanes timed out on it. The lanes' ages now come from the words behind each head, which each
  elastic buffer gives the deskew as its backlog (e0c9d19).
- Timing of the step check. At the floorplan of e0c9d19 the step check ran from the buffer heads
  through the lead adders to the read enables, -11.9 ps at SS with ideal clocks and no wires. It
  now ends in registers, so a lane drops a word and the lanes match one cycle later (a3eb45f).
  The floorplan then read +175.7 ps on the check and +213.8 ps on the read enables.
- Replay timer (items 4 and 5). The timer stops only for a replay, not for a repeat's copy, and
  fires when its count has reached or passed ``REPLAY_TIMEOUT`` (d582e82). A repeat no longer
  replaces a waiting replay request (efdd925).

Bench cases
-----------

Each fault has a case in the project's bench that fails on the RTL of 11b9423 and passes now. The
sign-off command allows twelve runs, so each case follows an existing test in its run.

.. list-table::
   :header-rows: 1

   * - case (run)
     - on 11b9423
     - now
   * - ``align_pause`` (``skew_fast,align_pause,hold_timeout``)
     - 0 of 8 flits captured after 1 alignment word and a pause of 30 slots
     - passes after power-up, a lane reset and a reset of all lanes
   * - ``lane_reset_skew`` (``reset_alone,lane_reset_skew``)
     - flit 14 captured with lane 3 from another slot, at the first reset
     - 144 lane resets at 16 and 12 ns, every flit right, worst recovery 312 cycles
   * - ``realign_recovery`` (``skew_slow,realign_recovery``)
     - 8 of 12 resets over 500 core cycles, worst 951
     - worst 304 cycles against 350
   * - ``replay_timer_repeat`` (``faults,replay_timer_repeat``)
     - timer replay 604 cycles after flit 0, time-out 425
     - 436 cycles, bound 442
   * - ``replay_timeout_lowered`` (``errors,replay_timeout_lowered``)
     - no replay within 4,000 ns of the write
     - replay 32 cycles after the write was sent, before its response

``hold_timeout`` was added for a mutant of a second draw (seed 2, number 97), which let a hold that
times out before the first match go on without a new drain. The five cases and ``hold_timeout`` run
from the bench branch's commits 24e9e3f to 3b91d8d, and the recovery bound follows the interface
specification in 9e4d59b.

Report lines
------------

From ``rtl_fix_pass``::

   Register trunk: 1 delay buffers taken out
   Early gates: 0 buffers added; late gates: 0 buffers taken out
   [INFO DRT-0199]   Number of violations = 0.
   ECO before: setup WNS 7.0 ps TNS 0.0 ps at WC, hold WNS 0.7 ps TNS 0.0 ps at BC
   ECO slew: 0 pins over before, 0 after, 0 drivers swapped
   PASS insertion/core_clk/SS: 298.0 ps at u_tx_gen.new_word[168]$_SDFF_PN0_/CLK, limit 350
   PASS skew/core_clk/SS: 58.6 ps, u_eb3.u_bank0.u_macro/rclk at 239.4 to u_tx_gen.new_word[168]$_SDFF_PN0_/CLK at 298.0, limit 80
   PASS insertion/core_clk/SS: 332.4 ps at u_capture.g_entry[0].g_slice[2].value[42]$_DFF_P_/CLK, limit 350   (global route)
   Scan shift passed: 16 chains, 10903 bits checked, 0 misses
   PASS arcs_agree: largest difference 0.00 ps on inputs (limit 0.5), 0.98 ps on outputs (limit 2.0); differing: 0   (SS model)
   PASS slack_agree_func: largest difference, hand-off / own (ps): setup 0.000 at , hold 0.000 at ; over 0.5 ps: 0
   SUMMARY SS: 20 macros, core_clk lead 3.5..29.6 ps, read setup +16.4 hold +145.6, input setup +77.5 hold +65.6 ps
   SUMMARY FF: 20 macros, core_clk lead -6.4..23.9 ps, read setup +287.6 hold +151.3, input setup +300.1 hold +12.9 ps

``worst_paths.txt`` has the worst path of each clock group in both modes at every corner.

Clocks
------

Routed, from the project's clock report. Insertion is the latest register or macro clock pin.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion SS / FF (ps)
     - skew SS / FF (ps)
     - mean SS / FF (ps)
   * - ``core_clk``
     - 298.0 / 215.8
     - 58.6 / 51.1
     - 269.0 / 188.6
   * - ``rx_clk0``
     - 89.4 / 61.1
     - 19.9 / 18.3
     - 83.8 / 55.7
   * - ``rx_clk1``
     - 94.4 / 63.7
     - 30.1 / 25.2
     - 88.7 / 57.4
   * - ``rx_clk2``
     - 80.5 / 52.6
     - 13.6 / 11.5
     - 77.1 / 49.5
   * - ``rx_clk3``
     - 87.2 / 57.8
     - 18.1 / 13.5
     - 84.4 / 55.7
   * - ``ring_clk``
     - 93.3 / 61.5
     - 6.9 / 8.0
     - 89.6 / 57.3

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``release_1_3``
     - ``rtl_fix_pass``
   * - synthesized cells
     - 53,650
     - 54,598
   * - setup WNS, func, SS / shift, SS
     - +10.9 / +294.7 ps
     - +7.0 / +186.6 ps
   * - hold WNS, FF
     - +4.7 ps
     - +0.7 ps
   * - ``core_clk`` insertion, SS (limit 350), routed / global route
     - 323.3 / 366.2 ps
     - 298.0 / 332.4 ps
   * - ``core_clk`` skew with macros, SS / FF (limit 80)
     - 57.5 / 52.2 ps
     - 58.6 / 51.1 ps
   * - port registers from the mean, transmit / capture, SS
     - -20.7 to +18.5 / -17.2 to +7.7 ps
     - -19.5 to +0.8 / -18.3 to +14.5 ps
   * - sign-off port skew, SS / TT / FF (limit 47.05)
     - 20.9 / 20.5 / 23.6 ps
     - 23.7 / 21.1 / 20.6 ps
   * - ``core_clk`` macro pins ahead of the mean, SS / FF
     - 10.2 to 23.2 / 0.6 to 15.4 ps
     - 3.5 to 29.6 / -6.4 to 23.9 ps
   * - clock-pin slew at TT (limit 60)
     - 58.3 ps
     - 39.4 ps
   * - worst data-pin slew (limit 320)
     - 277.7 ps
     - 287.2 ps
   * - hold cells, all / at macro inputs
     - 2,414 / 415
     - 2,484 (241.3 um2) / 417 (42.2 um2)
   * - static IR drop, VDD / VSS
     - 1.16 / 1.40%
     - 1.16 / 1.40%
   * - power, workload at SS
     - 142.4 mW
     - 142.4 mW
   * - cell and macro area
     - 24,387 um2 (54.1%)
     - 24,513 um2 (54.4%)
   * - routed wire
     - 739,993 um
     - 751,214 um
   * - timing models' output arcs, SS / TT / FF (limit 2)
     - 0.85 / 0.82 / 0.87 ps
     - 0.98 / 0.84 / 0.88 ps

What failed or went unchecked
-----------------------------

- Hold at FF is +0.7 ps, against +4.7 ps in release 1.3, on a path from ``u_rx_flit.check_word`` to
  ``u_tx_gen.crc_state``. It passes, but a top that times the block flat may read hold inside a
  block some picoseconds worse than the block alone.
- The default mutant draw on this RTL leaves the same three survivors as before. A third draw
  (seed 3) left ``select_repeat`` in ``lle_replay`` stuck at 1 while ``advance`` is low, which no
  case catches: no run combines a replay with ``tx_ready`` stalls and an exact counter check.
- A search that begins in the middle of the device's traffic before the first match, at more than
  about 10 ns of skew, can still pair alignment words one interval apart (interface
  specification, Realignment). No bench case runs it, since the block then fails every flit by
  design.
- ``bash tests/faults/flow_faults.sh`` was not run. Its patch ``scan_chain_clock.patch`` no longer
  applies to ``flow/scan_chains.tcl`` (since e169b07), so that flow fault is not shown failing.
