Masherbrum-LLE integration notes
================================

Masherbrum-LLE (level ``lle``, top module ``lle_top``) is the x4 link-layer retry and flow-control
exerciser, hardened flat in ASAP7 on M1 to M7. The tester places it four times, once per x4 port.
It takes four PIPE lanes from the PHY on the west edge and sends four transmit lanes back on the
same edge, streams received flits to the capture block on the east edge, and is programmed over
the register ring on the north edge. Its ports and registers are specified in the interface
specification, and its sizes, clocking and floorplan in the plan.

The RTL from commit 4c54097 on checks a new lane pairing by the lanes' fill in lockstep, and
its function is what these notes and the interface specification describe. Its layout, run
``fill_check`` (``make signoff`` on a clean checkout of 4c54097 on 8 threads), is not signed off:
five register clock pins on one leaf of ``u_tx_gen``'s code clock have 72.5 ps of slew at TT
against 60 ps. ``views/`` holds that run's views, and ``runs/release_1_6`` gives its figures.

The figures below are from release 1.5, commit f5e03ab, the last layout that passed sign-off. It
holds the RTL before the fill check. Its layout comes from run ``pairing_check_pass``, ``make
signoff`` on a clean checkout of commit f8ce256 on 8 threads, and its views are those committed in
f5e03ab. The release run ``release_1_5`` repeated the flow from a clean checkout of f5e03ab and
ended in SIGNOFF PASS with the same figures.

Every clock tree meets its skew and insertion limits at both corners, and the registers behind
every group of ports lie within their limit of the clock's mean arrival (Clocks and Interface
budgets, below). The timing models' clock-to-output arcs lie within 0.91 ps of the routed block's,
against 2 ps (Output model optimism, below).
Figures that pass through an SRAM macro rest on the kit's typical-only macro views and are
estimates.

Views
-----

``make views`` writes every view from the final routed database into ``build/views`` and reads
each one back (``make check-views``, below). It runs no stage of the flow, so it follows
``make signoff``. ``VIEWS_RESULTS`` and ``VIEWS`` name another database folder and view folder.
In ``pairing_check_pass`` it took about 15 minutes, with the writing sessions and then the read-back
sessions running four at a time.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``lle.gds``
     - the flow's GDS. The kit's SRAM macros have no layout, so their cells stand empty and the top
       merges nothing for them.
   * - ``lle.lef``
     - abstract from ``write_abstract_lef``: outline, the 897 signal pins, VDD and VSS on the M7
       straps, obstructions over the drawn shapes on M1 to M7 (implant layers included), with
       the reserved M7 stripes open and each signal pin open (below)
   * - ``lle_SS.lib``, ``lle_TT.lib``, ``lle_FF.lib``
     - timing model of ``func`` from ``write_timing_model``, one corner a session
   * - ``lle.v``
     - the scan-inserted routed netlist, without fill and tap cells
   * - ``lle_SS.spef``, ``lle_TT.spef``, ``lle_FF.spef``
     - parasitics of the routed block. ASAP7 has one set of extraction rules, so the three are the
       same extraction, as in sign-off.
   * - ``lle_func.sdc``, ``lle_shift.sdc``
     - the block's constraints, in ps and fF
   * - ``lle_scan_chains.txt``
     - every scan flop's chain, position and clock

Each model is written from the ``func`` SDC without its ``set_driving_cell`` lines, since
``write_timing_model`` would count the clock port's driving cell into every arc. The models carry
no derate and no uncertainty: the top applies its own 5% OCV and uncertainty to the block's arcs.
The delivered SDCs stand alone and source nothing. ``make views`` writes them from the block's
own constraints with every port budget resolved against the routed tree. Each
``at_mean_arrival`` becomes the words it gives there, ``-clock CLOCK -reference_pin PIN``, the
clocks are propagated, and ``scan_en`` is held at 0 in ``func`` as in sign-off. Each PIN is the
clock pin of one of the clock's own registers (never a macro), the one nearest the clock's mean
arrival that ``at_mean_arrival`` picks in a session that loads one corner, as sign-off's do.
SS, TT and FF can pick different registers, and OpenSTA keeps one reference pin per port and clock
edge, so each SDC holds the pins of all three corners and uses those of the corner that the
reader names in the Tcl variable ``lle_corner`` before reading the file::

   set lle_corner FF
   read_sdc lle_func.sdc

