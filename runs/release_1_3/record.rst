Release 1.3 run
===============

``make signoff`` on a clean clone of commit 85c2cdd, beside the project's checkout so that the
locked limits were found, ran synthesis, the scan swap and stitching, placement, the clock trees,
global and detailed routing, the ECO stage, finish and GDS, then ``make own-checks``,
``make scan-shift``, ``make views``, ``make macro-timing`` and the sign-off command, on 8 threads
with no change of commit. It took 1 hour 52 minutes to GDS and 2 hours 18 minutes in all.
Detailed routing ended with 0 violations. The sign-off command ends::

   SIGNOFF FAIL lle (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

``rebuilt`` failed because the committed views were release 1.2's, and ``make views`` failed on one
read-back part (below), so ``make signoff`` exited with status 2. The layout is release 1.3's.

.. image:: layout.png
   :width: 300

Cause and fix
-------------

This run carries three changes to the layout flow, each judged before it.

- The output port buffers stand at their pins (2a41d2c, landed again as 958b556), so the timing
  models' clock to output now agrees with the block (``runs/output_buffer_trial``).
- The tree stage takes two delay buffers out of the register trunk and keeps an early-gate buffer
  only while its registers stay before the mean (e0b2742, ``runs/tree_depth_trials``).
- The repair after global route keeps 30% of slew margin, and the ECO steps the driver of any pin
  still over its slew or capacitance limit to a faster flavour (b4dbc67,
  ``runs/slew_margin_trial``). Here the ECO found no pin over, and the worst data pin stands at
  277.7 ps.

The read-back part that failed compares each port's slack under the hand-off SDC with the block's
own. This commit's SDCs held one reference pin per clock, and the block's own constraints pick a
different register at each corner, so ``func`` differed by up to 0.65 ps at FF against 0.5 ps.
Commit bd37c61 writes the pins of each corner, chosen by ``lle_corner``. Commit 79daf03 then
committed this run's views. In the same checkout at 79daf03, with no stage of the flow run again,
the sign-off command gave::

   SIGNOFF PASS lle: 30 passed; not applicable: frozen, antenna, levels, faults

Commit 209b0f7 then recorded the figures (``signoff run --record``, ``SIGNOFF PASS lle: 29
passed``, ``record`` not applicable). In the same checkout at 209b0f7, again with no stage of the
flow run, ``make signoff`` ran every part and the command and exited 0::

   PASS own-checks
   PASS scan-shift
   PASS views
   PASS macro-timing
   SIGNOFF PASS lle: 30 passed; not applicable: frozen, antenna, levels, faults

Report lines
------------

::

   Output buffers moved to their pins: 556, farthest move 55.1 um, landing on a macro: 0
   Register trunk: 2 delay buffers taken out
   Early gates: 5 buffers added; late gates: 1 buffers taken out
   [INFO DRT-0199]   Number of violations = 0.
   ECO before: setup WNS -17.9 ps TNS -17.9 ps at WC, hold WNS 4.7 ps TNS 0.0 ps at BC
   ECO slew: 0 pins over before, 0 after, 0 drivers swapped
   ECO list: setup WNS 10.9 ps at WC, hold WNS 4.7 ps at BC, 4 swaps, 81 s
   FAIL insertion/core_clk/SS: 366.2 ps at u_capture.g_entry[0].g_slice[2].value[17]$_DFF_P_/CLK, limit 350   (global route)
   PASS insertion/core_clk/SS: 323.3 ps at u_capture.g_entry[0].g_slice[2].value[17]$_DFF_P_/CLK, limit 350
   PASS skew/core_clk/SS: 57.5 ps, u_replay.g_bank[0].u_low.u_macro/clk at 265.8 to u_capture.g_entry[0].g_slice[2].value[17]$_DFF_P_/CLK at 323.3, limit 80
   PASS skew/core_clk/FF: 52.2 ps, u_regs.counter[12][21]$_SDFFCE_PN0P_/CLK at 174.3 to u_capture.g_entry[0].g_slice[2].value[1]$_DFF_P_/CLK at 226.5, limit 80
   Scan shift passed: 16 chains, 10853 bits checked, 0 misses
   PASS arcs_agree: largest difference 0.00 ps on inputs (limit 0.5), 0.85 ps on outputs (limit 2.0); differing: 0   (SS model)
   FAIL slack_agree_func: largest difference, hand-off / own (ps): setup 0.651 at cap_ready (234.259 / 233.608), hold 0.618 at cap_last (56.610 / 57.228); over 0.5 ps: 1095   (FF)
   SUMMARY SS: 20 macros, core_clk lead 10.2..23.2 ps, read setup +125.7 hold +127.8, input setup +105.4 hold +73.6 ps
   SUMMARY FF: 20 macros, core_clk lead 0.6..15.4 ps, read setup +344.9 hold +142.1, input setup +368.6 hold +8.4 ps

``worst_paths.txt`` has the worst path of each clock group in both modes at every corner, and
``signoff_checks.txt`` the verdict of each check.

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
     - 323.3 / 226.5
     - 57.5 / 52.2
     - 289.0 / 193.9
   * - ``rx_clk0``
     - 87.6 / 58.5
     - 18.1 / 16.0
     - 82.3 / 53.6
   * - ``rx_clk1``
     - 92.0 / 59.7
     - 27.8 / 21.0
     - 87.3 / 55.7
   * - ``rx_clk2``
     - 95.5 / 64.7
     - 31.7 / 26.8
     - 88.9 / 57.6
   * - ``rx_clk3``
     - 94.8 / 64.4
     - 30.7 / 26.0
     - 89.8 / 58.9
   * - ``ring_clk``
     - 93.8 / 60.3
     - 5.9 / 5.6
     - 91.5 / 58.3

Output arcs of the timing models against the routed block, largest difference on any output:

.. list-table::
   :header-rows: 1

   * - corner
     - ``release_1_2``
     - this run (limit 2)
   * - SS
     - 7.53 ps, 69 outputs over
     - 0.85 ps, none over
   * - TT
     - 7.90 ps, 53 outputs over
     - 0.82 ps, none over
   * - FF
     - 9.03 ps, 45 outputs over
     - 0.87 ps, none over

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``release_1_2``
     - this run
   * - setup WNS, func, SS / shift, SS
     - +6.2 / +300.0 ps
     - +10.9 / +294.7 ps
   * - hold WNS, FF
     - +6.7 ps
     - +4.7 ps
   * - ``core_clk`` insertion, SS (limit 350), routed / global route
     - 320.3 / 350.4 ps
     - 323.3 / 366.2 ps
   * - ``core_clk`` skew with macros, SS / FF (limit 80)
     - 53.0 / 48.1 ps
     - 57.5 / 52.2 ps
   * - port registers from the mean, transmit / capture, SS
     - -25.6 to +27.3 / -17.5 to +7.9 ps
     - -20.7 to +18.5 / -17.2 to +7.7 ps
   * - sign-off port skew, SS / TT / FF (limit 47.05)
     - 25.7 / 26.2 / 27.7 ps
     - 20.9 / 20.5 / 23.6 ps
   * - ``core_clk`` macro pins ahead of the mean, SS / FF
     - -5.3 to 22.3 / -14.1 to 18.2 ps
     - 10.2 to 23.2 / 0.6 to 15.4 ps
   * - clock-pin slew at TT (limit 60)
     - 44.9 ps
     - 58.3 ps
   * - worst data-pin slew (limit 320)
     - 287.8 ps
     - 277.7 ps
   * - hold cells, all / at macro inputs
     - 2,322 / 392
     - 2,414 (236.8 um2) / 415 (42.3 um2)
   * - static IR drop, VDD / VSS
     - 1.16 / 1.40%
     - 1.16 / 1.40%
   * - power, workload at SS
     - 142.4 mW
     - 142.4 mW
   * - cell and macro area
     - 24,358 um2 (54.0%)
     - 24,387 um2 (54.1%)
   * - timing models' output arcs, SS / TT / FF (limit 2)
     - 7.53 / 7.90 / 9.03 ps
     - 0.85 / 0.82 / 0.87 ps
   * - ``make signoff`` parts
     - views failed
     - views failed (SDC compare, fixed in bd37c61); all pass at 209b0f7

What failed or went unchecked
-----------------------------

- ``core_clk`` insertion read on global-route parasitics is 366.2 ps, over 350 ps. Routed it is
  323.3 ps, 26.7 ps inside the limit. Three tree trials read 363.1 to 391.1 ps at global route
  (``runs/tree_depth_trials``). The row ``core_clk_insertion_global_route`` stays in
  ``signoff/pending``.
- Clock-pin slew at TT rose to 58.3 ps against 60 ps, at ``u_capture.g_entry[1].g_slice[2]``,
  and has 1.7 ps left. We did not trace why.
- The parts' own logs of this run were overwritten when ``make -n signoff`` was run at 79daf03:
  the rule runs its parts through a recursive make, so ``-n`` ran the sign-off command for real
  and the parts as dry runs. Their reports (``build/own_checks``, ``build/views``) were not
  touched, and the lines above were read before that.
- The hand-off SDCs of 85c2cdd are not delivered. Those of bd37c61 were first read back on this
  layout by ``make signoff`` at 209b0f7 (below), with every port slack equal to the block's own at
  SS, TT and FF.
- No clean ``make signoff`` of 209b0f7 has been run. It should give this layout again, since the
  flow repeats exactly at 8 threads (this run's global placement has the md5 of
  ``output_buffer_trial``'s) and no stage's input changed after 85c2cdd.
- Figures through the SRAM macros rest on typical-only views and are estimates.
