Tree and repair trials before the fifth pass
============================================

These trials prepared the fifth pass. Each ran from synthesis or from a saved placement to global
route on 6 threads, and was judged on global-route parasitics (``scripts/clock_report.tcl`` with
``LLE_PARASITICS=global_route``). No trial was routed in detail.

Global-route parasitics as a judge
----------------------------------

On run ``fourth_pass``'s ``5_1_grt.odb`` the clock report reads ``core_clk`` skew 105.6 ps at SS and
98.2 ps at FF, against 106.6 and 96.1 ps on the routed layout. Insertion reads 373.8 ps against
336.7 ps routed, so we take skew from global route and insertion from the routed layout.

Capture FIFO slices
-------------------

Run ``fourth_pass`` had one clock gate per capture FIFO entry, each driving 265 registers spread
over about 200 um of the east edge, and those registers were both the earliest and the latest of
``core_clk``. With one gate per entry and 64-bit slice (commit b89b5f2), the latest capture register
came 31.7 ps after the mean at global route. The skew's late end moved to the transmit registers of
lane 3 in the channel west of the south macro group.

Late leaves in the south-west channel
-------------------------------------

The branch buffer ``clkbuf_4_0__f_core_clk_regs`` stands at the top of the south macro group
(38.2, 86.1 um) and feeds leaf buffers down to (14.6, 21.6 um). Its stage took 72 ps against 25 to
35 ps for the other stages of the same path, and the channel's registers came 42 ps after the mean.

::

  u_tx_out.tx_data3[55]$_SDFFE_PN0P_/CLK      SDFHx1_ASAP7_75t_L     13.1   27.8 arr  361.3
  clkbuf_leaf_194_core_clk_regs/A             BUFx12f_ASAP7_75t_SL   14.6   21.6 arr  326.5
  clkbuf_4_0__f_core_clk_regs/A               BUFx12f_ASAP7_75t_SL   38.2   86.1 arr  254.5
  clkbuf_3_0_0_core_clk_regs/A                BUFx12f_ASAP7_75t_SL   54.4   85.0 arr  219.4

We tried three remedies on the same placement (sliced FIFO, the CRC before commit cd2d651).

.. list-table:: ``core_clk`` at global route, ps
   :header-rows: 1

   * - trial
     - SS latest
     - SS skew
     - FF skew
     - transmit registers from the mean, SS
   * - gate feeds of ``fourth_pass`` kept
     - 361.3
     - 83.5
     - 79.1
     - -7.1 to 43.5
   * - gate feeds removed
     - 362.5
     - 83.4
     - 77.6
     - -9.4 to 41.7
   * - late leaves onto the net above their branch
     - 363.3
     - 85.1
     - 65.6
     - -13.3 to 38.7
   * - copy of each branch buffer for loads beyond 40 um, every level
     - 358.9
     - 87.4
     - 81.7
     - -8.5 to 45.1
   * - the same, leaf-driving branches only
     - 356.0
     - 80.8
     - 70.7
     - -9.7 to 34.3
   * - late leaves on a buffer of their own, fed two levels higher (kept)
     - 352.8
     - 71.6
     - 57.5
     - -8.6 to 21.0

Moving the late leaves onto the net above their branch loaded that net with their long wire, so
that the leaves beside them, in ``rx_flit`` and ``deskew``, became the late ones. A copy of the
branch buffer changed little, since eight of its ten loads were the far ones. The kept step gives
the late leaves of a branch one new buffer beside the cell it skips, fed from the net two levels
above, so the feeding net takes one pin and no wire.

Scan order and hold buffers
---------------------------

On ``fourth_pass`` we counted 6,778 hold buffers in the final netlist (670.8 um2): 6,060 from the
tree stage and 718 from global route. The tree stage's log said 555 hold buffers in run
``second_pass`` because the resizer's counter restarted during the repair. That run's database
held 5,937. About 5,970 of the 6,778 sit on scan hops, and the hop type decides.

