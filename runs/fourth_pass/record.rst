Fourth full pass
================

``make signoff`` on a clean checkout of commit d5f5c14 (RTL of commit 86c2848) ran synthesis,
placement, the clock trees and routing on 8 threads. Once routing was written we stopped it, moved
the checkout to commit 1de87c3 and ran ``make signoff`` again, which went on from the ECO stage.
Only ``flow/eco.tcl``, ``flow/extract.tcl``, ``flow/eco_apply.tcl``, the ECO rule in
``flow/flow.mk`` and the documents differ between the two commits, so every stage before the ECO
is that of d5f5c14. The flow took 2 hours to GDS on a machine shared with two other runs; detailed
routing took 58 minutes and peaked at 30.0 GB. The sign-off figures come from
``signoff run --record`` at commit a87c522 on this layout, after the pending rows that this pass
closed were taken out. That run ends SIGNOFF OPEN with 26 checks passed and one open,
``electrical``.

.. image:: layout.png
   :width: 300

.. image:: wire_density.png
   :width: 200

The second picture is the routed wire density on M2 to M7 in 5 um tiles, drawn as before. The
largest tile is at 29.5%. Global routing had no overflow on any layer.

Cause and fix
-------------

``second_pass`` left 72.4 ps of clock-pin slew at TT on the leaf of capture FIFO entry 4, with 11
registers over 114 um. The tree builder had balanced that leaf with a buffer whose output drives
nothing, and ``third_pass``'s leaf cut took such a net for a branch and left it alone. The cut now
passes over these dummy loads. It cut 62 leaf nets with 77 buffers, where ``third_pass`` cut 3.

The ECO runs in three sessions: extraction, the choice of swaps, and the swaps on a fresh copy of
the routed database (see ``third_pass``). Here the extracted layout already met setup by 4.2 ps
and hold by 5.2 ps. The stage swapped one ``XNOR2x2`` from L to SL and reached +7.0 ps, which
sign-off confirmed.

The skew of ``core_clk`` stays open. The registers of the moved capture FIFO gates arrive up to
56 ps ahead of the mean, as in ``third_pass``, and the latest registers, behind the gate of entry 2,
which did not move, arrive 51 ps after it.

Report lines
------------

::

   Long leaf nets: 62 split, 77 buffers added
   Clock gate feeds: 13 gates moved up
   [INFO RSZ-0032] Inserted 6060 hold buffers.                     (clock tree)
   [INFO RSZ-0032] Inserted 718 hold buffers.                      (global route)
   Total          4947462       1257513           25.42%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   ECO before: setup WNS 4.2 ps TNS 0.0 ps at WC, hold WNS 5.2 ps TNS 0.0 ps at BC
   ECO list: setup WNS 7.0 ps at WC, hold WNS 5.2 ps at BC, 1 swaps, 97 s
   ECO done: 1 cells swapped
   FAIL skew/core_clk/SS: 106.6 ps, u_capture.g_entry[6].value[112]$_DFF_P_/CLK at 230.1 to u_capture.g_entry[2].value[66]$_DFF_P_/CLK at 336.7, limit 80
   FAIL skew/core_clk/FF: 96.1 ps, u_capture.g_entry[0].value[108]$_DFF_P_/CLK at 149.0 to u_capture.g_entry[2].value[66]$_DFF_P_/CLK at 245.2, limit 80
   gray_table: 48 items, 0 failed
   check_layout: 8 items, 0 failed
   Scan shift passed: 16 chains, 10853 bits checked, 0 misses
   fail slew/func/SS: 30 pins over; worst place9879/A 0.3373 ns (at most 0.32), _70580_/B 0.3327 ns (at most 0.32)
   pass drop/VDD: 1.1583 % (at most 2), 7.3 mV at u_eb3.u_bank0.u_macro (4.12, 41.568)
   pass drop/VSS: 1.3976 % (at most 2), 8.8 mV at u_eb3.u_bank0.u_macro (4.12, 40.8)

``worst_paths.txt`` has the worst path of each clock group in both modes at every corner, and
``signoff_checks.txt`` the verdict of each check.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``second_pass``
     - this run
   * - ``core_clk`` setup WNS, func, SS
     - -11.2 ps (4 endpoints)
     - +7.0 ps
   * - hold WNS, FF
     - -0.1 ps (1 endpoint)
     - +5.2 ps
   * - ``core_clk`` insertion at SS
     - 332.5 ps
     - 336.7 ps
   * - ``core_clk`` skew with macros, SS / FF
     - 97.0 / 80.4 ps
     - 106.6 / 96.1 ps
   * - clock-pin slew at TT
     - 72.4 ps (4 pins)
     - 50.8 ps
   * - data pins over 320 ps at SS
     - none
     - 30, up to 337.3 ps
   * - IR drop VDD, VSS
     - 1.16%, 1.40%
     - 1.16%, 1.40%
   * - router markers, DRC deck, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - hold buffers at the tree and at global route
     - 555 and 412
     - 6,060 and 718
   * - cell area, without macros
     - 10,128 um2
     - 10,183 um2
   * - power at SS, workload
     - 141.5 mW
     - 141.6 mW
   * - wire length
     - 725,388 um
     - 727,495 um

What failed or went unchecked
-----------------------------

- ``core_clk`` skew with the macros, 106.6 ps at SS and 96.1 ps at FF against 80 ps. Placement
  parasitics misjudged the moved gates by up to 46 ps, and no step measures the tree on routed or
  global-route parasitics before routing. The next step is to judge the gate feeds at global route,
  or to move a gate only by what its latest register needs.
- 30 data pins at SS and 36 at FF are over Liberty's 320 ps slew, by up to 17 ps. We did not trace
  them to the leaf buffers, the moved gates or the hold buffers.
- The count of hold buffers at the tree went from 555 to 6,060 while cell area grew by 55 um2,
  about 0.5%. We did not find out how the resizer counts them.
- The deck ran on 98 of the die's 486 windows, as the command draws them, and judged no marker;
  35,826 markers fall in rules that stock blocks break too. LVS traced metal to pins only, since
  ASAP7 has no LVS deck. Macro timing and power rest on typical-only views.