The value is ``SS``, ``TT`` or ``FF``, and without one of them the read stops with an error. With
the corner set, every port's setup and hold slack equals sign-off's at that corner (Read-back,
below). A session that loads several corners reads the file once, with one corner's pins, so its
port slacks at the other corners are not exact.

The LEF and the three models are also committed under ``views/``, from the same copy, and the
sign-off command compares them with the ones just built. After a new routed database, we copy
``build/views/lle.lef`` and ``build/views/lle_*.lib`` there.

Pins
----

The outline is 175.986 um by 264.060 um. West and east pins are on M4, north and south pins on
M5, each 24 nm wide and 84 nm deep, centred on a track. Within each group, pins are spread evenly
in the order given, from south to north or from west to east.

.. list-table::
   :header-rows: 1
   :widths: 14 14 52 20

   * - edge
     - layer
     - pins, in order
     - count
   * - west
     - M4
     - four lane bands, one quarter of the edge each, lane 0 at the north. In band ``N``:
       ``tx_dataN[0]`` to ``[63]`` south of the lane's elastic-buffer macros, then
       ``rx_rst_nN``, ``rx_clkN``, ``rx_validN``, ``rx_dataN[0]`` to ``[63]`` north of them
     - 4 x 131
   * - west, centre
     - M4
     - ``tx_ready``, ``tx_valid``, within 1 um of the edge's middle
     - 2
   * - east
     - M4
     - ``cap_data[255]`` to ``[128]`` from the south corner, then ``cap_ready``, ``cap_last``,
       ``cap_valid``, ``cap_status[0]`` to ``[7]`` at the middle, then ``cap_data[127]`` to
       ``[0]`` up to the north corner
     - 267
   * - north, east 40%
     - M5
     - ``ring_rst_n``, ``ring_clk``, ``ring_in_valid``, ``ring_in_data[0]`` to ``[31]``,
       ``ring_out_data[0]`` to ``[31]``, ``ring_out_valid``
     - 68
   * - south, middle
     - M5
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[15]``, ``core_rst_n`` in the 18 um west of
       ``core_clk``, which stands at the middle, then ``scan_out[0]`` to ``[15]`` in the 18 um
       east of it
     - 36

The abstract leaves each signal pin free of obstruction over its whole 84 nm depth and for one
spacing (24 nm) to either side of it on its layer. ``write_abstract_lef`` obstructs the pin's own
wire as well, which starts inside the pin, and on the south edge that left only 16 nm of each
pin free, under M5's 24 nm minimum width. ``flow/views.tcl`` cuts those openings out of the
written obstructions. Every drawn M1 to M7 shape of the GDS outside the pins still lies under an
obstruction.

The top must drive every data input at least as strongly as a ``BUFx2_ASAP7_75t_L`` and every
clock as a ``BUFx4_ASAP7_75t_L``, and load no output with more than 10 fF, as the constraints
assume.

M7 reservation
--------------

The top keeps a third of the M7 tracks over the block for its SerDes-to-analyzer routes. The block
holds M7 obstructions in six vertical stripes, each a third of a sixth of the width (9.777 um,
152 tracks at the 64 nm pitch), centred at every sixth of the width, which together cover 58.7 um
(916 of 2,749 tracks). The database keeps these obstructions for the block's own router, and the
abstract leaves them out, so that the stripes are open to the top.

With the supply straps and the block's own M7 wiring, the free M7 columns of
``pairing_check_pass`` are these, stripes included. Each runs from the VDD strap west of its
stripe to the VSS strap east of it, except where the block's own M7 wiring comes closer. That
wiring starts the fourth column 0.126 um east of the VDD strap.

.. list-table::
   :header-rows: 1

   * - reserved stripe (um)
     - free column around it (um)
     - free width (um)
   * - 9.777 to 19.554
     - 9.577 to 19.754
     - 10.177
   * - 39.108 to 48.885
     - 38.908 to 49.085
     - 10.177
   * - 68.439 to 78.216
     - 68.239 to 78.416
     - 10.177
   * - 97.770 to 107.547
     - 97.696 to 107.747
     - 10.051
   * - 127.101 to 136.878
     - 126.901 to 137.078
     - 10.177
   * - 156.432 to 166.209
     - 156.232 to 166.409
     - 10.177

