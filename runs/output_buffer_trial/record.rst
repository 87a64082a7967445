Output buffer trial
===================

``make signoff`` on a clean clone of commit 2a41d2c, which moves every output's port buffer to
its pin before the first repair, on 8 threads. It ran beside the release run ``release_1_2``. Its
detailed route was killed for lack of memory while the release run's sign-off ran, and the same
``make signoff`` went on in the same checkout from global route, whose database came out with the
same md5. Routing ended with 0 violations.

.. image:: layout.png
   :width: 300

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

Routed, the tree came out within its limits. Insertion fell from 381.4 ps at global route to
339.5 ps, 39.6 ps of correlation against 30.1 ps in ``release_1_2``, and the late group is still
the latest. Every own check passed, and the models' output arcs agree with the block to within
0.82 ps. Sign-off fails on data-pin slew, below.

Report lines
------------

``worst_paths.txt`` has the worst path of each clock group in both modes at every corner.

::

   Output buffers moved to their pins: 556, farthest move 55.1 um, landing on a macro: 0
   outputs 572, driver more than 20 um from the pin: 0            (after detailed placement)
   FAIL insertion/core_clk/SS: 381.4 ps at u_capture.g_entry[2].g_slice[2].value[15]$_DFF_P_/CLK, limit 350
   PASS skew/core_clk/SS: 75.3 ps, u_tx_out.tx_data2[5]$_SDFFE_PN0P_/CLK at 306.1 to u_capture.g_entry[2].g_slice[2].value[15]$_DFF_P_/CLK at 381.4, limit 80
                                                                  (global route)
   [INFO DRT-0199]   Number of violations = 0.
   ECO list: setup WNS 7.1 ps at WC, hold WNS 8.1 ps at BC, 2 swaps, 96 s
   PASS insertion/core_clk/SS: 339.5 ps at u_capture.g_entry[2].g_slice[2].value[15]$_DFF_P_/CLK, limit 350
   PASS skew/core_clk/SS: 65.4 ps, u_tx_out.tx_data2[2]$_SDFFE_PN0P_/CLK at 274.1 to u_capture.g_entry[2].g_slice[2].value[15]$_DFF_P_/CLK at 339.5, limit 80
   PASS arcs_agree: largest difference 0.00 ps on inputs (limit 0.5), 0.82 ps on outputs (limit 2.0); differing: 0

Before and after
----------------

Global route, global-route parasitics, ``make own-checks OWN_CHECKS=clock_report``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``release_1_2``
     - this run
   * - ``core_clk`` insertion, SS (limit 350)
     - 350.4 ps
     - 381.4 ps
   * - ``core_clk`` skew, SS / FF (limit 80)
     - 52.2 / 49.7 ps
     - 75.3 / 60.7 ps
   * - ``core_clk`` mean register arrival, SS
     - 324.0 ps
     - 335.2 ps
   * - hold buffers inserted at global route
     - 256
     - 343
   * - global-route overflow
     - 0
     - 0

Routed, after the ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - ``release_1_2``
     - this run
   * - output buffers more than 20 um from their pins
     - 55
     - 0
   * - timing models' output arcs, SS / TT / FF (limit 2)
     - 7.53 / 7.90 / 9.03 ps
     - within 0.82 ps at each
   * - ``core_clk`` insertion, SS (limit 350)
     - 320.3 ps
     - 339.5 ps
   * - ``core_clk`` skew, SS / FF (limit 80)
     - 53.0 / 48.1 ps
     - 65.4 / 56.4 ps
   * - transmit port registers from the mean, SS
     - -25.6 to +27.3 ps
     - -29.8 to +21.0 ps
   * - capture port registers from the mean, SS
     - -17.5 to +7.9 ps
     - -13.4 to +10.2 ps
   * - macro clock pins from the mean, SS
     - -22.3 to +5.3 ps
     - -27.3 to +7.2 ps
   * - setup / hold WNS from the ECO's extraction
     - +6.2 / +6.7 ps
     - +7.1 / +8.1 ps
   * - ``make own-checks``, ``make scan-shift``, ``make views``
     - pass, pass, fail
     - pass, pass, pass

Its sign-off command ends::

   SIGNOFF FAIL lle (not signed off): 28 passed; failed: electrical, rebuilt; not applicable: frozen, antenna, levels, faults

``rebuilt`` fails because the committed views are release 1.2's. ``electrical`` fails on data-pin
slew at SS in both modes: 3 pins over Liberty's 320 ps, worst 328.6 ps at ``_81044_/B``. All three
hang on ``net9060``, which the placement repair buffer ``place9061`` (BUFx5) drives to 9 loads
spread up to 47 um from it. That is the class of miss that the 20% slew margin closed in
``release_1_0``, where the global-route estimate rated such a net below sign-off's figure. We did
not trace why this net escaped the margin.

What failed or went unchecked
-----------------------------

- The routed insertion of 339.5 ps leaves 10.5 ps to the limit, against 29.7 ps in
  ``release_1_2``.
- The move is taken out of release 1.2 (4f986b3), because a layout of its own needs its views and
  figures committed and compared by another full run, and this layout misses data-pin slew.
- Its sign-off compared ``record`` against release 1.2's figures, so its figures were not
  recorded in ``runs/signoff.csv``.
