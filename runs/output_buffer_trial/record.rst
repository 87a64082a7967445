Output buffer trial
===================

``make signoff`` on a clean clone of commit 2a41d2c, which moves every output's port buffer to
its pin before the first repair, on 8 threads. It ran beside the release run ``release_1_2`` and
was judged at global route.

Cause and fix
-------------

The timing models leave out the wire from the last cell to the pin, and global placement had left
the output buffers up to 61 um from their pins, so the models' clock to output came out up to
9.03 ps early against the check's 2 ps (``runs/release_1_1``). The change moves 556 port buffers
to their pins, clamped to the core, before ``repair_design``. The 16 ``scan_out`` buffers already
stand at their pins. After detailed placement no output buffer stands more than 5.2 um from its
pin, and no buffer landed on a macro.

The register's inverter now drives the long wire. At placement that costs ``tx_data1[17]`` 39 ps
of clock to output (174.2 to 213.6 ps), and the worst output slack at SS falls from 206.1 to
158.9 ps on ``cap_data`` and from 259.5 to 259.4 ps on ``tx_data``. ``repair_design`` found the same 45
slew misses as before and inserted the same 80 buffers.

The trees are built on the changed placement, and there the ``core_clk`` tree came out 11 ps
deeper at global route, with one late group. The 64 registers behind
``u_capture.g_entry[2].g_slice[2]`` arrive 353.3 to 381.4 ps, and their gate's clock pin 15 ps
after its neighbours'. We did not trace why that gate lies deeper; the tree stage has no step that
holds the latest group under the insertion limit.

Report lines
------------

::

   Output buffers moved to their pins: 556, farthest move 55.1 um, landing on a macro: 0
   outputs 572, driver more than 20 um from the pin: 0            (after detailed placement)
   FAIL insertion/core_clk/SS: 381.4 ps at u_capture.g_entry[2].g_slice[2].value[15]$_DFF_P_/CLK, limit 350
   PASS skew/core_clk/SS: 75.3 ps, u_tx_out.tx_data2[5]$_SDFFE_PN0P_/CLK at 306.1 to u_capture.g_entry[2].g_slice[2].value[15]$_DFF_P_/CLK at 381.4, limit 80

Before and after
----------------

Global route, global-route parasitics, ``make own-checks OWN_CHECKS=clock_report``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release_1_2``
     - this run
   * - output buffers more than 20 um from their pins
     - 55
     - 0
   * - ``core_clk`` insertion, SS (limit 350)
     - 350.4 ps
     - 381.4 ps
   * - ``core_clk`` skew, SS / FF (limit 80)
     - 52.2 / 49.7 ps
     - 75.3 / 60.7 ps
   * - ``core_clk`` mean register arrival, SS
     - 324.0 ps
     - 335.2 ps
   * - transmit port registers from the mean, SS
     - -25.0 to +26.4 ps
     - -29.0 to +14.1 ps
   * - hold buffers inserted at global route
     - 256
     - 343
   * - global-route overflow
     - 0
     - 0

What failed or went unchecked
-----------------------------

- Global route reads ``core_clk`` insertion about 30 ps above the routed figure (350.4 against
  320.3 ps in ``release_1_2``), so the routed insertion of this layout would lie near the 350 ps
  limit.
- The move is taken out of release 1.2 (4f986b3), because a layout of its own needs its views and
  figures committed and compared by another full run.
