Release 1.2 run
===============

``make signoff`` on a clean clone of commit 0659df6, beside the project's checkout so that the
locked limits were found, ran synthesis, the scan swap and stitching, placement, the clock trees,
global and detailed routing, the ECO stage, finish and GDS, then ``make own-checks``,
``make scan-shift``, ``make views`` and the sign-off command, on 8 threads with no change of
commit. The flow took 2 hours 16 minutes to GDS and the whole target 2 hours 42 minutes. Detailed
routing ended with 0 violations. The sign-off command ends::

   SIGNOFF PASS lle: 30 passed; not applicable: frozen, antenna, levels, faults

.. image:: layout.png
   :width: 300

Cause and fix
-------------

This run repeats ``release_1_1`` with the pad buffers named apart from their nets (cb59f58), so
that the netlist reads in Verilog tools. Its layout is that of the renamed copy of
``release_1_1``. The router's violation counts match iteration for iteration, the ECO made the
same single swap, and every sign-off figure matches the copy's, hold at FF included (+6.7 ps).
``rebuilt`` compared the committed views and ``record`` the committed ``runs/signoff.csv``, and
both passed.

``make signoff`` itself exits with an error, since ``make views`` fails its own ``arcs_agree``
item on the output arcs, as listed below.

Report lines
------------

::

   Leaf buffers moved to their registers: 82
   Late leaves: 5 buffers added
   Early gates: 15 buffers added; late gates: 1 buffers taken out
   Macro clock buffers: 28, 20 buffers added in front
   [INFO DRT-0199]   Number of violations = 0.
   ECO list: setup WNS 6.2 ps at WC, hold WNS 6.7 ps at BC, 1 swaps, 92 s
   PASS insertion/core_clk/SS: 320.3 ps at u_tx_out.skid_data[197]$_SDFFE_PN0P_/CLK, limit 350
   PASS skew/core_clk/SS: 53.0 ps, u_rx_flit.check_word[63]$_SDFF_PN0_/CLK at 267.3 to u_tx_out.skid_data[197]$_SDFFE_PN0P_/CLK at 320.3, limit 80
   PASS skew/core_clk/FF: 48.1 ps, u_tx_gen.u_template_high.u_macro/clk at 178.9 to u_tx_out.skid_data[197]$_SDFFE_PN0P_/CLK at 227.0, limit 80
   Scan shift passed: 16 chains, 10853 bits checked, 0 misses
   FAIL arcs_agree: largest difference 0.00 ps on inputs (limit 0.5), 7.53 ps on outputs (limit 2.0)   (SS model)
   PASS  record       18 of 18 items passed, 0 s

``worst_paths.txt`` has the worst path of each clock group in both modes at every corner, and
``signoff_checks.txt`` the verdict of each check.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``release_1_1``, clean run
     - this run
   * - sign-off verdict
     - FAIL, 19 passed
     - PASS, 30 passed
   * - setup WNS, func, SS
     - +6.2 ps
     - +6.2 ps
   * - hold WNS, FF
     - +6.9 ps
     - +6.7 ps
   * - ``core_clk`` skew with macros, SS / FF (limit 80)
     - 53.0 / 48.1 ps
     - 53.0 / 48.1 ps
   * - ``core_clk`` insertion, SS (limit 350)
     - 320.3 ps
     - 320.3 ps
   * - scan shift
     - bench not built
     - 16 chains, no miss
   * - timing models' output arcs, SS / TT / FF (limit 2)
     - 7.53 / 7.90 / 9.03 ps (renamed copy)
     - 7.53 / 7.90 / 9.03 ps

What failed or went unchecked
-----------------------------

- Open: the timing models' output arcs, up to 9.03 ps early at FF on 45 outputs. The cause is in
  ``runs/release_1_1``. The change that moves the output buffers to their pins (2a41d2c) came
  after this run's commit and is recorded in ``runs/output_buffer_trial``.
- The macro clock pins stand 22.3 ps ahead to 5.3 ps behind the register mean at SS, against the
  plan's 40 ps ahead.
