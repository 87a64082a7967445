Release 1.5 runs
================

Issue 26 reopened the RTL once more. After a core reset, after a reset of all four lanes, and
after a lane reset long enough to lose the lane leads, a search that began in the middle of the
device's traffic could pair a late lane's alignment word with the early lanes' next one, and every
flit after it failed its check. This pass carries the fix from one synthesis.

Three runs made this release, each ``make signoff`` from synthesis on 8 threads.

- ``pairing_trial``: a clean clone of 7de6f6c, the first version of the fix. It was stopped at the
  clock tree stage, where the late-lane mask read -174.7 ps against the repair margin, and a bench
  case with two late lanes at 16 and 10 ns took up to 800 core cycles to recover.
- ``pairing_check_pass``: a clean clone of f8ce256, the fixed RTL. It took 2 hours to GDS and
  2 hours 41 minutes in all, beside other jobs, and detailed routing ended at 0
  violations. Every part passed. The sign-off command failed only ``rebuilt``, since the committed
  views were release 1.4's. ``signoff run --record --only size,routing,exceptions`` on its layout
  renewed ``synth_cells``, ``wire_length_um`` (3.1% longer, beyond the 2% that ``record`` allows)
  and ``excepted_endpoints``, and f5e03ab committed those figures and its views.
- ``release_1_5``: a clean clone of f5e03ab beside the project's checkout, so that ``lock`` ran.
  It took 2 hours 3 minutes to GDS and 2 hours 40 minutes in all. Every part passed, ``make
  signoff`` exited 0, and the sign-off command ended as below. Every sign-off figure equals
  ``pairing_check_pass``'s, its placement and tree databases have the same md5, and the ECO made
  the same two swaps. ``signoff_checks.txt`` has the verdict of each check.

::

   SIGNOFF PASS lle: 30 passed; not applicable: frozen, antenna, levels, faults

.. image:: layout.png
   :width: 300

Cause and fix
-------------

- No leads. Before a match with the leads known, the only hold rule was the 24-cycle limit. When
  the early lanes' copies of an alignment word went by during the reset or the drain while the
  late lane's copy had not yet arrived, the late lane held that word and the early lanes the next
  one, 17 ns later at 16 ns of skew and 33 slots between alignment words, inside the limit. Timing
  cannot tell this from the right pairing, 16 ns apart. The flits can: a match without leads whose
  leads exceed 12 cycles is now kept only once its first whole flit passes its check, and a
  failing flit is marked bad as misaligned, counted in ``RX_BAD`` and not as a CRC or FEC error,
  and starts a realignment (7de6f6c).
- The search after a failed pairing. The first version took the late lanes from the widest gap
  between the leads, in one step from the lead registers, and let only late lanes drop words.
  That path read -174.7 ps at the tree stage of ``pairing_trial``. A bench case with lanes 1 and 2
  late at 16 and 10 ns took up to 800 cycles, and scratch sweeps of other skews up to 3,300: a
  lane that held alone timed out and drained again, and a lane that was not late held a word
  whose partners went by. Now a failed pairing or any time-out without leads gives the order of
  the lanes, worked out in two register stages. A lane drops an alignment word 3 cycles old while
  a lane before it holds none, and a time-out with the order known adds to it and drains again
  (f8ce256).
- Leads lost in a long lane reset. While one lane was held in reset the other lanes dropped each
  alignment word as out of step, each drop counted as a failed hold, and the eighth forgot the
  leads. Those cycles no longer count (7de6f6c).
- Leads taken from a wrong match. A match without leads no longer makes the leads known until its
  pairing check passes.

Bench cases
-----------

Each input of the issue has a case in the project's bench, at 16 ns of skew with an alignment word
every four flits and 48 resets at phases swept over the 33-slot interval. The sign-off command
allows twelve runs, so each case follows an existing test in its run. The limits are the interface
specification's: 850 core cycles after a core reset or a reset of all lanes, 350 after a lane
reset.