Smaller free columns lie between them, 85.913 um or 1,336 tracks (48.6%) free in all.

Power
-----

- One supply, VDD and VSS, 0.63 V at SS, no power domains and no switches.
- The supply pins are M7 straps 0.544 um wide that run the core's height (1.071 to 262.989 um).
  The top connects them from its grid above M7 by vias onto every strap.
- VDD has 14 straps, at x = 2.396, 9.033, 20.842, 38.364, 50.173, 67.695, 79.504, 97.026, 108.835,
  126.357, 138.166, 155.688, 167.497 and 173.590 um (west edges).
- VSS has 14 straps, at x = 1.308, 7.945, 19.754, 37.276, 49.085, 66.607, 78.416, 95.938, 107.747,
  125.269, 137.078, 154.600, 166.409 and 172.502 um, the plan's 14 pairs. The six VSS straps east
  of the reserved stripes, missing from earlier passes, are now present. The grid was fixed
  before ``release_1_0``. The abstract's read-back of ``pairing_check_pass`` finds
  14 VDD straps of use POWER and 14 VSS straps of use GROUND, all on M7, 0.544 um wide and the
  core's full height.
- Inside the block, static IR drop is at most 2% of the supply per rail (12.6 mV) at SS, measured
  from the block's own M7 pins, with 3 mW for each 256x128 macro and 1 mW for each smaller one.
  Sign-off of ``pairing_check_pass`` gives 1.16% (7.3 mV) on VDD, worst at ``u_eb3.u_bank1``,
  and 1.40% (8.8 mV) on VSS, worst at ``u_eb3.u_bank0``, with each rail fed at its 14 M7 pins.
  The top's drop to the block's pins adds to it, so the chip's budget must leave the block its 2%
  on each rail.
- Power on the ``workload`` run of ``pairing_check_pass`` is 142.7 mW at SS,
  117.4 mW of it in the macros as above (estimate).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func``
     - ``shift``
     - setup / hold uncertainty
   * - ``core_clk``
     - chip PLL, 1.0625 GHz
     - 941 ps
     - 10 ns
     - 30 / 8 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - PHY, 1.0 GHz +-300 ppm
     - 999.7 ps
     - 10 ns
     - 30 / 8 ps
   * - ``ring_clk``
     - register ring
     - 5.0 ns
     - 10 ns
     - 150 / 8 ps

All six clocks are asynchronous to each other. Inside the block every crossing goes through a
synchronizer or a handshake, and its SDC bounds each crossing with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``, with no clock groups. The models have no arc
between two clocks. A chip-level SDC puts each clock in a group of its own with
``set_clock_groups -asynchronous``: the chip's ``core_clk``, its ``ring_clk``, and each of the 16
lane clocks of the four instances. A flat analysis with ``lle.v`` and the SPEF must keep the
block's own crossing bounds instead, which groups over the block's clocks would remove.

Insertion delay
~~~~~~~~~~~~~~~

For the chip's tree balancing, the models' clock tree paths are the earliest and latest arrival at
the block's registers, rising edge, without derate. They equal the routed block's own figures at
each corner. The largest arrival with the SDC's 5% derate and the macro clock pins included, the
mean at SS and the macro clock pins' offsets from the mean are from ``make own-checks``. All are
from ``pairing_check_pass``. The chip balances its clock trees to these figures as
given.

.. list-table::
   :header-rows: 1

   * - clock
     - model SS (ps)
     - model FF (ps)
     - largest, derated, SS / FF (ps)
     - register mean SS (ps)
     - macro clock pins from the mean, SS / FF (ps)
   * - ``core_clk``
     - 195.7 to 255.7
     - 141.7 to 195.4
     - 296.5 / 216.5
     - 274.4
     - -26.3 to +21.6 / -25.0 to +22.9
   * - ``rx_clk0``
     - 58.0 to 74.4
     - 39.7 to 52.8
     - 90.4 / 61.0
     - 84.0
     - -12.9 to -8.3 / -11.3 to -6.2
   * - ``rx_clk1``
     - 57.9 to 75.5
     - 39.7 to 54.2
     - 91.6 / 62.5
     - 84.6
     - -17.7 to -11.8 / -16.6 to -10.2
   * - ``rx_clk2``
     - 50.5 to 67.8
     - 33.4 to 49.8
     - 93.7 / 62.8
     - 87.9
     - -24.1 to -23.1 / -18.7 to -17.5
   * - ``rx_clk3``
     - 59.3 to 72.6
     - 40.7 to 51.4
     - 87.6 / 59.2
     - 83.4
     - -8.0 to -6.8 / -5.8 to -4.4
   * - ``ring_clk``
     - 60.5 to 73.1
     - 41.3 to 52.4
     - 91.9 / 61.4
     - 86.5
     - no macro

