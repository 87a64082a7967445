Clock tree trials
=================

Three clock-tree runs on the placed database of the first full pass (RTL of commit 86c2848, scan
stitched), each read by ``scripts/clock_report.tcl`` with placement parasitics. They decided how the
macro clock pins are hung on the tree and which tree settings the full pass keeps.

Cause and fix
-------------

The stock tree of the trial global route put the 20 macros and the 22 clock gates on a macro tree
of their own, and ``core_clk`` had 423 ps of mean insertion. With ``BUFx12f_ASAP7_75t_SL`` buffers
and ``-balance_levels`` the register mean fell to 299 ps at SS.

A first pass took the macro clock pins off before the tree and aimed each, afterwards, 40 ps ahead
of the register mean on an upper net of the tree. Long branches there are slow, and the pins landed
up to 860 ps late. Hung on the earliest leaf net within 40 um (run ``leaf``), they came 17 to 99 ps
late, with up to 192 ps of slew on the long leaf wires, and hold repair took 552 buffers. Run
``buffered`` gives each pin a ``BUFx12f`` of its own fed two levels above the nearest leaf buffer,
which brought skew under 80 ps and the insertion under 350 ps.

Run ``gates`` also sized the 22 clock gates from ``ICGx1`` to ``ICGx4`` and held leaf clusters to
12 sinks within 30 um, to bring clock-pin slew at the typical corner toward sign-off's 60 ps. It
made the gated branches worse and was not kept.

Report lines
------------

::

   Clock gates: 22 ICGx1 upsized to ICGx4                       (gates)
   Macro clock buffers: 28, 0 fed one level lower               (buffered)
   [INFO RSZ-0032] Inserted 191 hold buffers.                   (buffered)
   core_clk  SS    8825     12     22  11343      263.1     341.0    77.9   302.5  u_tx_out.skid_data[204]$_SDFFE_PN0P_/CLK

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (``core_clk``)
     - ``leaf``
     - ``buffered`` (kept)
     - ``gates``
   * - largest insertion at SS
     - 398.0 ps
     - 341.0 ps
     - 343.6 ps
   * - skew with macros, SS / FF
     - 134.9 / 118.4 ps
     - 77.9 / 68.7 ps
     - 99.7 / 84.0 ps
   * - macro pins from the mean, SS
     - -2.6 to +69.5 ps
     - -29.5 to +12.7 ps
     - not read
   * - transmit registers from the mean, SS
     - -7.6 to +49.5 ps
     - -2.3 to +38.6 ps
     - -8.5 to +38.5 ps
   * - largest clock-pin slew at TT
     - 187.4 ps
     - 85.2 ps
     - 168.0 ps
   * - hold buffers at the tree stage
     - 552
     - 191
     - 344

What failed or went unchecked
-----------------------------

- Clock-pin slew at the typical corner stays over sign-off's 60 ps at the registers behind the
  capture FIFO's clock gates (85.2 ps in ``buffered``).
- The macro pins stand up to 29.5 ps ahead of the mean, short of the planned 40 ps.
- These figures use placement parasitics. The routed figures are in ``runs/first_pass``.