.. list-table:: Scan hops of ``fourth_pass`` by clock branch
   :header-rows: 1

   * - hop
     - hops
     - hold buffers
   * - same leaf
     - 3,316
     - 25
   * - same gate, another leaf
     - 1,855
     - 656
   * - another gate
     - 4,642
     - 5,238

Ordering each chain by clock gate group (commit e169b07) gave these figures at the tree stage on
the sliced FIFO's placement.

.. list-table::
   :header-rows: 1

   * - figure
     - by location
     - by gate group
   * - scan hops between gate groups
     - 4,655
     - 78
   * - scan wire
     - 16,567 um
     - 38,599 um
   * - hold buffers in ``4_cts.odb``
     - 5,704 (582.2 um2)
     - 2,004 (204.5 um2)
   * - setup after the tree's repair
     - +55.86 ps
     - +55.06 ps

The longest hop grew from 141 to 198 um, where a chain's two halves meet.

Data-pin slew of ``fourth_pass``
--------------------------------

All 41 pins over Liberty's 320 ps sit on two nets, and neither is driven by a hold buffer.

.. list-table::
   :header-rows: 1

   * - net driver
     - loads
     - wire (HPWL / routed)
     - slew at global route / sign-off
   * - ``place7244`` (BUFx10, placement repair)
     - 110
     - 19.5 / 95.7 um
     - 183 / 335 ps (FF)
   * - ``u_tx_out.fields[1]`` QN, a scan hop
     - 4
     - 100.8 / 113.1 um
     - 281 / 337.3 ps (SS)

The repair after global route ran with no slew margin. In run ``second_pass`` it had buffered
the scan hop, and in ``fourth_pass`` the estimate stayed under the limit. Commit d6dfbe0 sets a
20% slew and cap margin and a fanout cap of 100 at global route. On a copy of the fourth pass's
global route this added 30 buffers and left no pin over 256 ps estimated, net7243 at 24.5 ps.

Transmit CRC at placement
-------------------------

The CRC of commit cd2d651 made the transmit check logic one gate level deeper in a quick
synthesis. At placement (SS, placement parasitics) ``core_clk`` setup read +60.7 ps with the new CRC
against +53.4 ps with the old one, and the worst endpoints moved from ``tx_gen.new_word`` to
``tx_out.tx_data2``.

On the fifth pass's placement
-----------------------------

The fifth pass (``runs/release_1_0``) placed the new CRC with the new scan order and power grid,
and its tree came out 40 ps later than the trials' and with the capture output registers early.
At global route ``core_clk`` read 91.6 ps of skew at SS, from ``u_capture.cap_status[4]`` at
300.1 ps to ``u_rx_flit.capture_word[202]`` at 391.7 ps, and the capture port registers stood
-60.7 to +15.7 ps from the mean. The tree builder balanced the register tree against the latest
gated branch with 27 delay buffers on its trunk, 4 more than in the trials, while the one clock
gate of the 265 capture output registers, which span the whole east edge, brought some of them in
58 ps early.

Two more steps were tried on copies of that placement, again to global route.

.. list-table::
   :header-rows: 1

   * - trial
     - SS skew
     - FF skew
     - capture registers from the mean, SS
   * - fifth pass as built
     - 91.6
     - 69.5
     - -60.7 to +15.7
   * - early gates take a later tree net within 40 um (one gate moved)
     - 91.6
     - 69.5
     - -60.9 to +15.5
   * - early gates get up to four buffers in front of their clock pin (3 buffers)
     - 103.1
     - 84.9
     - -49.1 to +10.2

The buffers brought the output gate's mean from -26.4 to -10.5 ps on placement parasitics, but
at global route a delayed entry gate's registers became the latest, at 418.8 ps. Neither step is
in the flow. The output registers' spread is the same structure that the entries had before
commit b89b5f2, one gate over the whole edge, and slicing the output gate by quarter is the next
change we would make.

Not checked
-----------

- None of these trials was routed, so the routed skew of the kept tree is the fifth pass's.
- The scan order was not tried together with the kept tree step before the fifth pass.
- The slew fixes were tried at global route on a probe's own global route, without pin access.
