Masherbrum-LLE integration notes
================================

Masherbrum-LLE (level ``lle``, top module ``lle_top``) is the x4 link-layer retry and flow-control
exerciser, hardened flat in ASAP7 on M1 to M7. The tester places it four times, once per x4 port.
It takes four PIPE lanes from the PHY on the west edge and sends four transmit lanes back on the
same edge, streams received flits to the capture block on the east edge, and is programmed over
the register ring on the north edge. Its ports and registers are specified in the interface
specification, and its sizes, clocking and floorplan in the plan.

The block is not signed off in release 1.0. Every figure below comes from the release run
``release_1_0`` (``runs/release_1_0``). At SS its ``core_clk`` tree has 103.7 ps of skew against
the 80 ps limit and 361.7 ps of insertion delay against 350 ps, and the registers behind the
capture ports lie -72.8 to +10.9 ps from the clock's mean arrival against a limit of 47 ps (Clocks
and Interface budgets, below). Figures that pass through an SRAM macro rest on the kit's
typical-only macro views and are estimates.

Views
-----

``make views`` writes every view from the final routed database into ``build/views`` and reads
each one back (``make check-views``, below). It runs no stage of the flow, so it follows
``make signoff``. ``VIEWS_RESULTS`` and ``VIEWS`` name another database folder and view folder.
On ``release_1_0`` it took about 5.5 minutes, with the four writing sessions and then the
read-back sessions running side by side.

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
The SDCs source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, so a top that reads
them needs that file or its own version of the procedure.

The LEF and the three models are also committed under ``views/``, from the same run, and the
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

With the supply straps and the block's own M7 wiring, the free M7 columns of ``release_1_0``
are these, stripes included. Each runs from the VDD strap west of its stripe to the VSS strap
east of it.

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
     - 97.570 to 107.747
     - 10.177
   * - 127.101 to 136.878
     - 126.901 to 137.078
     - 10.177
   * - 156.432 to 166.209
     - 156.232 to 166.409
     - 10.177

Smaller free columns lie between them, 88.567 um or 1,379 tracks (50.2%) free in all.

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
  before ``release_1_0``. The abstract's read-back of that run finds 14 VDD straps of use POWER
  and 14 VSS straps of use GROUND, all on M7, 0.544 um wide and the core's full height.
- Inside the block, static IR drop is at most 2% of the supply per rail (12.6 mV) at SS, measured
  from the block's own M7 pins, with 3 mW for each 256x128 macro and 1 mW for each smaller one.
  Sign-off of ``release_1_0`` gives 1.16% (7.3 mV) on VDD and 1.40% (8.8 mV) on VSS, both
  worst at the ``u_eb3`` macros, with each rail fed at its 14 M7 pins. The top's drop to the
  block's pins adds to it, so the chip's budget must leave the block its 2% on each rail.
- Power on the ``workload`` run of ``release_1_0`` is 142.4 mW at SS, 117.4 mW of it in the
  macros as above (estimate).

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
from ``release_1_0``. The chip balances its clock trees to these figures as given.

.. list-table::
   :header-rows: 1

   * - clock
     - model SS (ps)
     - model FF (ps)
     - largest, derated, SS / FF (ps)
     - register mean SS (ps)
     - macro clock pins from the mean, SS / FF (ps)
   * - ``core_clk``
     - 214.0 to 326.1
     - 151.1 to 229.4
     - 361.7 / 248.6
     - 330.7
     - -32.6 to +11.3 / -24.2 to +18.2
   * - ``rx_clk0``
     - 58.7 to 73.6
     - 40.5 to 52.4
     - 90.4 / 60.9
     - 84.4
     - -14.6 to -9.1 / -12.9 to -7.1
   * - ``rx_clk1``
     - 49.7 to 68.3
     - 33.4 to 50.9
     - 93.3 / 63.0
     - 87.3
     - -37.9 to -36.4 / -27.4 to -25.8
   * - ``rx_clk2``
     - 48.0 to 66.1
     - 30.7 to 48.9
     - 91.8 / 61.8
     - 88.0
     - -39.2 to -37.8 / -29.5 to -27.9
   * - ``rx_clk3``
     - 49.9 to 60.7
     - 33.8 to 42.8
     - 86.1 / 55.0
     - 83.7
     - -33.6 to -32.6 / -22.9 to -21.8
   * - ``ring_clk``
     - 60.7 to 69.3
     - 41.4 to 48.6
     - 89.0 / 57.6
     - 87.0
     - no macro

