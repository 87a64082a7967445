Release 1.0 run
===============

``make signoff`` on a clean clone of commit 3e4f3f2, beside the project's checkout so that the
locked limits were found, ran synthesis, the scan swap and stitching, placement, the clock trees,
global and detailed routing, the ECO stage, finish and GDS, then ``make own-checks``,
``make scan-shift``, ``make views`` and the sign-off command, on 8 threads with no change of
commit. It took 2 hours 40 minutes, with other runs sharing the machine; detailed routing ended
with 0 violations. The sign-off command ends::

   SIGNOFF FAIL lle (not signed off): 26 passed; failed: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

- ``clocks`` fails on capture port skew and on clock-pin slew at TT behind one capture slice.
- ``electrical`` fails only because its pending row matched nothing: no data pin is over its slew
  limit, so the row is taken out.
- ``record`` fails because the figures moved from run ``fourth_pass`` (cell area, wire length,
  excepted endpoints). ``runs/signoff.csv`` is renewed by ``signoff run --record`` on this layout.
- ``rebuilt`` had no entries at this commit. Commit 186646a adds the views built here and their
  entries and the pending rows. ``signoff run --record`` at 186646a on this layout ends
  ``SIGNOFF OPEN lle (not signed off): 28 passed; open: clocks``, with ``rebuilt`` passing;
  ``signoff_checks.txt`` has its verdict of each check.

.. image:: layout.png
   :width: 300

Cause and fix
-------------

This pass carries the two RTL changes after the freeze (capture FIFO slices and the CRC field
order), the scan order by clock gate group, the power grid's missing VSS straps, the repair
margins and fanout cap, and the tree step for late leaves (``runs/tree_trials``).

- The data-pin slew misses of ``fourth_pass`` are gone. The worst data pin reads 305.9 ps at SS.
- Hold buffers fell from 6,778 (670.8 um2) to 2,220 (about 218 um2): 1,940 ``HB4xp67`` from
  the tree stage and 280 ``BUFx2`` from global route.
- The tree came out worse than in the trials. The tree builder put 27 delay buffers on the
  register trunk to meet the latest gated branch, and the one clock gate of the 265 capture
  output registers, which span the whole east edge, brought some of them in 73 ps early. Skew,
  insertion and capture port skew are open.

Report lines
------------

::

   Late leaves of clknet_4_14__leaf_core_clk_regs: 1 leaves fed 1 levels higher, registers 20.4 to -7.8 ps from the core_clk mean
   [INFO RSZ-0032] Inserted 1453 hold buffers.                     (clock tree, last pass of the repair)
   [INFO RSZ-0032] Inserted 278 hold buffers.                      (global route)
   [INFO DRT-0199]   Number of violations = 0.
   ECO before: setup WNS -5.9 ps TNS -5.9 ps at WC, hold WNS 7.0 ps TNS 0.0 ps at BC
   ECO list: setup WNS 10.6 ps at WC, hold WNS 7.0 ps at BC, 1 swaps, 102 s
   FAIL insertion/core_clk/SS: 361.7 ps at u_regs.u_ring_reset_sync.stage[1]$_DFF_P_/CLK, limit 350
   FAIL skew/core_clk/SS: 103.7 ps, u_capture.cap_data[122]$_SDFF_PN0_/CLK at 257.9 to u_regs.u_ring_reset_sync.stage[1]$_DFF_P_/CLK at 361.7, limit 80
   FAIL port_offset/capture/SS: 292 registers, -72.8 to 10.9 ps from the mean, limit 47.0
   fail port_skew/func/SS/core_clk: 0.068073 ns (at most 0.04705), u_capture.cap_data[122]$_SDFF_PN0_/CLK; 109 of 834 port registers over
   fail slew/func/TT: 74.127 ps (at most 60), u_capture.g_entry[15].g_slice[2].value[56]$_DFF_P_/CLK; 8 of 9841 pins over
   pass slew/func/SS: 0 pins over; worst _69004_/A 0.3059 ns (at most 0.32)
   pass drop/VDD: 1.1579 % (at most 2); drop/VSS: 1.397 % (at most 2)
   gray_table: 48 items, 0 failed
   check_layout: 8 items, 0 failed
   Scan shift passed: 16 chains, 10853 bits checked, 0 misses
   FAIL arcs_agree: largest difference 0.00 ps on inputs (limit 0.5), 6.36 ps on outputs (limit 2.0)   (SS model)

``worst_paths.txt`` has the worst path of each clock group in both modes at every corner.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``fourth_pass``
     - this run
   * - setup WNS, func, SS
     - +7.0 ps
     - +10.6 ps
   * - hold WNS, FF
     - +5.2 ps
     - +7.1 ps
   * - data pins over 320 ps, SS / FF / TT
     - 30 / 36 / 2
     - 0 / 0 / 0
   * - ``core_clk`` skew SS / FF (limit 80)
     - 106.6 / 96.1 ps
     - 103.7 / 74.3 ps
   * - ``core_clk`` insertion SS (limit 350)
     - 336.7 ps
     - 361.7 ps
   * - capture port registers from the mean, SS (limit 47)
     - -35.1 to +30.6 ps
     - -72.8 to +10.9 ps
   * - clock-pin slew, TT (limit 60)
     - 50.8 ps
     - 74.1 ps
   * - hold buffers
     - 6,778
     - 2,220
   * - IR drop VDD / VSS
     - 1.16 / 1.40%
     - 1.16 / 1.40%
   * - power, workload, SS
     - 141.6 mW
     - 142.4 mW
   * - wire length
     - 727,500 um
     - 787,953 um
   * - SLVT share
     - 5.3%
     - 5.7%

Routed netlist
--------------

The sign-off command's gatesim ran every bench run on the routed netlist from three random starts
and from all ones, with the cells' Liberty functions and no delay. It gave NAK to replay in 6 core
cycles and 8.0 core cycles per flit each way, as the RTL does.

What failed or went unchecked
-----------------------------

- Open: capture port skew, clock-pin slew at TT, ``core_clk`` skew and insertion, and the models'
  output arcs (``signoff/pending``).
- The macro clock pins stand from 32.6 ps ahead to 11.3 ps behind the register mean at SS, not
  about 40 ps ahead as planned.
- The gatesim has no cell delays, so it shows function and cycle counts, not timing.
- The GDS of the views was copied, not read back.