.. list-table::
   :header-rows: 1

   * - case (run)
     - on 22b0fee
     - on f8ce256
   * - ``core_reset_sweep`` (``reset_alone,lane_reset_skew,...``)
     - flit with ``cap_status`` 03 after core reset 2 of 48
     - worst recovery 416 cycles
   * - ``all_lanes_reset_sweep`` (``skew_fast,...``)
     - ``cap_status`` 03 after reset 23 of 48
     - worst 419 cycles
   * - ``long_lane_reset_sweep`` (``skew_slow,realign_recovery,...``)
     - ``cap_status`` 03 after reset 3 of 48 (lane 3, 386 cycles)
     - worst 66 cycles
   * - ``two_late_lanes_sweep``, lanes 1 and 2 at 16 and 13.5 ns
     - not run
     - worst 454 cycles
   * - ``core_order_sweep``, ``all_lanes_order_sweep``, ``spread_lanes_order_sweep``
     - not run
     - worst 798, 791 and 795 cycles, four resets through a second drain

On 22b0fee a copy of the bench that counted wrong locks instead of stopping found 24, 24 and 30 of
48 resets locked one interval apart in the first three cases. The last three cases reach the
order rules and the second drain, and were added when a sweep with two late lanes at 16 and 10 ns
took up to 800 cycles on 7de6f6c. They run from the bench branches' commits f7abf85, b9f0f9c and
d59005d. The lane-reset cases of release 1.4 give the same figures as before: 312, 237 and 313
cycles in ``lane_reset_skew`` and 304 in ``realign_recovery``.

Function on f8ce256 with the final bench: bench, coverage (100% of lines, 99.8% of branches) and
mutants (29 of 30 and 19 of 20) pass, and the twelve runs take about 31 s of simulation.

Report lines
------------

From ``pairing_check_pass``::

   Register trunk: 0 delay buffers taken out
   Early gates: 3 buffers added; late gates: 1 buffers taken out
   [INFO DRT-0199]   Number of violations = 0.
   ECO before: setup WNS -0.6 ps TNS -0.9 ps at WC, hold WNS 5.3 ps TNS 0.0 ps at BC
   ECO after: setup WNS 15.2 ps TNS 0.0 ps at WC, hold WNS 5.3 ps TNS 0.0 ps at BC
   ECO slew: 0 pins over before, 0 after, 0 drivers swapped
   ECO done: 2 cells swapped
   PASS insertion/core_clk/SS: 296.5 ps at u_capture.g_entry[15].g_slice[3].value[0]$_DFF_P_/CLK, limit 350
   PASS skew/core_clk/SS: 48.4 ps, u_tx_gen.u_template_high.u_macro/clk at 248.1 to u_capture.g_entry[15].g_slice[3].value[0]$_DFF_P_/CLK at 296.5, limit 80
   PASS insertion/core_clk/SS: 342.8 ps at u_replay.g_bank[1].u_low.u_macro/clk, limit 350   (global route)
   Scan shift passed: 16 chains, 10943 bits checked, 0 misses
   PASS arcs_agree: largest difference 0.00 ps on inputs (limit 0.5), 0.89 ps on outputs (limit 2.0); differing: 0   (SS model)
   PASS slack_agree_func: largest difference, hand-off / own (ps): setup 0.000 at , hold 0.000 at ; over 0.5 ps: 0
   SUMMARY SS: 20 macros, core_clk lead -21.6..26.3 ps, read setup +21.0 hold +145.1, input setup +69.1 hold +69.7 ps
   SUMMARY FF: 20 macros, core_clk lead -22.9..25.0 ps, read setup +247.7 hold +157.5, input setup +284.3 hold +9.1 ps

