Slew margin trial
=================

Sign-off of run ``output_buffer_trial`` failed ``electrical`` on three data pins at SS over
Liberty's 320 ps, worst 328.6 ps at ``_81044_/B``. We traced their net through the stage databases
of that run, each read with both corners' libraries, the stage's SDC and the flow's parasitics
settings, then tried a fix on a copy of its global route and of its routed database, on 4
threads. Nothing here was routed in detail again.

Cause
-----

``net9060`` is made by the placement repair (``place9061``, BUFx5 LVT, 9 loads over 64.8 um of
half perimeter). Its driver and loads do not move after detailed placement, and its input slew
stays at 70 to 72 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - rated by
     - worst pin, SS / FF
   * - placement repair (3_4)
     - placement estimate
     - 76.9 / 51.4 ps
   * - tree (4_cts)
     - placement estimate
     - 73.6 / 46.9 ps
   * - global route, after its repair (5_1)
     - global-route estimate, guides out to x = 121 um for loads at x = 63 to 96 um
     - 255.5 / 239.4 ps
   * - routed, the ECO's extraction
     - OpenRCX, 163.2 um of wire, 161 vias, 32.7 fF
     - 328.6 / 311.4 ps
   * - sign-off
     - its own extraction
     - 328.6 / 311.4 ps

The repair after global route holds each pin at 80% of the limit, 256 ps, against its own
estimate, and rated this pin 0.5 ps under it. Routing followed the guides round the same loop,
and extraction gave 18% more capacitance and 12% more resistance than the estimate. A 20% margin
covers a routed-to-estimate ratio of 1.25, and this net's was 1.286 (1.20 for the net of run
``release_1_0``). Over all pins rated 250 ps or more at global route, the ratio has a median of
1.155 and a largest value of 1.286 at SS, and up to 1.30 at FF.

Fix
---

- ``flow/route.tcl`` raises the slew margin to 30% for the repair after global route. The
  placement repair keeps 20%.
- ``flow/eco.tcl`` finds every pin over its slew limit and every driver over its capacitance
  limit on the ECO's extraction at WC and BC, and steps each driver to a faster flavour of the
  same layout while setup and hold hold. A pin still over is printed and left to sign-off.

::

   ECO slew miss at WC: _81044_/B 328.57, limit 320.00, driven by place9061
   ECO slew swap place9061: BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL, _81044_/B from 328.57 to 319.99 ps, 0 of 3 misses left
   ECO slew: 3 pins over before, 0 after, 1 drivers swapped

Global route of the trial's ``4_cts.odb`` again, with each margin:

.. list-table::
   :header-rows: 1

   * - figure
     - 20%
     - 30%
   * - slew misses found by the repair
     - 41
     - 102
   * - buffers inserted by the repair
     - 105 in 43 nets
     - 194 in 92 nets
   * - worst global-route estimate, SS / FF
     - 255.5 / 245.5 ps
     - 223.2 / 214.6 ps
   * - setup / hold WNS at global route
     - 55.2 / 15.0 ps
     - 55.2 / 15.0 ps
   * - cell area
     -
     - +17 um2 (0.17%)

What failed or went unchecked
-----------------------------

- The ECO's flavour swap on the trial's routed database cleared the worst pin by 0.007 ps only.
- The 30% margin was judged at global route alone. It reaches a routed layout first in release
  1.3.
- One net of another kind, ``net7100`` (BUFx10, 98 loads in a 5 x 15 um box, 313 vias), went
  from 160.9 ps estimated to 269.3 ps routed, a ratio of 1.67. It stays under the limit, and a
  margin does not cover such a net.
- The ECO checks the functional mode at WC and BC only; TT and the shift mode are left to
  sign-off.
