One bump array with alternating rails, and a macro grid for the SRAMs' current
===============================================================================

route_6 passed static IR with bumps on two offset grids, 28 over the die. The specification's
50 um pitch is the distance between neighbouring bumps of either rail, which that plan broke
(35.4 um). route_7 (71ab522, the layout flow from the frozen netlist of route_6) puts the bumps on
one array and redesigns the grid where the drop was found to be spent. The cases and their fixes
are rows P1 to P4 of the design review, section Power grid review.

Changes
-------

- Bumps: one array of six columns by three rows, 50 um apart, centred on the die from
  (10.00, 18.04) um, VDD at the south-west site and the rails alternating in both directions:
  nine bumps a rail (the specification, section Power and IR drop, has the site table).
- M8 and M9 straps 50/8 um apart a rail in place of 50/7, 1.125 um between the rails; VDD straps a
  quarter pitch past each site, VSS straps a quarter before it, so every 16 um pad covers two whole
  straps of each rail in each layer.
- Macro grid: M5 straps every 1.35 um (was 2.7), and new M6 and M7 straps every 2.7 um with vias
  from M7 to M8 over each macro.
- Sign-off sources: ``scripts/bump_points.py`` feeds each pad's two whole M9 straps of its rail at
  a point every 2 um along the pad, 144 points a rail; the own check ``bumps`` holds the
  configuration's sources to the layout's straps.

Where the drop was spent
------------------------

Each rail was solved with the grid design aid (``scripts/grid_drop.tcl`` in the router, on the
routed database of route_6 with its grid rebuilt for each trial, the workload's instance power from
sign-off's power check of route_6 plus the macros' 3.5 and 3.0 mW, M8 and M9 at 0.4 ohm a
square). It reads about 14% above sign-off on route_6, so it ranks grids and sign-off judges them.

.. list-table:: Trials, grid design aid, workload 92.3 mW
   :header-rows: 1

   * - Grid and bumps
     - VDD
     - VSS
   * - route_6: offset grids (18 VDD, 10 VSS bumps), 50/7 um straps (sign-off: 1.37%, 2.32%)
     - 1.58%
     - 2.65%
   * - one 6 x 3 array, VDD first, 50/7 um straps a quarter pitch off, route_6 macro grid
     - 2.22%
     - 2.65%
   * - the same, VSS first
     - 3.00%
     - 2.50%
   * - array, macro M5 every 1.35 um
     - 1.78%
     - 2.29%
   * - array, macro M7 every 2.7 um with M7 to M8 vias
     - 2.05%
     - 2.32%
   * - array, macro M5 1.35, M6 2.7, M7 2.7 um
     - 1.41%
     - 2.01%
   * - the same with 50/8 um straps (chosen)
     - 1.35%
     - 1.94%
   * - the same with macro M6 every 1.35 um
     - 1.34%
     - 1.88%
   * - chosen grid, VSS first
     - 1.88%
     - 1.22%

Dividing the resistance of one part of the grid by 100 shows where a rail's worst drop is spent.
On route_6's grid, VSS fell from 2.65% to 0.73% with M5, M6 and their vias, to 1.51% with M8 and
M9, to 1.86% with M7, and only to 2.36 to 2.46% with M4, the vias V7 and V8, or M1 to M3: each
macro's 6 to 8 mW left its M4 pins through three 0.12 um M5 straps a rail. On the chosen grid
(macro straps added, 50/7 um straps), VSS fell from 2.01% to 0.56% with M8 and M9 and to 0.87% with
M7, and to 1.36 to 1.38% with M5 or M6: what is left is spreading from the nearest VSS bump, 41.6 um
from the seq bank in the north-west corner.

Flow
----

The flow ran from floorplan to GDS in 6 min 50 s at 8 threads. The placement differs from route_6's
(repair started from -23.8 ps at 75 endpoints at global route, against -50.6 ps at 396).

.. code-block:: text

   final |     465 |    7143 |      976 |      0 |   175 |    +0.3% |   19.260 |        0.0 |      0 | dispatch.u_reservation.queue_flit[0][7]/D
   final |     205 |    1649 |            0 |    +0.6% |  17.084 |   0.000 | bus.stages[2].stage_two[9]/SI
   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   [INFO DRT-0199]   Number of violations = 0.

Static IR, sign-off ``--only power,ir``
---------------------------------------

.. code-block:: text

   PASS  power        4 of 4 items passed, 1308 s
   PASS  ir           2 of 2 items passed, 1738 s
         note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 144 points of power.sources
   drop/VDD 1.166 % (at most 2.4), 8.16 mV at dispatch.u_head_bank.ram (62.5, 25.584)
   drop/VSS 1.6569 % (at most 2.4), 11.6 mV at grants.seq_bank.ram (5.476, 109.44)
   figures: power_mw=92.687

.. list-table:: Static IR at the workload's power, sign-off
   :header-rows: 1

   * - Layout
     - Power
     - VDD worst, average
     - VSS worst, average
   * - route_6, 28 bumps on two grids
     - 92.3 mW
     - 1.37%, 9.6 mV
     - 2.32%, 16.3 mV
   * - route_7, 18 bumps on one array
     - 92.7 mW
     - 1.17%, 8.2 mV (0.41%)
     - 1.66%, 11.6 mV (0.37%)

The VSS drop map of route_7 (``scripts/drop_map.py`` from sign-off's voltage table; white squares
are VSS bumps, outlines VDD bumps, red is 1.66%):

.. image:: route_7_vss_drop.png

The seq bank in the north-west corner and the head bank keep one rail 41.6 and 42.5 um away; the
macros stay where the floorplan puts them (design review, P3).