The ECO's two swaps to a faster flavour took setup at SS from -0.6 to +15.2 ps.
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
     - 296.5 / 216.5
     - 48.4 / 50.6
     - 274.4 / 191.0
   * - ``rx_clk0``
     - 90.4 / 61.0
     - 19.3 / 17.1
     - 84.0 / 55.2
   * - ``rx_clk1``
     - 91.6 / 62.5
     - 24.7 / 22.1
     - 84.6 / 57.0
   * - ``rx_clk2``
     - 93.7 / 62.8
     - 29.9 / 24.7
     - 87.9 / 56.8
   * - ``rx_clk3``
     - 87.6 / 59.2
     - 12.2 / 10.0
     - 83.4 / 55.0
   * - ``ring_clk``
     - 91.9 / 61.4
     - 8.4 / 9.2
     - 86.5 / 55.5

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rtl_fix_pass`` (release 1.4)
     - ``pairing_check_pass``
   * - synthesized cells
     - 54,598
     - 55,012
   * - setup WNS, func, SS / shift, SS
     - +7.0 / +186.6 ps
     - +15.2 / +241.2 ps
   * - hold WNS, FF
     - +0.7 ps
     - +5.3 ps
   * - ``core_clk`` insertion, SS (limit 350), routed / global route
     - 298.0 / 332.4 ps
     - 296.5 / 342.8 ps
   * - ``core_clk`` skew with macros, SS / FF (limit 80)
     - 58.6 / 51.1 ps
     - 48.4 / 50.6 ps
   * - port registers from the mean, transmit / capture, SS
     - -19.5 to +0.8 / -18.3 to +14.5 ps
     - -12.6 to +15.9 / -26.1 to -2.3 ps
   * - sign-off port skew, SS / TT / FF (limit 47.05)
     - 23.7 / 21.1 / 20.6 ps
     - 24.5 / 21.8 / 20.9 ps
   * - ``core_clk`` macro pins ahead of the mean, SS / FF
     - 3.5 to 29.6 / -6.4 to 23.9 ps
     - -21.6 to 26.3 / -22.9 to 25.0 ps
   * - clock-pin slew at TT (limit 60)
     - 39.4 ps
     - 37.6 ps
   * - worst data-pin slew (limit 320)
     - 287.2 ps
     - 274.2 ps
   * - hold cells, all / at macro inputs
     - 2,484 (241.3 um2) / 417 (42.2 um2)
     - 2,315 (226.9 um2) / 437 (43.4 um2)
   * - static IR drop, VDD / VSS
     - 1.16 / 1.40%
     - 1.16 / 1.40%
   * - power, workload at SS
     - 142.4 mW
     - 142.7 mW
   * - cell and macro area
     - 24,513 um2 (54.4%)
     - 24,799 um2 (54.5%)
   * - routed wire
     - 751,214 um
     - 774,833 um
   * - scan flops, compared bits
     - 9,879, 10,903
     - 9,919, 10,943
   * - timing models' output arcs, SS / TT / FF (limit 2)
     - 0.98 / 0.84 / 0.88 ps
     - 0.89 / 0.89 / 0.91 ps

What failed or went unchecked
-----------------------------

- ``pairing_trial`` was stopped at the clock tree stage and reached no sign-off.
- ``core_clk`` insertion read at global route is 342.8 ps, 7.2 ps inside the limit (routed 296.5
  ps). Global route reads this tree later than routing does, as before.
- Scratch changes to the deskew that no bench case catches, found by probing: the order not added
  to on a time-out with the order known (no recovery changed in any bench or scratch sweep), the
  order kept after a second failed pairing check (no case gives two wrong pairings in a row), and
  lanes one cycle apart ordered.
- No bench case sends a device flit that fails its check as the first flit after a match without
  leads, or a run of identical flits that would let a wrong pairing pass its check.
- ``bash tests/faults/flow_faults.sh`` was not run. Its patch ``scan_chain_clock.patch`` still does
  not apply to ``flow/scan_chains.tcl``.