The ``core_clk`` tree meets both of the block's limits at both corners. Its skew with the macros
is 48.4 ps at SS against 80 ps. The earliest clock pin is the macro pin
``u_tx_gen.u_template_high.u_macro/clk`` at 248.1 ps and the latest the register
``u_capture.g_entry[15].g_slice[3].value[0]`` at 296.5 ps, 53.5 ps under the 350 ps insertion
limit. At FF the skew is 50.6 ps and the insertion 216.5 ps. The five lane and ring trees meet
both limits at both corners.

Interface budgets
-----------------

The block's SDC gives the chip's side of each interface as external delay. The lanes count from
their own ``rx_clkN`` at the block's pin. The other interfaces count from the mean arrival of the
block's clock at its registers (``at_mean_arrival``), so the chip's launching and capturing
registers must sit at that insertion delay for the budgets to hold.

The block's registers behind each group of ports must lie within 5% of their clock's period of
its mean arrival. On ``pairing_check_pass`` every group meets this at both corners.
The farthest register is ``u_capture.g_output[2].word[23]`` in the capture group, 26.1 ps early
at SS and 22.3 ps early at FF. The
capture output registers have one clock gate for each 64-bit slice of ``cap_data``
(``u_capture.g_output[S].word[B]``). The ``cap_last`` and ``cap_status`` registers go with the
slice of bits 127 to 64, as ``g_output[1].g_control.last`` and ``word_status``, and the netlist
names them ``u_capture.cap_last`` and ``u_capture.cap_status``. The port arcs further below are
measured on the routed block, so they include these offsets.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - registers
     - from the mean, SS (ps)
     - from the mean, FF (ps)
     - limit (ps)
   * - ``tx_*``
     - ``core_clk``
     - 523
     - -12.6 to +15.9
     - -14.4 to +13.1
     - 47.0
   * - ``cap_*``
     - ``core_clk``
     - 292
     - -26.1 to -2.3
     - -22.3 to -3.5
     - 47.0
   * - lane 0
     - ``rx_clk0``
     - 65
     - -1.9 to +6.4
     - -1.9 to +5.8
     - 50.0
   * - lane 1
     - ``rx_clk1``
     - 65
     - -1.0 to +4.3
     - -0.6 to +4.0
     - 50.0
   * - lane 2
     - ``rx_clk2``
     - 65
     - -5.4 to +5.6
     - -6.9 to +5.9
     - 50.0
   * - lane 3
     - ``rx_clk3``
     - 65
     - -2.3 to +2.9
     - -3.2 to +3.3
     - 50.0
   * - ``ring_*``
     - ``ring_clk``
     - 66
     - -2.4 to +4.5
     - -2.6 to +4.9
     - 250.0

Sign-off measures the same spread against its own mean (254 ps at SS). In ``pairing_check_pass``
its port-skew check passes on ``core_clk`` with 24.5, 21.8 and 20.9 ps at SS, TT
and FF against 47.05 ps, and none of the 834 port registers is over.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - interface
     - clock
     - the chip's side
   * - ``rx_dataN``, ``rx_validN`` in
     - ``rx_clkN`` at the pin
     - data valid at the pin at most 450 ps and at least 40 ps after the clock edge at the pin
   * - ``tx_dataN``, ``tx_valid`` out
     - ``core_clk``
     - 425 ps from the pin to the chip's capture, setup included; hold 0
   * - ``tx_ready`` in
     - ``core_clk``
     - arrives at most 425 ps after the launching edge; hold 0
   * - ``cap_data``, ``cap_valid``, ``cap_last``, ``cap_status`` out
     - ``core_clk``
     - 470 ps from the pin to the capture block's register, setup included; hold 0
   * - ``cap_ready`` in
     - ``core_clk``
     - arrives at most 470 ps after the launching edge; hold 0
   * - ``ring_in_data``, ``ring_in_valid`` in, ``ring_out_*`` out
     - ``ring_clk``
     - 2.0 ns each way; hold 0
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - chain's clock, ``core_clk`` for ``scan_en``
     - 30% of the period each way in both modes
   * - ``core_rst_n``, ``rx_rst_nN``, ``ring_rst_n``
     - none
     - asynchronous, at most 800 ps to the reset synchronizers inside

