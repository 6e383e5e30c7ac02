Closer mesh straps and centred VSS bump rows
============================================

route_5 passed static IR on VDD but read 3.33% on VSS against the 2.4% limit. VSS has 10 bumps over
the die, in two rows at y = 35 and 85 um, so the north band above y = 85 um and the seq bank in the
north-west corner were far from any VSS bump. Two changes followed (e9e0f2f):

- The first VDD bump moves from (10, 10) to (10, 17.5) um. The VSS rows stand at y = 42.5 and
  92.5 um, 42.5 um from the south edge and 43 um from the north edge.
- The M8 and M9 straps stand 50/7 um apart a rail in place of 10 um, so that each layer carries 56%
  metal in place of 40%. The pitch must put a strap of each rail under that rail's bumps, which are
  25 um apart in each direction, so it is 50 um over an odd number. At 50/9 um the 2 um straps stood
  0.78 um apart, and detailed routing reported 142 spacing violations on M8 and M9 between VDD and
  VSS, since straps 1 um wide or more need 1 um. At 50/7 um they stand 1.57 um apart.

.. list-table:: Static IR at the workload's power (sign-off, ``--only power,ir``)
   :header-rows: 1

   * - Layout
     - Power
     - VDD worst (average)
     - VSS worst (average)
   * - route_4, one strap a rail every 50 um, 15 VDD and 10 VSS bumps
     - 92.1 mW
     - 5.20%, 36.4 mV
     - 9.85%, 68.9 mV (19.3 mV)
   * - route_5, straps every 10 um, 18 VDD and 10 VSS bumps
     - 92.5 mW
     - 1.65%, 11.5 mV (3.2 mV)
     - 3.33%, 23.3 mV (6.2 mV)
   * - route_6, straps every 50/7 um, VSS rows centred
     - 92.3 mW
     - 1.37%, 9.6 mV (1.7 mV)
     - 2.32%, 16.3 mV (3.5 mV)

The flow's timing at global route reads +1.6 ps of setup slack and +10.2 ps of hold, and detailed
routing ends with no violation. The placement differs from route_5's, although the standard cell
grid below M7 is the same.

.. code-block:: text

   final |     622 |    8139 |     1342 |      0 |   303 |    +0.4% |    1.645 |        0.0 |      0 | dispatch.u_reservation.queue_flit[0][7]/D
   final |     669 |    1429 |            0 |    +0.6% |  10.225 |   0.000 | dispatch.u_queue_state.active[177]/SI
   [INFO DRT-0199]   Number of violations = 0.
   PASS  ir           2 of 2 items passed, 1707 s
   figures: power_mw=92.285

Not run on this layout: sign-off timing, DRC, LVS and the other checks of a whole sign-off. VSS
keeps 0.08 points of margin, so a larger workload power or a moved macro can break it.