The ``core_clk`` tree misses two of the block's limits at SS (open). Its skew with the macros is
103.7 ps against 80 ps, from ``u_capture.cap_data[122]`` at 257.9 ps to
``u_regs.u_ring_reset_sync.stage[1]`` at 361.7 ps, and that latest arrival is over the 350 ps
insertion limit. At FF both hold, with 74.3 ps of skew and 248.6 ps of insertion. The five lane
and ring trees meet both limits at both corners.

Interface budgets
-----------------

The block's SDC gives the chip's side of each interface as external delay. The lanes count from
their own ``rx_clkN`` at the block's pin. The other interfaces count from the mean arrival of the
block's clock at its registers (``at_mean_arrival``), so the chip's launching and capturing
registers must sit at that insertion delay for the budgets to hold.

The block's registers behind each group of ports must lie within 5% of their clock's period of
its mean arrival. On ``release_1_0`` the capture registers miss this at both corners (open), and
at SS ``u_capture.cap_data[122]`` is 72.8 ps early. The port arcs further below are measured on
the routed block, so they include these offsets.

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
     - -5.8 to +20.9
     - -7.1 to +17.6
     - 47.0
   * - ``cap_*``
     - ``core_clk``
     - 292
     - -72.8 to +10.9
     - -47.7 to +6.4
     - 47.0
   * - lane 0
     - ``rx_clk0``
     - 65
     - -1.6 to +6.0
     - -1.2 to +5.5
     - 50.0
   * - lane 1
     - ``rx_clk1``
     - 65
     - -3.6 to +6.0
     - -4.6 to +6.7
     - 50.0
   * - lane 2
     - ``rx_clk2``
     - 65
     - -9.3 to +3.9
     - -11.5 to +4.1
     - 50.0
   * - lane 3
     - ``rx_clk3``
     - 65
     - -1.2 to +2.4
     - -1.3 to +2.7
     - 50.0
   * - ``ring_*``
     - ``ring_clk``
     - 66
     - -0.6 to +1.8
     - -0.7 to +1.6
     - 250.0

Sign-off measures the same spread against its own mean (307.3 ps at SS). On ``release_1_0`` its
port-skew check fails on ``core_clk`` at SS, 68.1 ps against 47.05 ps with 109 of the 834 port
registers over, and at TT, 52.5 ps with 54 over. At FF it passes with 44.9 ps.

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

The models' arcs on ``release_1_0``, measured against each port's own clock at the pin, at SS
and FF. The routed
block gives the same setup and hold to 0.01 ps. For outputs the model gives one clock-to-output,
the latest, at 10 fF beyond the pin. The routed block's earliest is listed beside it, since the
chip's hold checks on these outputs need it and the model does not carry it.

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
     - 79.0 / -36.6
     - 79.0 / -36.6
     - 27.6 / -8.6
     - 27.6 / -8.6
   * - ``ring_in_data[3]``
     - setup / hold to ``ring_clk``
     - 88.6 / -48.6
     - 88.6 / -48.6
     - 31.9 / -12.9
     - 31.9 / -12.9
   * - ``tx_ready``
     - setup / hold to ``core_clk``
     - 61.0 / 194.2
     - 61.0 / 194.2
     - 27.5 / 146.9
     - 27.5 / 146.9
   * - ``cap_ready``
     - setup / hold to ``core_clk``
     - 13.3 / 200.7
     - 13.3 / 200.7
     - -19.7 / 151.0
     - -19.7 / 151.0
   * - ``tx_data0[5]``
     - ``core_clk`` to output, latest / earliest
     - 471.5
     - 472.2 / 445.0
     - 295.5
     - 296.2 / 285.0
   * - ``cap_data[0]``
     - ``core_clk`` to output, latest / earliest
     - 446.1
     - 446.8 / 421.8
     - 293.8
     - 294.5 / 279.4
   * - ``ring_out_data[3]``
     - ``ring_clk`` to output, latest / earliest
     - 200.4
     - 201.0 / 184.4
     - 113.6
     - 114.1 / 108.6

