Second pass to global route
===========================

The flow of commit 8b9c997 (RTL of commit 86c2848) ran from the floorplan to global route on
8 threads, starting from the synthesized and scan-swapped netlist of ``first_pass``. It carries the
fixes for three of the first pass's misses: the IR drop, the M4 spacing markers of the east macro
column and the unbuffered ``test_mode`` net. The run stopped at global route by plan, so none of
its figures is extracted or signed off.

.. image:: layout.png
   :width: 300

The picture is the placed design after global route. The M7 strap pairs now flank every reserved
stripe, and the four macros of the east column stand apart.

Cause and fix
-------------

The first pass fed its grid over five M7 strap pairs 29 um apart, the first 28 um east of the core
edge. The lane strip and its register files lay west of that pair, and sign-off read 15.4% of drop
on VDD and 18.9% on VSS there. Each side of every reserved stripe now has a pair, with one more over
the register files and one at the east edge, 14 pairs in all. The register files also have their
own grid, with M5 straps at 1 um and M6 straps joined to the pair above them, and an extra M5 pair
beside their halo feeds the lane strip's rails.

We judged the grid on the first pass's routed layout, with the grid rebuilt and the instance powers
of that run's sign-off workload, in OpenROAD's static analysis at 0.63 V. The same analysis of the
unchanged grid gave the figures that sign-off had read, 97.3 mV and 119.3 mV.

The four macros of the east column were abutted, and the bit 0 pin wire of each broke M4 spacing
to the macro below. They now stand 2.16 um apart, eight rows, which the macro halos leave empty.

The SDC holds ``test_mode`` at a constant, and ``repair_design`` leaves a constant net alone. A
hook before the resize step takes the case analysis off for that repair, which then buffered the
net. Later stages read the SDC again.

The first pass lost 44.6 ps of setup and 9 ps of hold between global route and sign-off. Two more
runs of the clock tree and global route stages on this placement raised the repair margins from
0 and 8 ps to 40 and 15 ps, then to 55 and 15 ps. The flow keeps 55 and 15 ps, which global route
reached with 2.5% of area in hold buffers at the tree and no setup buffers.

Report lines
------------

The two ``final`` lines are the setup and the hold repair after global route, in ps.

::

   [INFO RSZ-0034] Found 21 slew violations.                        (resize, 11 in first_pass)
   [INFO RSZ-0038] Inserted 46 buffers in 21 nets.
   [INFO RSZ-0046] Found 4580 endpoints with hold violations.       (clock tree)
   [INFO RSZ-0032] Inserted 4591 hold buffers.
   Total          4947462       1252044           25.31%             0 /  0 /  0
       final |       1 |       2 |        0 |      0 |     0 |    -0.0% |    1.153 |        0.0 |        0.0 |      0 | u_tx_out.tx_data0\[41\]$_SDFFE_PN0P_/D
       final |       0 |     407 |            0 |    +0.1% |   8.034 |   0.000 | u_tx_gen.head[50]$_SDFF_PN0_/SI
   Worstcase IR drop: 7.30e-03 V                                     (VDD, grid trial)
   Worstcase IR drop: 8.80e-03 V                                     (VSS, grid trial)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``first_pass``
     - this run
   * - M7 strap pairs
     - 5
     - 14
   * - static IR drop, VDD / VSS, 0.63 V
     - 15.4% / 18.9% (sign-off)
     - 1.16% / 1.40% (grid trial on the first pass's layout)
   * - worst drop point
     - lane 3 register file, 24 um west of the first pair
     - lane 3 register file centre
   * - east column
     - abutted
     - 2.16 um gaps
   * - slew repairs before placement legalization
     - 11 nets
     - 21 nets, ``test_mode`` included
   * - global route overflow
     - 0
     - 0
   * - setup WNS at global route, after repair
     - +0.035 ps
     - +1.2 ps
   * - hold WNS at global route, after repair
     - +8.0 ps
     - +8.0 ps
   * - hold buffers at the clock tree, area added
     - 191, +1.9%
     - 4,591, +1.9%
   * - wire length at global route
     - 824,908 um
     - 835,752 um

.. list-table:: Repair margins, clock tree and global route of this placement
   :header-rows: 1

   * - setup / hold margin
     - setup WNS at global route
     - hold WNS at global route
     - hold buffers area at the tree
     - overflow
   * - 0 / 8 ps
     - +1.2 ps
     - +8.0 ps
     - +1.9%
     - 0
   * - 40 / 15 ps
     - +40.3 ps
     - +15.0 ps
     - +2.5%
     - 0
   * - 55 / 15 ps (kept)
     - +55.5 ps
     - +15.0 ps
     - +2.5%
     - 0

What failed or went unchecked
-----------------------------

- No detailed route, extraction or sign-off ran on this layout. The IR figures come from the grid
  trial on the first pass's layout, not from sign-off. The same trial on this run's global-route
  database, with the first pass's instance powers matched by name, gave the same worst drops,
  since the register-file grid and the macros' powers are unchanged. Cells new in this run had no
  power in it.
- The first pass lost 45 ps of setup between global route and sign-off. Whether the 55 ps margin
  covers that loss on this layout is known only after a detailed route, and no ECO stage exists
  yet to repair what is left.
  An ECO script repaired the first pass's database to +5.9 ps setup and +5.1 ps hold before
  routing, but its detailed route was stopped at 2.7 million violations in the first iteration and
  35 GB (the full route of the first pass had 12,399 there). A probe showed that the incremental
  global route keeps every wire and guide, and that the repair itself takes the wires off the 107
  nets it changes. The violation count suggests that the router routed every net again from its
  guide against the wires still in place, which we have not confirmed. The script is not part of
  the flow.
- The clock tree stage reports 4,591 hold buffers where the first pass reported 191 for the same
  area. We did not find out why the count differs.
- Clock-pin slew behind the capture output gate was not measured; the ECO script's sizing of the
  leaf drivers lowered the worst leaf net only from 78.4 to 73.9 ps at SS.
- The M4 spacing fix is only judged by the gap; the router has not run on it.
