Second full pass
================

``make signoff`` on a clean checkout of commit 2504a7a (RTL of commit 86c2848) took the design from
synthesis to GDS on 8 threads in 1 hour 40 minutes, then ran the project's own checks, the scan
shift simulation on the routed netlist and the whole sign-off command in both modes at SS, TT and
FF. Detailed routing took 53 minutes and peaked at 29.8 GB. The run ends SIGNOFF FAIL: three
pending rows no longer match a miss, which the command counts as failures, and the verdict on the
design itself is open on slack and clocks.

.. image:: layout.png
   :width: 300

.. image:: wire_density.png
   :width: 200

The second picture is the routed wire density on M2 to M7 in 5 um tiles, drawn as in
``first_pass``. The largest tile is at 29.4%, and wiring gathers in the centre band as before.
Global routing had no overflow on any layer.

Cause and fix
-------------

This pass carries the four fixes of ``second_pass_grt``: 14 M7 strap pairs and a grid of the
register files' own, gaps in the east macro column, a buffered ``test_mode`` net and repair margins
of 55 ps setup and 15 ps hold. Three of the first pass's misses are gone:

- static IR drop fell from 15.4% to 1.16% on VDD and from 18.9% to 1.40% on VSS, as the grid trial
  had predicted;
- the router left no marker, and the M4 spacing rule holds at the east column;
- no pin is over Liberty's slew limit. The worst is 305 ps at SS against 320 ps.

The timing misses shrank but did not close. Global route met setup by 55.5 ps; the extracted
layout misses by 11.2 ps on four ``rx_flit`` endpoints (``mask_last`` to ``check_remainder``),
so this layout lost 67 ps between global route and sign-off, 22 ps more than the first pass. Hold at
FF misses by 0.1 ps on one scan input of the replay buffer. The flow of this commit has no ECO.

The clock trees got worse. ``core_clk`` skew with the macros is 97.0 ps at SS and 80.4 ps at FF,
against 80 ps. The latest registers sit behind capture FIFO clock gates, at 332.5 ps, and the
earliest pin is an elastic-buffer macro's read clock at 235.6 ps, 51 ps ahead of the mean. The
clock slew miss moved from the capture output gate to the leaf of FIFO entry 4, which carries 11
registers over 114 um and reads 72.4 ps at TT. ``third_pass`` and ``fourth_pass`` try fixes for both.

Report lines
------------

::

   [INFO RSZ-0032] Inserted 555 hold buffers.                      (clock tree)
   [INFO RSZ-0032] Inserted 412 hold buffers.                      (global route)
   Total          4947462       1253977           25.35%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   FAIL skew/core_clk/SS: 97.0 ps, u_eb1.u_bank1.u_macro/rclk at 235.6 to u_capture.g_entry[0].value[65]$_DFF_P_/CLK at 332.5, limit 80
   FAIL skew/core_clk/FF: 80.4 ps, u_eb1.u_bank1.u_macro/rclk at 158.8 to u_capture.g_entry[2].value[66]$_DFF_P_/CLK at 239.3, limit 80
   gray_table: 48 items, 0 failed
   check_layout: 8 items, 0 failed
   Scan shift passed: 16 chains, 10853 bits checked, 0 misses
   fail setup/func/SS: -0.011209 ns (at least 0), u_rx_flit.mask_last[0]$_SDFFE_PP0P_/QN to u_rx_flit.check_remainder[35]$_SDFF_PN0_/D; 4 of 21456 endpoints miss
   fail hold/func/FF: -0.000113 ns (at least 0), u_rx_flit.check_word[51]$_SDFF_PN0_/QN to u_replay.replay_word[86]$_SDFF_PN0_/SI; 1 of 21386 endpoints miss
   fail slew/func/TT: 72.406 ps (at most 60), u_capture.g_entry[4].value[150]$_DFF_P_/CLK; 4 of 9841 pins over
   pass drop/VDD: 1.1583 % (at most 2), 7.3 mV at u_eb3.u_bank0.u_macro (4.12, 41.568)
   pass drop/VSS: 1.3975 % (at most 2), 8.8 mV at u_eb3.u_bank0.u_macro (4.12, 40.8)

``worst_paths.txt`` has the worst path of each clock group in both modes at every corner, and
``signoff_checks.txt`` the verdict of each check.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``first_pass``
     - this run
   * - ``core_clk`` setup WNS at SS
     - -44.6 ps (4 endpoints)
     - -11.2 ps (4 endpoints)
   * - hold WNS at FF
     - -1.0 ps (4 endpoints)
     - -0.1 ps (1 endpoint)
   * - ``core_clk`` insertion, skew at SS
     - 321.6 ps, 78.4 ps
     - 332.5 ps, 97.0 ps
   * - macro clock pins from the mean at SS
     - 0.4 to 40.9 ps ahead
     - 7.4 to 51.4 ps ahead
   * - clock-pin slew at TT
     - 73.2 ps (2 pins)
     - 72.4 ps (4 pins)
   * - worst data slew at SS
     - 2,286 ps (177 pins over)
     - 305 ps (none over)
   * - IR drop VDD, VSS
     - 15.4%, 18.9%
     - 1.16%, 1.40%
   * - router markers
     - 3
     - 0
   * - Gray buses at SS, bit to bit and largest delay
     - 38.0 ps, 126.9 ps
     - 44.8 ps, 126.7 ps
   * - SLVT share
     - 5.6%
     - 5.3%
   * - power at SS, workload
     - 141.2 mW
     - 141.5 mW
   * - wire length
     - 711,960 um
     - 725,388 um

What failed or went unchecked
-----------------------------

- The misses above, each in ``signoff/pending`` with its figure.
- The three pending rows for IR, data slew and M4 spacing still stood when this run signed off,
  and the command failed them as stale. They are removed.
- The tree stage reports 555 hold buffers for 2.5% of area, where the first pass reported 191 for
  1.9% and a tree trial of ``third_pass`` 5,917 for 2.5%. We did not find out why the count moves
  so much more than the area.
- The deck ran on 98 of the die's 486 windows, as the command draws them. It judged no marker.
  The 35,967 markers below fall in rules that stock blocks break too, and the command does not
  judge them. The ten largest rules:

  .. list-table::
     :header-rows: 1

     * - rule
       - markers
     * - ``V4.M5.AUX.2``
       - 14,061
     * - ``V2.M3.AUX.2``
       - 6,282
     * - ``V5.M6.AUX.2``
       - 4,133
     * - ``M1.S.2``
       - 3,950
     * - ``LIG.S.4-5``
       - 3,641
     * - ``M4.S.5``
       - 1,631
     * - ``V6.M7.AUX.2``
       - 1,096
     * - ``V1.S.4``
       - 656
     * - ``LIG.LISD.S.7``
       - 240
     * - ``M5.S.5``
       - 94

- LVS traced the GDS's metal to the cells' pins, since ASAP7 has no LVS deck, and the macros are
  black boxes. Macro timing and power rest on typical-only views and are estimates.
