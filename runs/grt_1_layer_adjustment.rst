Global route capacity
=====================

The first global route of the tree-built design (netlist of 83,099 cells) used the platform's
adjustment, which keeps a quarter of the tracks of every layer from M2 to M7 back for detailed
routing. It ended with 31 gcell edges over their adjusted capacity, by one track each, though none
over the full capacity. The fullest area, at (213.2, 77.5) um, stood at 107% of what the router
takes detailed routing to fill.

Every edge over the limit lies in the west-east channel between the macro rows, most of them between
the pin edge of ``desc0`` and that of ``desc2``, where the descriptor store meets the channel. The
demand there is horizontal. M2 carries most pin access on ASAP7, while M3 and the layers from M4 up
carry few pins, so these give up less of their capacity. Runs grt_1 and grt_2 are full stage runs
with timing repair. The trials in the middle rows routed the same tree-built database without repair,
with 100 rounds for congestion.

.. list-table::
   :header-rows: 1

   * - Adjustment
     - Rounds
     - Overflow (tracks)
     - Tightest area
   * - 0.25 on M2 to M7 (grt_1)
     - 30
     - 31
     - 107%
   * - 0.25 on M2 and M3, 0.15 above (grt_2)
     - 30
     - 10
     - 115%
   * - 0.2 on M2, 0.15 on M3, 0.10 above
     - 100
     - 1
     - 117%
   * - 0.3 on M2, 0.10 above
     - 100
     - 2
     - 118%
   * - 0.25 on M2, 0.15 on M3, 0.10 above (grt_3)
     - 100
     - 0
     - 117%

The flow keeps the last row, set before global routing, with up to 100 rounds. The stage ends without
overflow after its timing repair and the incremental routes that follow it. The 2,306 nets of the
bus between its bands are held to M6 and M7, and the detailed router reports 20 of them that leave
those layers. Detailed routing of that database (run route_1) ended with no
violation, so the tighter upper layers left the router enough room. The worst setup slack on the
global routes is -379.7 ps and the worst hold slack +2.4 ps, after 1,598 more hold buffers.
