Release 1.1 run
===============

``make signoff`` on a clean clone of commit 8e12b35, beside the project's checkout so that the
locked limits were found, ran synthesis, the scan swap and stitching, placement, the clock trees,
global and detailed routing, the ECO stage, finish and GDS, then ``make own-checks``,
``make scan-shift``, ``make views`` and the sign-off command, on 8 threads with no change of
commit. The flow took 2 hours 10 minutes; detailed routing ended with 0 violations. Its sign-off
command ends::

   SIGNOFF FAIL lle (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, clocks, rebuilt, record; not applicable: frozen, antenna, levels, faults

.. image:: layout.png
   :width: 300

Cause and fix
-------------

This pass carries the third RTL change after the freeze, one clock gate per 64-bit slice of the
capture output registers (db43047), and the tree steps of ``runs/sliced_output_trials``. Its tree
came out as the last trial's: the database after the tree stage is bit for bit the trial's.

The tree step gave each of its 35 pad buffers the name of the net that the buffer drives. The
database and the router accept that, but Verilog does not. Yosys stopped on the netlist with
``Cannot add cell `\clock_gate_pad_0' because a signal with the same name``, so every sign-off
check that reads it (gatesim, equiv, rtl, structure, crossings, power, ir) ended in an error,
``parasitics`` could not match the 35 nets, and ``make scan-shift`` could not build its bench.
Commit cb59f58 names the buffers ``clock_gate_pad_buffer_N`` and ``macro_clock_pad_buffer_N``. A
tree stage of the fixed flow from the same placement gave the same instances, masters, places and
connections as this run's, with only those 35 names changed (compared line by line on a dump of
both databases).

``clocks`` failed only on its pending rows, for port skew and clock-pin slew, under which nothing
failed any more. ``rebuilt`` failed because the committed views were release 1.0's, and ``record``
because the figures moved (wire length, excepted endpoints, and power, which was not measured).

The renamed copy
----------------

``rename_pads.tcl`` renames the 35 buffers in a copy of this run's routed database, as the fixed
flow names them, and ``make orfs-do-finish orfs-do-gds`` at commit cb59f58 writes the final
database, DEF, netlist, SPEF and GDS again from it. No shape moves. On that copy ``make
own-checks``, ``make scan-shift`` and ``make views`` ran, and the sign-off command at commit
0f6fbe9, which adds the copy's views, their pending rows and this record, ends::

   SIGNOFF PASS lle: 29 passed; not applicable: frozen, antenna, levels, faults, record

A plain ``signoff run`` on the copy at commit 71b9dfb, which commits the ``runs/signoff.csv`` that
the first one wrote, ends ``SIGNOFF PASS lle: 30 passed; not applicable: frozen, antenna, levels,
faults`` with ``record`` passing. ``signoff_checks.txt`` holds the first of these runs' verdicts,
``signoff_checks_clean_run.txt`` the clean run's.

The copy is not a clean run: a clean ``make signoff`` of the fixed commit has not been run. Its
final stage, written again from the renamed database, reads some clock arrivals up to 0.6 ps
apart from the clean run's and sign-off's hold slack at FF as +6.7 ps against +6.9 ps.

Report lines
------------

::

   Leaf buffers moved to their registers: 82
   Late leaves: 5 buffers added
   Early gates: 15 buffers added; late gates: 1 buffers taken out
   Macro clock buffers: 28, 20 buffers added in front
   [INFO DRT-0199]   Number of violations = 0.
   ECO list: setup WNS 6.2 ps at WC, hold WNS 6.9 ps at BC, 1 swaps, 85 s
   PASS insertion/core_clk/SS: 320.3 ps at u_tx_out.skid_data[197]$_SDFFE_PN0P_/CLK, limit 350
   PASS skew/core_clk/SS: 53.0 ps, u_rx_flit.check_word[63]$_SDFF_PN0_/CLK at 267.3 to u_tx_out.skid_data[197]$_SDFFE_PN0P_/CLK at 320.3, limit 80
   PASS skew/core_clk/FF: 48.1 ps, u_tx_gen.u_template_high.u_macro/clk at 178.9 to u_tx_out.skid_data[197]$_SDFFE_PN0P_/CLK at 227.0, limit 80
   pass port_skew/func/SS/core_clk: 0.025701 ns (at most 0.04705), u_tx_out.skid_data[197]$_SDFFE_PN0P_/CLK at 0.2975, mean 0.2718; 0 of 835 port registers over
   pass slew/func/TT: 44.899 ps (at most 60), u_replay.replay_word[235]$_SDFF_PN0_/CLK; 0 of 9841 pins over
   Scan shift passed: 16 chains, 10853 bits checked, 0 misses           (renamed copy)
   FAIL arcs_agree: largest difference 0.00 ps on inputs (limit 0.5), 7.53 ps on outputs (limit 2.0)   (SS model)

``worst_paths.txt`` has the worst path of each clock group in both modes at every corner.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``release_1_0``
     - this run
   * - setup WNS, func, SS
     - +10.6 ps
     - +6.2 ps
   * - hold WNS, FF
     - +7.1 ps
     - +6.9 ps
   * - ``core_clk`` skew with macros, SS / FF (limit 80)
     - 103.7 / 74.3 ps
     - 53.0 / 48.1 ps
   * - ``core_clk`` insertion, SS (limit 350)
     - 361.7 ps
     - 320.3 ps
   * - capture port registers from the mean, SS (limit 47)
     - -72.8 to +10.9 ps
     - -17.5 to +7.9 ps
   * - transmit port registers from the mean, SS (limit 47)
     - -5.8 to +20.9 ps
     - -25.6 to +27.3 ps
   * - sign-off port skew, SS / TT / FF (limit 47.05)
     - 68.1 / 52.5 / 44.9 ps
     - 25.7 / 26.2 / 27.7 ps
   * - clock-pin slew, TT (limit 60)
     - 74.1 ps
     - 44.9 ps
   * - macro clock pins from the mean, SS
     - -32.6 to +11.3 ps
     - -22.3 to +5.3 ps
   * - hold buffers
     - 2,220
     - 2,322 (229.5 um2)
   * - wire length
     - 787,953 um
     - 738,012 um
   * - SLVT share
     - 5.7%
     - 6.1%
   * - timing models' output arcs, SS / TT / FF (limit 2)
     - 6.36 / 6.84 / 8.14 ps
     - 7.53 / 7.90 / 9.03 ps

What failed or went unchecked
-----------------------------

- The clean run's netlist is unreadable by Verilog tools, and its sign-off fails for that reason.
  The figures that need the netlist (gatesim, equivalence, crossings, power, IR drop) come from
  the renamed copy only.
- Open: the timing models' output arcs. ``write_timing_model`` leaves out the wire between the
  last cell and the pin, and 77 output buffers of run ``release_1_0`` stood more than 20 um from
  their pins, up to 61 um. Placing them at their pins would shorten that wire; it is not done.
- The macro clock pins stand 22.3 ps ahead to 5.3 ps behind the register mean at SS, not all
  about one buffer stage ahead as planned.
