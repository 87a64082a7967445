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
   * - ``clock_tree`` (``buffered``)
     - 86c2848
     - clock tree (4_1), placement parasitics
     - +0.1 (core_clk, after repair)
     - 0
     - +8.0 (after 191 hold buffers)
     - not routed
     - not run
     - not read
   * - ``first_pass``
     - 86c2848
     - GDS and sign-off (extracted, SS/TT/FF)
     - -44.6 (core_clk, func, SS)
     - -79.0 (4 endpoints)
     - -1.0 (FF, 4 endpoints)
     - 0
     - 3 router markers; deck 0 judged
     - 24,443 (53.7%)
   * - ``second_pass_grt``
     - 86c2848
     - global route (5_1), after repair
     - +1.2 (core_clk)
     - 0
     - +8.0
     - 0
     - not run
     - not read
   * - ``second_pass``
     - 86c2848
     - GDS and sign-off (extracted, SS/TT/FF)
     - -11.2 (core_clk, func, SS)
     - -19.4 (4 endpoints)
     - -0.1 (FF, 1 endpoint)
     - 0
     - 0 router markers; deck 0 judged
     - 24,639 (54.7%)
   * - ``third_pass``
     - 86c2848
     - GDS and sign-off; the ECO damaged the routing
     - -28.6 (core_clk, SS, before the ECO)
     - -55.1
     - +1.7 (BC, before the ECO)
     - 0
     - 32,324 router violations after the ECO
     - not recorded
   * - ``fourth_pass``
     - 86c2848
     - GDS and sign-off (extracted, SS/TT/FF), after the ECO
     - +7.0 (core_clk, func, SS)
     - 0
     - +5.2 (FF)
     - 0
     - 0 router markers; deck 0 judged
     - 24,694 (54.8%)
   * - ``tree_trials``
     - 86c2848 with commit b89b5f2
     - global route (5_1), global-route parasitics
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
   * - ``release_1_0``
     - 3e4f3f2
     - GDS and sign-off (extracted, SS/TT/FF), after the ECO
     - +10.6 (core_clk, func, SS)
     - 0
     - +7.1 (FF)
     - 0
     - 0 router markers; deck 0 judged
     - 24,384 (54.1%)
   * - ``sliced_output_trials``
     - db43047
     - global route (5_1), global-route parasitics
     - +55.0 (core_clk, ``late_slack_grt``, after repair)
     - 0
     - +15.0 (``late_slack_grt``, after repair)
     - 0
     - not run
     - not read
   * - ``release_1_1``
     - 8e12b35 (names fixed in cb59f58 for the renamed copy)
     - GDS and sign-off (extracted, SS/TT/FF), after the ECO
     - +6.2 (core_clk, func, SS)
     - 0
     - +6.9 (FF)
     - 0
     - 0 router markers; deck 0 judged
     - 24,358 (54.0%)
   * - ``release_1_2``
     - 0659df6
     - GDS and sign-off (extracted, SS/TT/FF), after the ECO
     - +6.2 (core_clk, func, SS)
     - 0
     - +6.7 (FF)
     - 0
     - 0 router markers; deck 0 judged
     - 24,358 (54.0%)
   * - ``output_buffer_trial``
     - 0659df6 (flow of 2a41d2c)
     - GDS and sign-off (extracted, SS/TT/FF), after the ECO
     - +7.1 (core_clk, func, SS)
     - 0
     - +8.2 (FF)
     - 0
     - 0 router markers; deck 0 judged
     - 24,372 (54.1%)
   * - ``tree_depth_trials`` (``trunk``)
     - 0659df6 (flow of e0b2742, 4 threads)
     - global route (5_1), global-route parasitics
     - +45.4 (core_clk, after repair)
     - 0
     - +15.0 (after repair)
     - 0
     - not run
     - not read
   * - ``slew_margin_trial``
     - 0659df6 (flow of b4dbc67 on the routes of ``output_buffer_trial``)
     - global route (5_1) and the ECO stage, not routed again
     - +55.2 (global route), +7.1 (ECO's extraction)
     - 0
     - +15.0 (global route), +8.1 (ECO's extraction)
     - 0
     - not run
     - not read
   * - ``release_1_3``
     - 0659df6 (flow of 85c2cdd)
     - GDS and sign-off (extracted, SS/TT/FF), after the ECO
     - +10.9 (core_clk, func, SS)
     - 0
     - +4.7 (FF)
     - 0
     - 0 router markers; deck 0 judged
     - 24,387 (54.1%)
   * - ``rtl_fix_pass``
     - a3eb45f
     - GDS and sign-off (extracted, SS/TT/FF), after the ECO
     - +7.0 (core_clk, func, SS)
     - 0
     - +0.7 (FF)
     - 0
     - 0 router markers; deck 0 judged
     - 24,513 (54.4%)
   * - ``release_1_4``
     - a3eb45f (clean checkout of 14250c4)
     - GDS and sign-off (extracted, SS/TT/FF), after the ECO
     - +7.0 (core_clk, func, SS)
     - 0
     - +0.7 (FF)
     - 0
     - 0 router markers; deck 0 judged
     - 24,513 (54.4%)
   * - ``pairing_trial``
     - 7de6f6c
     - clock tree (4_1), stopped
     - -174.7 against the repair margin (late-lane mask)
     - not read
     - not read
     - not routed
     - not run
     - not read
   * - ``pairing_check_pass``
     - f8ce256
     - GDS and sign-off (extracted, SS/TT/FF), after the ECO
     - +15.2 (core_clk, func, SS)
     - 0
     - +5.3 (FF)
     - 0
     - 0 router markers; deck 0 judged
     - 24,799 (54.5%)
   * - ``fill_trial``
     - 4f0f746
     - global route (5_1), stopped in detailed routing
     - -0.9 (core_clk, ``u_deskew.in_step``)
     - -0.9
     - not read
     - 0
     - not run
     - not read
   * - ``fill_check``
     - 4c54097
     - GDS and sign-off (extracted, SS/TT/FF), after the ECO
     - +5.5 (core_clk, func, SS)
     - 0
     - +5.7 (FF)
     - 0
     - 0 router markers; deck 0 judged
     - 24,702 (54.8%)