The models' arcs on ``pairing_check_pass``, measured against each port's own clock
at the pin, at SS and FF. The routed block gives the same setup and hold to 0.01 ps. For outputs
the model gives one clock-to-output, the latest, at 10 fF beyond the pin. The routed block's
earliest is listed beside it, since the chip's hold checks on these outputs need it and the model
does not carry it.

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - model SS (ps)
     - block SS (ps)
     - model FF (ps)
     - block FF (ps)
   * - ``rx_data0[5]``
     - setup / hold to ``rx_clk0``
     - 74.4 / -30.9
     - 74.4 / -30.9
     - 24.2 / -4.6
     - 24.2 / -4.6
   * - ``ring_in_data[3]``
     - setup / hold to ``ring_clk``
     - 77.2 / -35.6
     - 77.2 / -35.6
     - 26.4 / -7.1
     - 26.4 / -7.1
   * - ``tx_ready``
     - setup / hold to ``core_clk``
     - 124.7 / 121.1
     - 124.7 / 121.1
     - 49.1 / 110.4
     - 49.1 / 110.4
   * - ``cap_ready``
     - setup / hold to ``core_clk``
     - 84.7 / 143.4
     - 84.7 / 143.4
     - 15.0 / 116.0
     - 15.0 / 116.0
   * - ``tx_data0[5]``
     - ``core_clk`` to output, latest / earliest
     - 389.7
     - 390.1 / 366.2
     - 249.2
     - 249.7 / 238.5
   * - ``cap_data[0]``
     - ``core_clk`` to output, latest / earliest
     - 360.9
     - 361.4 / 331.7
     - 231.0
     - 231.5 / 219.5
   * - ``ring_out_data[3]``
     - ``ring_clk`` to output, latest / earliest
     - 208.5
     - 209.0 / 188.9
     - 116.3
     - 116.7 / 110.3

- The hold figures of ``tx_ready`` and ``cap_ready`` are large because the block's ``core_clk``
  tree is about 270 ps deep. With the chip's registers balanced to the block's mean, the SDC's
  hold of 0 ps is what the chip must meet.
- In the routed block a port's earliest clock-to-output lies up to 36.6 ps (SS) and 19.8 ps (FF)
  below its latest. A chip hold check that takes the model alone is optimistic by up to that much.
- The models' latest clock-to-output lies slightly below the block's, as below.

