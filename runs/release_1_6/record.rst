Release 1.6 runs
================

Issue 29 reopened the deskew's check of a pairing made without lane leads. A match whose leads
exceeded 12 cycles was kept once its first whole flit passed CRC and FEC. A device that repeats a
flit at the alignment interval, as a run of identical idle flits does, gives the same words under a
pairing one interval apart, so that flit passed, the wrong leads were kept and every later flit
with new content failed. This pass carries the fix from one synthesis.

Runs, each ``make signoff`` from synthesis on 8 threads on a clean clone beside the project's
checkout:

- ``fill_trial``: a clean clone of 4f0f746, the new check. It read -0.9 ps at global route on
  ``u_deskew.in_step``, against +22.7 ps on the same path in ``pairing_check_pass``, with
  ``step_fault[1]`` and ``step_fault[0]`` at +10.9 and +16.5 ps. It was stopped in detailed routing
  once the next run had passed the tree stage.
- ``fill_check``: a clean clone of 4c54097, the check with the step compare reordered. It took 2
  hours to GDS and 2 hours 33 minutes in all. Detailed routing ended at 0 violations, and the
  ECO's four swaps took setup at SS from -3.6 to +5.5 ps. ``make own-checks``, ``make
  scan-shift``, ``make views`` and ``make macro-timing`` passed. The sign-off command failed
  ``clocks`` on the clock-pin slew at TT, and ``rebuilt`` and ``record`` against release 1.5's
  views and figures.
- Commit 93b655a adds that run's views, renews four recorded figures with ``signoff run --record
  --only size,placement,routing,exceptions`` (synthesized cells 1.7% more, cell area 3.2% more,
  wire 2.4% less, excepted endpoints 784) and lists the slew as pending. The sign-off command on
  the same layout with 93b655a checked out gave the verdict below.

