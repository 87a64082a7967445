Third full pass
===============

``make signoff`` on a clean checkout of commit c9fb418 (RTL of commit 86c2848) ran from synthesis to
GDS on 8 threads in 1 hour 45 minutes, with detailed routing in 50 minutes at 30.1 GB, then ran the
project's own checks, the scan shift simulation and the whole sign-off command. It was the first
run with the ECO stage and with the tree's gate feeds and leaf cuts. The ECO wrote a damaged
database, so the run ends SIGNOFF FAIL on routing, DRC, LVS and parasitics, and its timing figures
after the ECO do not stand.

.. image:: layout.png
   :width: 300

Cause and fix
-------------

The first pass missed setup by 44.6 ps and hold by 1.0 ps after routing, and no ECO could follow,
since the router started over on every net after the draft's repair. The new ECO stage
(``flow/eco.tcl``) extracts the routed layout and swaps cells between the L, R and SL flavours
only. These share outline and pin shapes, so no wire moves and the router does not run. Setup is
mended by the resizer's ``vt_swap`` move. That move also changes drive strength where a faster
cell is found so, and such a swap is taken back to the old size in the new flavour. Hold is mended
by our own loop, which moves cells of a missing path to a slower flavour, the data path first and
then the buffers of the launch clock. On the first pass's routed database the stage took setup
from -44.6 to +5.3 ps and hold from -1.0 to +0.7 ps with 11 swaps in 147 s.

The global-route run of this placement (``second_pass_grt``) was not read for clock trees. Read by
``scripts/clock_report.tcl`` at the tree stage, with placement parasitics, it gave ``core_clk``
358.2 ps of insertion and 98.0 ps of skew, both over their limits. The latest registers were those
behind three capture FIFO clock gates, whose registers arrived 24 to 34 ps after the clock's mean,
and the earliest pins were the macros, which stand about 40 ps ahead by plan. After the tree is
built, a gate whose registers arrive more than 10 ps after the mean now takes its clock from the
net above its driver, and a leaf net whose registers span more than 60 um is cut into groups of
40 um, each with a copy of the leaf buffer.

What this run found
-------------------

The router left no violation, and the extracted layout before the ECO missed setup by 28.6 ps and
met hold by 1.7 ps. The ECO chose three swaps to SLVT and reached +5.4 ps of setup. It then wrote
its database from the session that had extracted the layout. Sign-off read 32,324 routing
violations, 7 open nets, 7 nets without parasitics and 34 shapes of the database missing from the
GDS, where the router had left none. A DEF of that database was 52 MB against 92 MB for the
router's. Extraction now runs in a session that writes no database.

The same stage, rerun with extraction apart on this run's routed database, still lost the wires of
one net of a cell that the resizer had tried (``_02011_``, 1,099 lines of DEF). The repair session
therefore writes only a list of swaps, and a fresh session applies them to the router's database.
That DEF then differs from the router's only in the three swapped masters. The stage fails with
FLW-0944 when a listed swap changes the layout; we saw it fail on a list that swaps
``XNOR2x2_ASAP7_75t_L`` for ``XNOR2x1_ASAP7_75t_SL``.

The gate feeds did not hold after routing. ``core_clk`` skew rose to 100.6 ps at SS and 91.5 ps at
FF. The registers of capture FIFO entry 0, whose gate was moved up, arrive at 225.3 ps, 57 ps ahead
of the mean, where the tree stage had estimated 11 ps. Placement parasitics overstate the delay of
the upper tree nets that the gates now hang on. The largest insertion fell to 326.0 ps, and
clock-pin slew fell to 58.6 ps at TT, under the 60 ps limit.

Report lines
------------

::

   Clock gate feeds: 7 gates moved up
   Long leaf nets: 3 split, 3 buffers added
   [INFO RSZ-0032] Inserted 5917 hold buffers.                     (clock tree)
   [INFO RSZ-0032] Inserted 442 hold buffers.                      (global route)
   [INFO DRT-0199]   Number of violations = 0.
   ECO before: setup WNS -28.6 ps TNS -55.1 ps at WC, hold WNS 1.7 ps TNS 0.0 ps at BC
   ECO done: setup WNS 5.4 ps at WC, hold WNS 1.7 ps at BC, 3 cells swapped, 118 s
   FAIL skew/core_clk/SS: 100.6 ps, u_capture.g_entry[0].value[259]$_DFF_P_/CLK at 225.3 to u_capture.g_entry[10].value[93]$_DFF_P_/CLK at 326.0, limit 80
   routing fail opens | 7 of 64786 signal nets open
   SIGNOFF FAIL lle (not signed off): 19 passed; failed: routing, ir, drc, lvs, parasitics, slack, clocks, record; open: electrical

``signoff_checks.txt`` has the verdict of each check.

Before and after
----------------

.. list-table:: Tree trials on this placement, ``scripts/clock_report.tcl`` with placement parasitics
   :header-rows: 1

   * - figure (``core_clk``)
     - tree as in ``second_pass``
     - gate feeds, cuts over 60 um (this run)
     - gate feeds, cuts over 40 um into 30 um
     - gate feeds, cuts over 60 um with dummy loads (``fourth_pass``)
   * - leaf nets cut, buffers added
     - none
     - 3, 3
     - 27, 29
     - 62, 77
   * - clock gates moved up
     - none
     - 7
     - 13
     - 13
   * - largest insertion at SS
     - 358.2 ps
     - 339.4 ps
     - 346.1 ps
     - 344.5 ps
   * - skew with macros, SS / FF
     - 98.0 / 78.7 ps
     - 80.8 / 78.2 ps
     - 87.5 / 83.9 ps
     - 84.4 / 79.6 ps
   * - largest clock-pin slew, SS / TT
     - 61.0 / 55.4 ps
     - 61.0 / 55.4 ps
     - 61.0 / 55.4 ps
     - 48.1 / 43.5 ps
   * - hold buffers at the tree, area added
     - 555, +2.5%
     - 5,917, +2.5%
     - 5,998, +2.5%
     - 6,060, +2.5%

.. list-table:: Routed, with extracted parasitics
   :header-rows: 1

   * - figure
     - ``second_pass``
     - this run
   * - setup WNS at SS before any ECO
     - -11.2 ps
     - -28.6 ps (flow's own extraction)
   * - ``core_clk`` insertion at SS
     - 332.5 ps
     - 326.0 ps
   * - ``core_clk`` skew with macros, SS / FF
     - 97.0 / 80.4 ps
     - 100.6 / 91.5 ps
   * - clock-pin slew at TT
     - 72.4 ps
     - 58.6 ps
   * - router violations in sign-off
     - 0
     - 32,324 (after the damaging ECO)

What failed or went unchecked
-----------------------------

- Every figure that sign-off took after the ECO, setup and hold included, comes from the damaged
  database and is not recorded as this run's result.
- The skew rise is explained by the estimate and route gap of one moved gate; the other six moved
  gates were not read one by one.
- The tree stage's count of hold buffers rose tenfold with the same area added. We did not find
  out why.
