First full pass
===============

``make signoff`` on a clean checkout of commit 9f8d177 (RTL of commit 86c2848) took the design from
synthesis through scan stitching, the clock trees and routing to GDS on 8 threads, then ran the
project's own checks, the scan shift simulation on the routed netlist and the whole sign-off
command in both modes at SS, TT and FF. The flow took 2 hours 20 minutes, of which detailed routing
took 1 hour 44 minutes. The sign-off figures below are from the run at commit 286309e on the same
layout, which added the crossing entries, held the resets high in shift and recorded
``runs/signoff.csv``.

.. image:: layout.png
   :width: 300

.. image:: wire_density.png
   :width: 200

The second picture is the routed wire density of the signal and clock nets on M2 to M7 in 5 um
tiles (``scripts/wire_density_image.py``), pale below 4% and darkest above 16% of the tile area.
Wiring gathers in the centre band between the replay banks, where the transmit and receive paths
meet. Global routing had no overflow on any layer, with M7 at 7.5% beside the reserved stripes.

Cause and fix
-------------

The run stopped short of GDS once: the final stage ran ORFS's ``do-finish``, which writes the
database, DEF, netlist and SPEF but no GDS. The stage now runs ``do-gds`` as well, and the GDS of
this run was streamed by that rule from the same DEF before the sign-off command ran.

The first sign-off read also failed ``crossings`` (no entries yet) and shift setup by 205 ps on
2,140 paths from ``core_rst_n`` through the bypassed reset synchronizer to scan flop D pins. The
crossings are now listed, and the shift mode holds the resets high as the top does while shifting.

What remains is listed in ``signoff/pending``:

- Setup at SS misses by 44.6 ps on four ``tx_gen`` endpoints (``crc_state`` to ``new_word``). Global
  route had met setup with 0.035 ps to spare; the detailed routes of this cone came out longer.
- Hold at FF misses by 1.0 ps on four scan inputs of the capture FIFO entries.
- ``test_mode`` reaches its loads through ``INVx1`` cells, 73 on one of them, with up to 2.3 ns
  of slew on 177 pins. The flow holds it by case analysis, and repair skips a constant net. The
  next pass buffers it explicitly.
- Two registers behind the capture output gate see 73.2 ps of clock slew at TT, over sign-off's
  60 ps. The ``ICGx1`` drives its tree with 133 ps at the first buffers.
- Static IR drop is 15.4% on VDD and 18.9% on VSS at the lane 3 elastic-buffer macro. The grid is
  fed only over five M7 strap pairs 29 um apart.
- Three M4 spacing markers sit where the bit 0 wire of each macro of the east column meets the
  macro below it. The column is abutted with no gap.

Report lines
------------

::

   [INFO RSZ-0032] Inserted 191 hold buffers.                      (clock tree)
   [INFO RSZ-0032] Inserted 172 hold buffers.                      (global route)
   Total          4994701       1231473           24.66%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 3.
   PASS clock_report: 52 items, 0 failed
   PASS gray_table: 48 items, 0 failed
   PASS check_layout: 8 items, 0 failed
   Scan shift passed: 16 chains, 10853 bits checked, 0 misses
   fail setup/func/SS: -0.044555 ns (at least 0), u_tx_gen.crc_state[48]$_SDFF_PP1_/QN to u_tx_gen.new_word[152]$_SDFF_PN0_/D; 4 of 21456 endpoints miss
   fail hold/func/FF: -0.001011 ns (at least 0), u_capture.g_entry[3].value[71]$_DFF_P_/QN to u_capture.g_entry[13].value[90]$_DFF_P_/SI; 4 of 21386 endpoints miss
   fail drop/VDD: 15.443 % (at most 2), 97.3 mV at u_eb3.u_bank0.u_macro (4.12, 41.568)
   fail drop/VSS: 18.942 % (at most 2), 119 mV at u_eb3.u_bank0.u_macro (4.12, 40.8)
   figures: synth_cells=53453 die_area_um2=46471 core_area_um2=45525 cell_area_um2=9932.6 wire_length_um=7.1196e+05 power_mw=141.21

``worst_paths.txt`` has the worst path of each clock group in both modes at every corner, and
``signoff_checks.txt`` the verdict of each check. ``runs/signoff.csv`` holds the recorded figures.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - trial global route
     - first full pass, routed
   * - ``core_clk`` setup WNS at SS
     - -31.2 ps (clock gating)
     - -44.6 ps (4 endpoints)
   * - hold WNS at FF
     - not read
     - -1.0 ps (4 endpoints)
   * - ``core_clk`` insertion, skew at SS
     - not read
     - 321.6 ps, 78.4 ps with macros
   * - overflow
     - 0
     - 0
   * - router markers
     - not routed
     - 3
   * - IR drop VDD, VSS
     - not run
     - 15.4%, 18.9%

What failed or went unchecked
-----------------------------

- The misses above. Each is in ``signoff/pending`` with its figure.
- The deck ran on 98 of the die's 486 windows, as the command draws them; 35,586 markers in 17
  rules that stock blocks break too are not judged.
- LVS traced the GDS's metal to the cells' pins; ASAP7 has no LVS deck, and the macros are black
  boxes.
- Timing through the macros rests on typical-only views and is an estimate, as is their power.
- No ECO was run on the routed database.
