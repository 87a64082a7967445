Trial placement at 941 ps
=========================

The full design (``REPLAY_FLITS`` = 128, RTL of commit 1291417) was synthesized, swapped to scan
flops, floorplanned on the designed outline and placed through detailed placement with
``make place`` on 8 threads. Synthesis took 2 minutes 15 seconds and global placement 4 minutes.

Cause and fix
-------------

An estimate on the synthesized netlist with ideal wires had shown -217 ps, in the word-7 CRC and FEC
trees of ``lle_tx_gen`` and ``lle_rx_flit`` and the output mux of ``lle_tx_out``. Registered
first-word and last-word flags now replace decodes of the word count, the code registers preset
after word 7 instead of taking a select in front of the trees, and clock gates on the ``tx_gen``
word and code registers take the ``advance`` fanout. On the earlier global placement without
repair ``tx_gen`` was at -25.9 ps. After the change the placed design meets 941 ps at SS.

Report lines
------------

::

   Outline: cells 8992.1 um2, macros 14510.8 um2, core 45525.0 um2, utilization 51.6%
   Scan flop swap: 9829 flops now SDFH
   Instance count before 64211, after 64222
   GROUP core_clk setup slack 35.827286 endpoint u_tx_gen.new_word[187]$_SDFF_PN0_/D
   GROUP rx_clk0 setup slack 438.145508 endpoint u_lane0.pin_valid$_SDFF_PN0_/D
   GROUP ring_clk setup slack 2676.301025 endpoint ring_out_data[24]
   tns max 0.0
   worst slack min -17.9
   Design area 23961 um^2 53% utilization.

The worst core_clk path runs from ``u_tx_gen.new_word[32]`` through nine XNOR levels of the word-7
check tree to ``u_tx_gen.new_word[187]``::

   0.0    59.2 ^ u_tx_gen.new_word[32]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
   ...    329.7 ^ _75474_/Y (XNOR2x2_ASAP7_75t_L)      fanout 6
   ...    851.0 v _81121_/Y (AO32x1_ASAP7_75t_SL)
   required 886.8, slack 35.8 (MET)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (first RTL)
     - after (commit 1291417)
   * - cells after synthesis
     - 55,208
     - 53,517
   * - core_clk WNS, placed, SS
     - -25.9 ps (global placement, no repair)
     - +35.8 ps (detailed placement)
   * - rx_clk0 to rx_clk3 WNS
     - met
     - +435.2 ps worst
   * - ring_clk WNS
     - met
     - +2,676 ps

What failed or went unchecked
-----------------------------

- Hold misses of up to 17.9 ps at the FF corner on the macro data inputs (fakeregfile and
  fakeram hold of 58 ps with the 10% typical-view derate). Hold is repaired after the clock tree,
  which this run did not reach.
- One net from the core reset synchronizer to the lane copies had a 570 ps slew before repair.
- The clock trees, routing, extraction and the sign-off timing checks were not run, so the slack
  is with ideal clocks and placement parasitics only.
- The macro figures rest on typical-only abstract views and are estimates.
