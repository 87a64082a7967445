Masherbrum-LLE integration notes
================================

Masherbrum-LLE (top module ``lle_top``, level ``lle``) is the x4 link-layer retry and
flow-control exerciser, hardened flat in ASAP7 on M1 to M7 and placed four times on the tester, once
per x4 port. It takes four PIPE lanes from the PHY on the west edge, sends four transmit lanes back
on the same edge, streams received flits to the capture block on the east edge and is programmed
over the register ring on the north edge. Its function, ports and registers are specified in
``doc/interface.rst``, and its sizes, clocking and floorplan in ``doc/plan.rst``.

No view has been built yet at the time of writing. Sizes below are the plan's and become measured
figures with the first routed run. Every figure through the SRAM macros rests on typical-only
Liberty views and is an estimate.

Views delivered
---------------

``make views`` writes every view from the final routed database under ``build/views``, and ``make
own-checks`` writes the Gray bus table under ``build/own_checks``. Each Liberty model is written in
a session of its own corner, from the ``func`` SDC without its driving cells, since the model
would otherwise count the clock port's driver into every arc.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - view
     - format
     - contents
   * - layout
     - GDS
     - the whole block. The kit's SRAM macros have no layout, so their cells stand empty in the
       GDS and the top merges nothing for them.
   * - abstract
     - LEF
     - outline, pins with their layers, obstructions on M1 to M7, the reserved M7 stripes left
       open, VDD and VSS pins on the M7 straps
   * - timing model
     - Liberty, SS, TT and FF
     - port timing of the routed block in ``func``
   * - netlist
     - Verilog
     - the scan-inserted netlist of the routed block
   * - parasitics
     - SPEF
     - extracted from the routed block
   * - constraints
     - SDC, ``func`` and ``shift``
     - the block's own constraints, in ps and fF
   * - Gray bus table
     - reStructuredText
     - skew and delay of every bit of the eight Gray pointer buses, at SS and FF

Outline and pins
----------------

The block is a rectangle about 165 um wide and 248 um high (width two thirds of height), fixed at
the first synthesis. Pins are placed by side as below.

.. list-table::
   :header-rows: 1
   :widths: 18 50 10 22

   * - edge
     - ports
     - pins
     - timing (``func``)
   * - west, band of lane ``N``, lane 0 at the north
     - ``rx_clkN``, ``rx_dataN[63:0]``, ``rx_validN``, ``rx_rst_nN``, ``tx_dataN[63:0]``
     - 4 x 131
     - inputs 40 ps min, 450 ps max from ``rx_clkN`` at the pin; outputs 425 ps to ``core_clk``
   * - west, centre
     - ``tx_valid``, ``tx_ready``
     - 2
     - 425 ps each way
   * - east
     - ``cap_data[255:0]``, ``cap_valid``, ``cap_last``, ``cap_status[7:0]``, ``cap_ready``
     - 267
     - 470 ps each way
   * - north, east half
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data[31:0]``, ``ring_in_valid``,
       ``ring_out_data[31:0]``, ``ring_out_valid``
     - 68
     - 2.0 ns each way
   * - south, ``core_clk`` at the middle
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - 36
     - scan ports 30% of the period

The west edge carries 526 pins, a pitch of about 0.47 um over 248 um. Port budgets other than the
lanes count from the mean arrival of the clock at the block's registers. Every output drives 10 fF,
and the constraints assume a ``BUFx2_ASAP7_75t_L`` driving each data input and a
``BUFx4_ASAP7_75t_L`` driving each clock. The top must drive at least that strongly and load no
output with more than 10 fF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func``
     - ``shift``
   * - ``core_clk``
     - chip PLL, 1.0625 GHz
     - 941 ps
     - 10 ns
   * - ``rx_clk0`` to ``rx_clk3``
     - PHY, 1.0 GHz +-300 ppm
     - 999.7 ps
     - 10 ns
   * - ``ring_clk``
     - register ring
     - 5.0 ns
     - 10 ns

- All six clocks are asynchronous to each other. The top needs no relation between them.
- Insertion delay is at most 350 ps on every clock and skew at most 80 ps per domain, macro clock
  pins included, at every corner.
