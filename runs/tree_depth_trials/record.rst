Tree depth trials
=================

These trials prepared release 1.3. Each restarted from the global placement of run
``output_buffer_trial`` (commit 2a41d2c, output port buffers at their pins), ran placement repair,
the tree and global route on 4 threads, and was judged with ``scripts/clock_report.tcl`` on
global-route parasitics. No trial was routed in detail.

Cause
-----

In run ``output_buffer_trial`` the ``core_clk`` tree came out 11 ps deeper than in
``release_1_2`` at global route, and the registers of ``u_capture.g_entry[2].g_slice[2]`` were
the latest of the block. Path traces of the placed, globally routed and routed databases showed
two causes.

- The tree builder put four delay buffers ahead of the register tree's root
  (``clkbuf_regs_0_core_clk``), one more than in ``release_1_2``. Every register of the trunk,
  3,459 of 8,817, came 13 to 14 ps later, and the trunk's mean stood 5.5 ps after the gated
  registers' on placement.
- The gate of ``g_entry[2].g_slice[2]`` started 38.6 ps before the mean and got three buffers in
  front of its clock pin. The third took its registers from 12.9 ps before the mean to 1.4 ps
  after it on placement. Routed, two nets of that branch were slower than their placement
  estimate: the leaf net that feeds the gate (33.4 against 21.8 ps) and the gated net to its
  farthest leaf buffer, 32 um from the root (51.6 against 36.7 ps). The group ended 35.6 ps after
  the routed mean, at 339.5 ps.

Its geometry is the same as in ``release_1_2``, where the gate got one buffer. The slices of
entries 0 and 2 share one region around (138, 72) um, and their gated nets read up to 30 ps
slower at global route than on placement.

Trials
------

- ``trunk`` (kept, commit e0b2742): the register trunk loses a delay buffer at a time while its
  registers stay within 12 ps of the gated registers' mean, and an early-gate buffer is kept only
  while its registers stay before the mean. Two trunk buffers came out (trunk registers 321.6 to
  296.3 ps against 308.3 ps gated), and the early gates took 5 buffers instead of 31.
- ``gated_roots`` (dropped): as ``trunk``, and each gated branch's root buffer moved from its gate
  to the centre of its leaf buffers (19 moved). The clock gate then drives the longer wire, the
  trunk lost only one buffer, and the latest register came 25 ps later than with ``trunk``.
- ``gated_split`` (not in release 1.3): as ``trunk``, and a gated root net whose leaf buffers span
  more than 40 um is cut in two, the far half on a copy of the root buffer beside it, fed from the
  gate (57 copies). The far leaves of the capture slices came in, and skew fell by 8.8 ps at SS.
  Each gate now drives two buffers, the gated registers came 3 ps later on placement, the trunk
  kept three delay buffers, and the latest register is a trunk register, 363.1 ps at global route.
  This trial ran while the release run was in detailed routing, so release 1.3 has ``trunk``.

::

   Register trunk of core_clk: delaybuf_20_core_clk taken out, trunk registers 321.6 to 310.0 ps, gated registers 313.6 ps
   Register trunk of core_clk: delaybuf_19_core_clk taken out, trunk registers 310.0 to 296.3 ps, gated registers 308.3 ps
   Early gate u_capture.g_entry\[2\].g_slice\[2\].u_gate.u_cell: registers -29.4 to -14.8 ps from the core_clk mean
   Early gate u_capture.g_entry\[2\].g_slice\[2\].u_gate.u_cell: registers -15.3 to -1.0 ps from the core_clk mean
   FAIL insertion/core_clk/SS: 366.2 ps at u_capture.g_entry[0].g_slice[2].value[17]$_DFF_P_/CLK, limit 350
   PASS skew/core_clk/SS: 68.7 ps, u_eb1.u_bank0.u_macro/rclk at 297.5 to u_capture.g_entry[0].g_slice[2].value[17]$_DFF_P_/CLK at 366.2, limit 80

Figures
-------

Global route, global-route parasitics, SS unless marked:

.. list-table::
   :header-rows: 1

   * - figure
     - ``output_buffer_trial``
     - ``trunk``
     - ``gated_roots``
     - ``gated_split``
   * - ``core_clk`` mean register arrival
     - 335.2 ps
     - 321.2 ps
     - 328.6 ps
     - 332.1 ps
   * - insertion (limit 350)
     - 381.4 ps
     - 366.2 ps
     - 391.1 ps
     - 363.1 ps
   * - skew, SS / FF (limit 80)
     - 75.3 / 60.7 ps
     - 68.7 / 59.6 ps
     - 94.5 / 79.2 ps
     - 59.9 / 54.9 ps
   * - transmit port registers from the mean
     - not read
     - -17.9 to +24.1 ps
     - -24.1 to +16.1 ps
     - -14.2 to +26.6 ps
   * - capture port registers from the mean
     - not read
     - -17.5 to +9.8 ps
     - -19.4 to +3.5 ps
     - -12.9 to +8.1 ps
   * - register trunk delay buffers taken out
     - none (no such step)
     - 2
     - 1
     - 1
   * - early-gate buffers
     - 31
     - 5
     - 6
     - 6
   * - hold buffers inserted at global route
     - 343
     - 328
     - 487
     - 309
   * - global-route overflow
     - 0
     - 0
     - 0
     - 0

What failed or went unchecked
-----------------------------

- Insertion at global route stays over 350 ps in all three trials. With ``trunk`` the latest
  registers are those of ``g_entry[0].g_slice[2]``, behind the far leaf of its gated net, 45 ps
  after the mean. Global route read the whole tree about 30 ps later than routing did in both
  earlier runs, and this group about 11 ps later again.
- The trials ran on 4 threads with the 20% slew margin at global route, so their placement and
  tree are not the release run's.
