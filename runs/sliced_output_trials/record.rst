Tree trials on the sliced capture output
========================================

These trials prepared the sixth pass. One synthesis and placement of commit db43047, whose capture
output registers have one clock gate per 64-bit slice, ran with the flow of 4941812 (trial
``sliced_output_grt``). The later trials restarted from its ``3_place.odb`` with the tree step
changed, ran the tree and global route on 8 threads as the full flow does, and were judged on
global-route parasitics (``scripts/clock_report.tcl`` with ``LLE_PARASITICS=global_route``). No
trial was routed in detail.

Cause
-----

In run ``release_1_0`` one clock gate drove all 265 capture output registers along the east edge.
The tree builder judged that branch the longest, put 27 delay buffers on the register trunk to
meet it, and the registers still came in up to 72.8 ps before the mean. With the output gate
sliced, the tree builder inserted 16 delay buffers, 3 of them on the register trunk, and the
capture port registers stood -14.4 to +7.1 ps from the mean. Skew then had three causes, read from the clock report and from path traces:

- The macro clock pins stood up to 40.6 ps ahead of the register mean, and the skew limit counts
  them.
- The tree builder balanced each gated branch in steps of one delay buffer. 11 gates' registers
  came 12 to 30 ps early on placement, one capture entry slice 25 ps late.
- Leaves in the west corners, far from their branch buffer, came 30 to 35 ps late at global route.
  On placement, before the macro buffers loaded the upper nets, they read only 17 to 19 ps late
  and the late-leaf step (then from 20 ps) left them alone.

The clock-pin slew of run ``release_1_0`` at TT (74.1 ps behind ``g_entry[15].g_slice[2]``) came
from leaf buffers that the tree builder had left beside their gate, 20 to 32 um from their
registers. The sink slew at the buffer output was 10.8 ps and 74.1 ps at the far registers, with
15 fF of wire.

Fixes
-----

- Early gates get up to three ``BUFx12f`` in front of the clock pin, at the gate, kept while the
  registers stay within 12 ps after the mean. A late gate whose pin is the only load of a delay
  buffer is fed from ahead of it.
- Macro pins more than 20 ps ahead get up to two buffers in front of their own. Taking the feed one
  level lower instead (trial ``early_gates_grt``) hung the macro buffer's wire on the branch net
  ``clknet_4_0__leaf_core_clk_regs`` and made its leaf 9 ps later, so the transmit registers
  became the latest at 367.7 ps.
- The macro buffers are hung before the late-leaf step, which now runs from 15 ps with 2 ps of
  slack on its guard that no register gets later. The two south-west branches under one net had
  each made the other's latest register up to 1 ps later and were both refused.
- Leaf buffers more than 10 um from the centre of their registers are moved there (82 moved).

Figures
-------

.. list-table:: ``core_clk`` at global route, ps
   :header-rows: 1

   * - trial
     - SS skew
     - FF skew
     - SS insertion
     - transmit registers, SS
     - capture registers, SS
     - macro pins, SS
     - worst clock pin slew, TT
   * - ``sliced_output_grt``
     - 73.5
     - 62.4
     - 358.5
     - -8.8 to +32.2
     - -14.4 to +7.1
     - -40.6 to +4.5
     - 48.4
   * - ``early_gates_grt``: gate pads, macro feeds one level lower
     - 85.9
     - 73.1
     - 367.7
     - -8.4 to +41.6
     - -16.0 to +7.0
     - -44.3 to +16.0
     - 44.2
   * - ``macro_pads_grt``: macro pads, macros hung first, late-gate bypass, late leaves from 15 ps
     - 58.4
     - 54.0
     - 360.1
     - -21.4 to +34.8
     - -11.3 to +8.8
     - -23.6 to +8.2
     - 59.4
   * - ``leaf_buffers_grt``: leaf buffers at their registers
     - 59.0
     - 52.9
     - 356.7
     - -26.2 to +32.1
     - -15.3 to +8.7
     - -24.3 to +7.8
     - 42.1
   * - ``late_slack_grt``: 2 ps slack on the late-leaf guard (commit 8e12b35)
     - 52.2
     - 49.7
     - 350.4
     - -25.0 to +26.4
     - -13.9 to +9.7
     - -25.7 to +7.5
     - 42.1

The last trial's tree log reads::

   Leaf buffers moved to their registers: 82
   Late leaves of clknet_4_1__leaf_core_clk_regs: 9 leaves fed 1 levels higher, registers 28.6 to 20.5 ps from the core_clk mean
   Late leaves of clknet_4_0__leaf_core_clk_regs: 6 leaves fed 1 levels higher, registers 29.0 to 10.7 ps from the core_clk mean
   Late leaves: 5 buffers added
   Early gates: 15 buffers added; late gates: 1 buffers taken out
   Macro clock buffers: 28, 20 buffers added in front

Global route had no overflow, and its repair met the 55 ps setup and 15 ps hold margins.

What was not checked
--------------------

- No trial was routed. Global route read insertion 30 to 37 ps above the routed figure in runs
  ``fourth_pass`` and ``release_1_0``, and skew from 2 ps high to 12 ps low, so 350.4 ps of
  insertion here is not yet a routed figure.
- The macro pins' later clock costs the macro inputs hold margin. The repair met it at global
  route, but the routed hold buffers were not counted here.
- Clock-pin slew at TT was read on global-route parasitics only. The routed slew of run
  ``release_1_0`` on a displaced leaf was well above any global-route figure seen here.