::

   SIGNOFF OPEN lle (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, levels, faults

.. image:: layout.png
   :width: 300

Cause and fix
-------------

- The first flit cannot judge a pairing. Under a pairing one interval apart each late lane gives
  the words of the device flit one interval earlier. Where those equal the current flit's words, as
  with identical idle flits, the assembled flit is the device's and passes. No check of content can
  tell the pairings apart on such flits.
- The check now uses the lanes' timing in lockstep. Each lane gives up one word per read, so the
  words a lane holds (backlog plus head) exceed another lane's by the slots between their copies of
  a word: up to 16 for a right pairing and 17 or more one interval apart. The deskew sums each
  lane's words in hand over the first 16 cycles in lockstep, during which the 941 ps core clock
  slips a whole slot against the lane clocks, and keeps the pairing when no two sums differ by more
  than 264. A wider sum flushes and searches again with the lane order from the sums (4f0f746).
- The lane order after a failed check comes from the sums, which separate the sides exactly. After
  a time-out it still comes from the leads of one hold and can be wrong near 16 ns, which now costs
  only a drain, since the next match is measured too. A failed check always sets the order in use.
- The step check path. In ``fill_trial`` the added logic moved the deskew's placement, and the path from
  the elastic buffer macros through the hold flags into the step compare lost its margin. The step
  check now makes both compares, against the other lane's age and against its backlog, and the
  hold flags choose at the end. A yosys equivalence run of ``lle_deskew`` against the previous
  version proved all 643 compare points and failed on 4 when the hold flags were left out of the
  new mux (4c54097).

Bench cases
-----------

The issue's input has two cases, each 33 resets at the phases of the 33-slot interval with lane 2
16 ns late, one alignment word every four flits, ``CONTROL`` 0 and identical idle flits until 850
core cycles after the reset input's rise, then 12 sequenced flits that must reach capture as sent.
Two more cases came from scratch changes that the bench did not catch.

.. list-table::
   :header-rows: 1

   * - case (run)
     - on 1338beb or on the scratch change
     - on 4c54097
   * - ``identical_idle_core_sweep`` (``reset_alone,lane_reset_skew,...``)
     - 15 of 33 resets wrong on 1338beb, every sequenced flit with ``cap_status`` 03
     - 0 of 33 wrong, 396 of 396 sequenced flits good, worst recovery 416 cycles
   * - ``identical_idle_lanes_sweep`` (``skew_fast,...``)
     - 16 of 33 resets wrong on 1338beb
     - 0 of 33 wrong, worst recovery 418 cycles
   * - ``narrow_match_error`` (``errors,replay_timeout_lowered,...``)
     - with every match measured, the failed first flit is marked bad (10) and not a CRC error (01)
     - passes
   * - ``pairing_order_within_side`` (``faults,replay_timer_repeat,...``)
     - without the order within a side, lane 0 holds until it times out and 40 device flits are lost
     - passes

The other recovery figures are as in release 1.5: 312, 237 and 313 cycles in ``lane_reset_skew``,
304 in ``realign_recovery``, 416 and 419 in the core and all-lane sweeps, 454 with two late lanes,
66 in ``long_lane_reset_sweep`` and 798, 795 and 791 in the order sweeps. Across the bench a right
pairing's sums differ by 257 at most and a wrong one's by 271 at least.

Function on 004a8c0 with the final bench: bench, coverage (100% of lines, 99.8% of branches) and
mutants (29 of 30 and 19 of 20, the two survivors argued in the README) pass. The twelve runs take
about 34 s of simulation. ``make bench-faults`` passed 9 of 9 and ``make four-state`` passed. CI
on a clean clone of be52a94 with an empty HOME passed 7 of 7 in 22 minutes, beside this run's
sign-off parts. The gate-level runs of the sign-off command on ``fill_check``'s netlists passed
every bench run.

Report lines
------------

From ``fill_check``::

   Long leaf nets: 2 split, 2 buffers added
   Register trunk: 0 delay buffers taken out
   [INFO DRT-0199]   Number of violations = 0.
   ECO before: setup WNS -3.6 ps TNS -6.5 ps at WC, hold WNS 5.7 ps TNS 0.0 ps at BC
   ECO after: setup WNS 5.5 ps TNS 0.0 ps at WC, hold WNS 5.7 ps TNS 0.0 ps at BC
   ECO done: 4 cells swapped
   PASS insertion/core_clk/SS: 296.1 ps at u_tx_gen.crc_state[3]$_SDFF_PP1_/CLK, limit 350
   PASS skew/core_clk/SS: 48.9 ps, u_replay.g_bank[3].u_high.u_macro/clk at 247.2 to u_tx_gen.crc_state[3]$_SDFF_PP1_/CLK at 296.1, limit 80
   PASS insertion/core_clk/SS: 328.6 ps at u_capture.g_entry[0].g_slice[2].value[1]$_DFF_P_/CLK, limit 350   (global route)
   NOTE slew: neither SDC sets set_max_transition -clock_path, so no clock-path slew is judged; largest register or macro clock-pin slew 76.5 ps at SS, 71.6 ps at FF, 72.5 ps at TT
   Scan shift passed: 16 chains, 11053 bits checked, 0 misses
   SUMMARY SS: 20 macros, core_clk lead 7.5..23.8 ps, read setup +97.8 hold +139.2, input setup +122.2 hold +61.8 ps
   SUMMARY hold cells: 419 (42.50 um2) in the fan-in of macro inputs, of 2454 (239.02 um2) in the block

From the sign-off command on ``fill_check`` before 93b655a::

   FAIL  clocks       38 of 40 items passed
           fail slew/func/TT: 72.478 ps (at most 60), u_tx_gen.crc_state[3]$_SDFF_PP1_/CLK; 5 of 10041 pins over

``worst_paths.txt`` has the worst path of each clock group in both modes at every corner, and
``signoff_checks.txt`` the verdict of each check.

Clock-pin slew
--------------

The five pins over the limit are all on ``clknet_3_3__leaf_u_tx_gen.code_clock``, a leaf of the
gated clock of ``u_tx_gen``'s CRC registers. Its driver is a BUFx12f in the SLVT flavour with 30
ps of slew at its output. Its 14 registers lie 19.5 um by 37.8 um around it, and the routed net has
19.2 fF of wire and 4.1 kOhm over 78 segments in the extraction, so the far pins see up to 76.5 ps
at WC. The tree stage splits a leaf only when its registers span more than 60 um (half
perimeter), and this one spans 57.3 um. Nothing later in the flow can shorten a clock wire or add
a buffer, and the ECO's flavour swaps do not reach it, since the driver is already the fastest.
A tree-stage rule that judges a leaf by its estimated far-pin slew as well as its span, and a new
layout pass, are the fix. They were not tried here.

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
     - 296.1 / 212.8
     - 48.9 / 42.4
     - 271.0 / 190.2
   * - ``rx_clk0``
     - 91.3 / 62.5
     - 21.2 / 19.9
     - 85.3 / 56.3
   * - ``rx_clk1``
     - 94.5 / 64.1
     - 30.8 / 26.2
     - 88.5 / 57.6
   * - ``rx_clk2``
     - 82.6 / 54.7
     - 16.0 / 13.8
     - 76.8 / 49.4
   * - ``rx_clk3``
     - 87.2 / 57.8
     - 12.7 / 10.3
     - 84.0 / 55.0
   * - ``ring_clk``
     - 88.9 / 57.9
     - 4.7 / 5.7
     - 87.2 / 55.7

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``pairing_check_pass`` (release 1.5)
     - ``fill_check``
   * - synthesized cells
     - 55,012
     - 56,185
   * - setup WNS at global route, func, SS
     - +22.7 ps
     - +55.2 ps (``fill_trial``: -0.9 ps)
   * - setup WNS, func, SS / shift, SS
     - +15.2 / +241.2 ps
     - +5.5 / +263.3 ps
   * - hold WNS, FF
     - +5.3 ps
     - +5.7 ps
   * - ``core_clk`` insertion, SS (limit 350), routed / global route
     - 296.5 / 342.8 ps
     - 296.1 / 328.6 ps
   * - ``core_clk`` skew with macros, SS / FF (limit 80)
     - 48.4 / 50.6 ps
     - 48.9 / 42.4 ps
   * - sign-off port skew, SS / TT / FF (limit 47.05)
     - 24.5 / 21.8 / 20.9 ps
     - 19.0 / 18.4 / 19.7 ps
   * - clock-pin slew at TT (limit 60)
     - 37.6 ps
     - 72.5 ps, 5 pins over
   * - worst data-pin slew (limit 320)
     - 274.2 ps
     - 272.4 ps
   * - hold cells, all / at macro inputs
     - 2,315 (226.9 um2) / 437 (43.4 um2)
     - 2,454 (239.0 um2) / 419 (42.5 um2)
   * - static IR drop, VDD / VSS
     - 1.16 / 1.40%
     - 1.16 / 1.40%
   * - power, workload at SS
     - 142.7 mW
     - 142.6 mW
   * - cell and macro area
     - 24,799 um2 (54.5%)
     - 24,702 um2 (54.8%)
   * - routed wire
     - 774,833 um
     - 756,416 um
   * - scan flops, compared bits
     - 9,919, 10,943
     - 10,029, 11,053
   * - timing models' output arcs, SS / TT / FF (limit 2)
     - 0.89 / 0.89 / 0.91 ps
     - 0.82 / 0.81 / 0.78 ps

What failed or went unchecked
-----------------------------

- The clock-pin slew at TT fails on five pins, as above. This layout is not signed off, and it
  stands in ``signoff/pending``.
- ``fill_trial`` was stopped in detailed routing and reached no sign-off.
- No clean run of 93b655a was made. Its sign-off verdict comes from ``fill_check``'s build with
  93b655a checked out, which ran no flow stage again.
- Scratch changes to the deskew that no bench case catches: the order not added to on a time-out
  with the order known, a second failed check switching the order off, and a window of 4 cycles
  in place of 16. Two others, the order within a side left out and every match measured, now
  have cases.
- The recovery sweeps of 26 skew sets that back the 850-cycle bound ran on release 1.5's deskew
  and were not run again.
- ``bash tests/faults/flow_faults.sh`` was not run. Its patch ``scan_chain_clock.patch`` still does
  not apply to ``flow/scan_chains.tcl``.