Output model optimism
~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` times each output path with no load beyond the port, the block's own wire
included. It then adds the chip's load through the output buffer's Liberty table alone, as a
lumped capacitance on the buffer's output. The resistance of the wire from the buffer to the pin
is left out, and in the routed block that resistance delays the chip's load, so the model comes
out early by about the delay of that load through the wire. No option of the writer or setting of
the SDC changes this.

The flow therefore moves every output's port buffer to its pin before the first repair (556
buffers on ``pairing_check_pass``), and the register's own driver carries the long wire inside the
block, where the model times it in full. At 10 fF beyond the pin the models' clock to output then
lies below the routed block's by at most these amounts, as the read-back of ``pairing_check_pass``
measures them, and no output is outside the check's 2 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - largest (ps)
     - worst port, model / block (ps)
     - outputs more than 2 ps apart
   * - SS
     - 0.89
     - ``scan_out[15]``, 347.1 / 348.0
     - 0
   * - TT
     - 0.89
     - ``tx_data1[49]``, 334.2 / 335.0
     - 0
   * - FF
     - 0.91
     - ``scan_out[15]``, 216.5 / 217.4
     - 0

The difference grows with the chip's load, which the constraints hold to 10 fF (Pins, above).

Resets
------

Every reset is an active-low asynchronous input. Its domain enters reset at once and leaves it on
the second rising edge of its own clock after the input rises, and each port takes its first
transfer on the third. While a domain is in reset its ports accept nothing and its outputs stay
idle. The top holds each reset for at least its minimum length, with the clocks named running.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
   * - ``core_rst_n``
     - core
     - 32 ``core_clk`` cycles (30.1 ns), with ``core_clk``, every ``rx_clkN`` and ``ring_clk``
       running
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - lane ``N``
     - 16 ``rx_clkN`` and 16 ``core_clk`` cycles, both running
   * - ``ring_rst_n``
     - ring station
     - 4 ``ring_clk`` cycles (20 ns), with ``ring_clk`` and ``core_clk`` running

The resets need no order among themselves. Applied together they leave the block idle with
sequence numbers at 0, realigning on the device's next alignment words. After a core reset or a
reset of all four lanes in mid-traffic, the block delivers good flits again within about 850 core
cycles of the reset input's rise, with an alignment word every four flits and up to 16 ns of skew
(interface specification, Realignment), whatever flits the device sends. The check of a new lane
pairing relies on ``core_clk`` at its 941 ps period, so that the reads gain a whole slot on the
lanes every 17 cycles. A lane reset alone flushes all four lanes. A ring reset
alone leaves the core running. During a core reset and for at least 16 core cycles after it, the
ring station answers requests with status 2.

Scan
----

The block has full scan with 16 chains by clock domain, each from ``scan_in[i]`` to ``scan_out[i]``.
The flops of the reset synchronizers have an asynchronous clear and are in no chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0, 2, 4, 6, 8
     - ``core_clk``
     - 809
   * - 1, 3, 5, 7, 9, 10
     - ``core_clk``
     - 810
   * - 11 to 14
     - ``rx_clk0`` to ``rx_clk3``
     - 177
   * - 15
     - ``ring_clk``
     - 306

There are 9,919 scan flops in all, 8,905 of them on ``core_clk``. In functional use the top holds ``test_mode`` and ``scan_en``
at 0. To shift:

- Set ``test_mode`` to 1. Every synchronizer and reset synchronizer then passes its input straight
  through, so the reset inputs reach the flops directly, and the top holds all six resets high.
- Set ``scan_en`` to 1, which selects ``SI`` on every scan flop and opens every clock gate.
- Run all six clocks at up to 100 MHz (the ``shift`` SDC), for 810 cycles to fill every chain.
  Each chain shifts on its own clock, the lane and ring chains in fewer cycles.
- Every stage inverts, since the scan flop (``SDFH``) has only ``QN``. ``lle_scan_chains.txt``
  gives each flop's chain and position, from which the expected pattern follows.

``make scan-shift`` simulates the shift on the routed netlist. Each chain of ``L`` flops takes
``2L + 64`` pseudo-random bits. The first ``L`` bits out of ``scan_out`` come from the random
start state and are not judged, and the other ``L + 64`` are compared, so every flop has carried
compared bits. On ``pairing_check_pass`` the 16 chains gave 10,943 compared bits
(the 9,919 flops plus 64 for each chain) and no miss.

Gray pointer buses
------------------

Each lane's elastic buffer crosses into ``core_clk`` by a Gray write pointer and back by a Gray
read pointer. Late arrivals at the first synchronizer stage, with extracted parasitics, from
``make own-checks`` on ``pairing_check_pass``. The delay runs from the launch
register's clock pin, and the skew is the spread of the bits' arrivals. The limits are 150 ps of
skew and 800 ps a bit.

.. list-table::
   :header-rows: 1

   * - bus
     - crossing
     - SS skew (ps)
     - SS largest delay (ps)
     - FF skew (ps)
     - FF largest delay (ps)
   * - ``u_eb0.read_gray``
     - ``core_clk`` to ``rx_clk0``
     - 30.5
     - 120.2
     - 16.8
     - 63.0
   * - ``u_eb0.write_gray``
     - ``rx_clk0`` to ``core_clk``
     - 30.0
     - 114.6
     - 15.8
     - 60.0
   * - ``u_eb1.read_gray``
     - ``core_clk`` to ``rx_clk1``
     - 34.3
     - 123.0
     - 18.6
     - 64.5
   * - ``u_eb1.write_gray``
     - ``rx_clk1`` to ``core_clk``
     - 32.4
     - 117.4
     - 16.5
     - 61.1
   * - ``u_eb2.read_gray``
     - ``core_clk`` to ``rx_clk2``
     - 38.7
     - 126.7
     - 21.6
     - 67.0
   * - ``u_eb2.write_gray``
     - ``rx_clk2`` to ``core_clk``
     - 32.7
     - 114.7
     - 21.1
     - 60.3
   * - ``u_eb3.read_gray``
     - ``core_clk`` to ``rx_clk3``
     - 34.9
     - 125.3
     - 18.9
     - 65.5
   * - ``u_eb3.write_gray``
     - ``rx_clk3`` to ``core_clk``
     - 35.6
     - 121.4
     - 18.4
     - 63.0

Read-back
---------

``make check-views`` reads each view as the top would, one session a part, and fails where a part
fails. In ``pairing_check_pass`` it took about 12 minutes, most of it in the 18 port-slack sessions.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - part
     - what is checked
     - ``pairing_check_pass``
   * - abstract
     - every netlist port is a pin, on its edge and layer and in its lane band and bit order; 14
       VDD and 14 VSS straps on M7; obstructions on M1 to M6; the edge end of every pin free for
       at least the layer's minimum width; M7 columns free for a third of the tracks, each
       reserved stripe inside one
     - passes all 11 checks: 14 VDD and 14 VSS straps, every pin free for its full 84 nm, 48.6%
       of M7 free
   * - netlist
     - ``lle.v`` links against the kit's technology, cell and macro LEFs and the SS libraries
     - passes: 62,020 instances, 20 macros, every cell in Liberty
   * - constraints
     - each SDC read in OpenSTA on ``lle.v`` with ``lle_SS.spef`` and ``lle_corner`` set to ``SS``,
       no warning in the read, the six clocks defined; the first timing update's warnings are
       listed
     - passes in both modes, no warning; worst setup and hold +15.2 and +13.5 ps (``func``),
       +241.2 and +17.9 ps (``shift``)
   * - port slacks
     - each SDC read on the routed database with the corner's SPEF and ``lle_corner`` set, in a
       session that refuses ``source``; every port's worst setup and hold slack equals the one
       with the block's own constraints, read as sign-off reads them, within 0.5 ps at SS, TT and
       FF, one corner a session
     - passes in both modes at every corner, 1,784 slacks in ``func`` and 1,222 in ``shift``, all
       identical
   * - models
     - each corner's model loads alone in OpenSTA with no warning, has every port; each clock's
       clock tree paths, every data input's setup and hold and every data output's clock to
       output at 10 fF equal the routed block's with that corner's SPEF, 0.5 ps on inputs and
       clock trees, 2 ps on outputs
     - passes at every corner: inputs and clock trees agree to 0.01 ps, outputs to 0.89 ps (SS),
       0.89 ps (TT) and 0.91 ps (FF)

We saw the abstract check fail on a copy of ``release_1_0``'s ``lle.lef`` with the pin
``rx_data0[0]`` deleted and ``cap_data[0]`` moved to the west edge: ``pins_present`` named the
missing pin and ``pin_sides`` named ``cap_data[0] (M4 at 0.000,261.552)``. On that run's abstract
as ``write_abstract_lef`` writes it, before the pin openings (kept as ``logs/lle_drawn.lef``),
``pins_open`` fails on the 36 south pins at 16 nm.

We saw the port-slack compare fail on a copy of the ``func`` SDC written for the layout of run
``output_buffer_trial``, with the ``cap_ready`` budget
raised from 470 to 480 ps: ``slack_agree_func`` found ``setup 10.000 at cap_ready (88.932 /
98.932)`` over its 0.5 ps. Read without ``lle_corner``, either SDC stops with ``set lle_corner to
SS, TT or FF before reading this file``.

Open
----

- The models give no earliest clock-to-output. The routed block's earliest is listed beside the
  models' arcs (Interface budgets, above).
- The models' area is the cells' area, 24,118 um2, not the outline's 46,471 um2.
- The macro timing in every view rests on typical-only macro views and is an estimate.