- The hold figures of ``tx_ready`` and ``cap_ready`` are large because the block's ``core_clk``
  tree is about 330 ps deep. With the chip's registers balanced to the block's mean, the SDC's
  hold of 0 ps is what the chip must meet.
- In the routed block a port's earliest clock-to-output lies up to 35.0 ps (SS) and 18.9 ps (FF)
  below its latest. A chip hold check that takes the model alone is optimistic by up to that much.
- The models are optimistic on outputs, as below.

Output model optimism
~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` times each output path with no load beyond the port, the block's own wire
included. It then adds the chip's load through the output buffer's Liberty table alone, as a
lumped capacitance on the buffer's output, from the pin's capacitance (the block's wire) upward.
The resistance of the wire from the buffer to the pin is left out. In the routed block that
resistance delays the chip's load and shields the buffer from part of it, and the first effect
is the larger. No option of the writer or setting of the SDC changes this, so the check keeps its
2 ps limit and fails on these outputs.

At 10 fF beyond the pin the models' clock to output lies below the routed block's by these
amounts, as the read-back of ``release_1_0`` measures them.

.. list-table::
   :header-rows: 1

   * - corner
     - largest (ps)
     - worst port, model / block (ps)
     - outputs more than 2 ps below
   * - SS
     - 6.36
     - ``tx_data1[30]``, 463.0 / 469.3
     - 108
   * - TT
     - 6.84
     - ``tx_data1[29]``, 351.5 / 358.3
     - 88
   * - FF
     - 8.14
     - ``tx_data1[30]``, 291.9 / 300.1
     - 72

The error grows with the chip's load. The chip either adds this margin to the block's outputs
or times them from ``lle.v`` and the SPEF (open).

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
sequence numbers at 0, realigning on the device's next alignment words. A lane reset alone flushes
all four lanes. A ring reset alone leaves the core running. During a core reset and for at least
16 core cycles after it, the ring station answers requests with status 2.

Scan
----

The block has full scan with 16 chains by clock domain, each from ``scan_in[i]`` to ``scan_out[i]``.
The flops of the reset synchronizers have an asynchronous clear and are in no chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0, 1, 3, 4, 6, 7, 9
     - ``core_clk``
     - 801
   * - 2, 5, 8, 10
     - ``core_clk``
     - 802
   * - 11 to 14
     - ``rx_clk0`` to ``rx_clk3``
     - 177
   * - 15
     - ``ring_clk``
     - 306

There are 9,829 scan flops in all, 8,815 of them on ``core_clk``. In functional use the top holds ``test_mode`` and ``scan_en``
at 0. To shift:

- Set ``test_mode`` to 1. Every synchronizer and reset synchronizer then passes its input straight
  through, so the reset inputs reach the flops directly, and the top holds all six resets high.
- Set ``scan_en`` to 1, which selects ``SI`` on every scan flop and opens every clock gate.
- Run all six clocks at up to 100 MHz (the ``shift`` SDC), for 802 cycles to fill every chain.
  Each chain shifts on its own clock, the lane and ring chains in fewer cycles.
- Every stage inverts, since the scan flop (``SDFH``) has only ``QN``. ``lle_scan_chains.txt``
  gives each flop's chain and position, from which the expected pattern follows.

``make scan-shift`` simulates the shift on the routed netlist. Each chain of ``L`` flops takes
``2L + 64`` pseudo-random bits. The first ``L`` bits out of ``scan_out`` come from the random
start state and are not judged, and the other ``L + 64`` are compared, so every flop has carried
compared bits. On ``release_1_0`` the 16 chains gave 10,853 compared bits (the 9,829 flops plus
64 for each chain) and no miss.

Gray pointer buses
------------------

Each lane's elastic buffer crosses into ``core_clk`` by a Gray write pointer and back by a Gray
read pointer. Late arrivals at the first synchronizer stage, with extracted parasitics, from
``make own-checks`` on ``release_1_0``. The delay runs from the launch register's clock pin, and
the skew is the spread of the bits' arrivals. The limits are 150 ps of skew and 800 ps a bit.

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
     - 25.2
     - 112.4
     - 13.9
     - 59.5
   * - ``u_eb0.write_gray``
     - ``rx_clk0`` to ``core_clk``
     - 32.2
     - 117.1
     - 17.8
     - 61.7
   * - ``u_eb1.read_gray``
     - ``core_clk`` to ``rx_clk1``
     - 38.8
     - 132.9
     - 22.0
     - 70.8
   * - ``u_eb1.write_gray``
     - ``rx_clk1`` to ``core_clk``
     - 36.1
     - 121.9
     - 19.2
     - 63.8
   * - ``u_eb2.read_gray``
     - ``core_clk`` to ``rx_clk2``
     - 24.1
     - 111.9
     - 13.3
     - 59.0
   * - ``u_eb2.write_gray``
     - ``rx_clk2`` to ``core_clk``
     - 28.7
     - 116.9
     - 15.9
     - 61.6
   * - ``u_eb3.read_gray``
     - ``core_clk`` to ``rx_clk3``
     - 48.1
     - 132.5
     - 27.6
     - 69.8
   * - ``u_eb3.write_gray``
     - ``rx_clk3`` to ``core_clk``
     - 29.8
     - 118.3
     - 18.8
     - 62.1

Read-back
---------

``make check-views`` reads each view as the top would, one session a part, and fails where a part
fails. On ``release_1_0`` it took 4.2 minutes.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - part
     - what is checked
     - ``release_1_0``
   * - abstract
     - every netlist port is a pin, on its edge and layer and in its lane band and bit order; 14
       VDD and 14 VSS straps on M7; obstructions on M1 to M6; the edge end of every pin free for
       at least the layer's minimum width; M7 columns free for a third of the tracks, each
       reserved stripe inside one
     - passes all 11 checks: 14 VDD and 14 VSS straps, every pin free for its full 84 nm, 50.2%
       of M7 free
   * - netlist
     - ``lle.v`` links against the kit's technology, cell and macro LEFs and the SS libraries
     - passes: 60,437 instances, 20 macros, every cell in Liberty
   * - constraints
     - each SDC read in OpenSTA on ``lle.v`` with ``lle_SS.spef``, no warning in the read, the six
       clocks defined; the first timing update's warnings are listed
     - passes in both modes, no warning; worst setup and hold +10.6 and +32.3 ps (``func``),
       +258.6 and +32.3 ps (``shift``)
   * - models
     - each corner's model loads alone in OpenSTA with no warning, has every port; each clock's
       clock tree paths, every data input's setup and hold and every data output's clock to
       output at 10 fF equal the routed block's with that corner's SPEF, 0.5 ps on inputs and
       clock trees, 2 ps on outputs
     - inputs and clock trees agree to 0.01 ps at every corner; outputs fail, up to 6.36 ps (SS),
       6.84 ps (TT) and 8.14 ps (FF) apart on 108, 88 and 72 outputs

We saw the abstract check fail on a copy of ``release_1_0``'s ``lle.lef`` with the pin
``rx_data0[0]`` deleted and ``cap_data[0]`` moved to the west edge: ``pins_present`` named the
missing pin and ``pin_sides`` named ``cap_data[0] (M4 at 0.000,261.552)``. On that run's abstract
as ``write_abstract_lef`` writes it, before the pin openings (kept as ``logs/lle_drawn.lef``),
``pins_open`` fails on the 36 south pins at 16 nm.

Open
----

- ``core_clk`` at SS has 103.7 ps of skew against 80 ps and 361.7 ps of insertion delay against
  350 ps (Insertion delay, above).
- The capture registers lie -72.8 to +10.9 ps from the ``core_clk`` mean at SS and down to
  -47.7 ps at FF, against 47 ps (Interface budgets, above).
- Sign-off's ``core_clk`` port skew is 68.1 ps at SS and 52.5 ps at TT against 47.05 ps, and its
  clock slew at TT is 74.1 ps against 60 ps on 8 of 9,841 clock pins in ``u_capture``.
- The models give no earliest clock-to-output, and their clock to output is up to 8.14 ps
  optimistic at 10 fF (Output model optimism, above).
- The models' area is the cells' area, 23,945 um2, not the outline's 46,471 um2.
- The macro timing in every view rests on typical-only macro views and is an estimate.
