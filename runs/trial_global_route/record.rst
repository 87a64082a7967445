Trial clock tree and global route
=================================

From the database of ``runs/trial_placement`` (RTL of commit 1291417) we ran the clock tree and
global route stages of the flow on 8 threads, to see what the first full pass will meet. The
clock tree took 4 minutes and global route with its repairs 7 minutes. Detailed routing was not
started.

Cause and finding
-----------------

Global route has no overflow on any layer, with M7 at 7% use beside the reserved stripes. Setup
after the clock tree is limited by the clock-gating checks of the capture FIFO: the gates of the
16 entries sit at the east edge with early clock pins, and their enables come from the admission
logic in the same cycle. repair_timing could not close them (RSZ-0062). The lane inputs needed hold
buffers against the pin, as planned for the small rx trees.

The fix belongs to the first full pass: register each entry's write enable one cycle ahead of the
gate, or balance the gates' clock pins later in the tree.

Report lines
------------

::

   [INFO CTS-0037] Total number of delay buffers: 54
   [INFO RSZ-0032] Inserted 920 hold buffers.          (clock tree stage)
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              819841        266892           32.55%             0 /  0 /  0
   M3             1095979        458106           41.80%             0 /  0 /  0
   M4              841842        168307           19.99%             0 /  0 /  0
   M5              940981        207149           22.01%             0 /  0 /  0
   M6              754123        113778           15.09%             0 /  0 /  0
   M7              541586         39843            7.36%             0 /  0 /  0
   Total          4994352       1254075           25.11%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 831616 um
   88* | ... | -31.238 | -11401.1 | -400.7 | 38 | u_capture.g_entry\[10\].u_gate.u_cell/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 158 hold buffers.          (global route stage)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - detailed placement
     - global route
   * - core_clk WNS at SS
     - +35.8 ps (ideal clocks)
     - -31.2 ps (propagated clocks, clock gating)
   * - violating endpoints
     - 0
     - 38
   * - overflow
     - not routed
     - 0

What failed or went unchecked
-----------------------------

- The 38 clock-gating endpoints of the capture FIFO fail setup at global route.
- Hold was not read after the global-route repair, and no fast-corner report was taken.
- Insertion delay and skew per domain, and the macro clock pins' offset, were not measured; the
  macros stayed on the stock tree in this run.
- Detailed routing, extraction and sign-off were not run.