- Each lane's data is timed against its own ``rx_clkN`` at the pin, so the top routes each lane's
  clock and data as a group.
- ``tx_data`` and ``tx_valid`` leave on ``core_clk``. No clock is forwarded with them.

Resets
------

Every reset is an active-low asynchronous input with no port budget. It may fall at any time. Its
domain leaves reset on the second rising edge of its own clock after the input rises, and each port
takes its first transfer on the third. While a domain is in reset its ports accept nothing and its
outputs stay idle. The top must hold each reset for at least its minimum length, with the clocks
named running.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
   * - ``core_rst_n``
     - core
     - 32 ``core_clk`` cycles, with ``core_clk``, every ``rx_clkN`` and ``ring_clk`` running
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - lane ``N``
     - 16 ``rx_clkN`` and 16 ``core_clk`` cycles, both running
   * - ``ring_rst_n``
     - ring station
     - 4 ``ring_clk`` cycles, with ``ring_clk`` and ``core_clk`` running

A lane reset alone flushes all four lanes and the block realigns on the device's next alignment
words. A ring reset alone leaves the core running. During a core reset and for at least 16 core
cycles after it, the ring station answers requests with status 2.

Constraints
-----------

The block's SDC has two modes. ``func`` is the main mode and ``shift`` is scan shift at 100 MHz,
with the same six clocks on the same ports. Both are arranged by clock and interface.

- Setup uncertainty 30 ps (``ring_clk`` 150 ps), hold uncertainty 8 ps, and 5% OCV derates early
  and late on cells and nets, 10% on the SRAM macros.
- The eight Gray pointer buses of the elastic buffers are bounded by ``set_max_delay`` 800 ps with
  ``-ignore_clock_latency`` and ``set_false_path -hold``, and the project's own script holds every
  bit to 800 ps and each bus to 150 ps of bit-to-bit skew at both corners.
- The reset inputs, the reset copies and the ring handshake are bounded the same way, at most
  800 ps. The SDC has no clock groups and no blanket false path.
- ``scan_en`` and ``test_mode`` are held by case analysis in each mode.

At the top, each crossing inside the block needs nothing further. The top times the lane, transmit,
capture and ring interfaces against the budgets in the pin table.

M7 reservation
--------------

A third of the M7 tracks over the block is left to the top for its SerDes-to-analyzer routes. M7
is blocked inside the block in six evenly spaced vertical stripes that together cover 58.7 um of
the 176 um width (916 of 2,750 tracks at the 64 nm pitch). The block's M7 supply straps and any M7
signal routing lie between the stripes. The abstract leaves the stripes open, and the project's
floorplan check holds the placed design to them.

Power
-----

- One supply, VDD and VSS, at 0.63 V at SS. There are no power domains and no power switches.
- The block's supply pins are its M7 straps, 14 pairs of VDD and VSS straps 0.544 um wide, so the
  top connects them from its own grid above M7.
- The grid inside the block uses M1 and M2 rails, M5 straps over every macro to its M4 supply pins,
  M6, and the M7 straps.
- Static IR drop inside the block is at most 2% per rail (12.6 mV) at SS, measured from the block's
  own M7 pins. The top's drop to those pins adds to it, so the chip's budget must leave the block
  its 2%.
- The drop is computed with 3 mW for each 256x128 macro and 1 mW for each smaller one, 36 mW of
  macros in all, plus the logic power of the ``workload`` run. The block's total power figure comes
  with the first sign-off run.

Scan and test
-------------

- Full scan with 16 chains by clock domain: ``scan_in[0]`` to ``scan_in[10]`` on ``core_clk``,
  ``scan_in[11]`` to ``scan_in[14]`` on ``rx_clk0`` to ``rx_clk3`` and ``scan_in[15]`` on
  ``ring_clk``, each ending at ``scan_out`` of the same index.
- In functional use the top holds ``scan_en`` and ``test_mode`` at 0.
- For scan, ``test_mode`` at 1 bypasses every synchronizer and reset synchronizer, so the reset
  inputs reach the flops directly and the top holds them high while shifting. ``scan_en`` at 1
  selects shift and enables every clock gate.
- The reset synchronizers' flops have an asynchronous clear and are in no chain.
