Runs
====

One row for each run that decided something. Timing is at the SS corner (WC libraries, 5% OCV,
locked uncertainty) with placement parasitics and ideal clocks unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``trial_placement``
     - 1291417
     - detailed placement (3_5)
     - +35.8 (core_clk)
     - 0
     - -17.9 (before hold repair)
     - not routed
     - not run
     - 23,961 (53%)
   * - ``trial_global_route``
     - 1291417
     - global route (5_1)
     - -31.2 (core_clk, clock gating)
     - -400.7 (endpoints)
     - not read
     - 0
     - not run
     - not read
