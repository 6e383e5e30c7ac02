Hold margin and placement density
=================================

Sign-off of the first routed database (run route_1) found one hold miss at the fast corner, a scan
input fed straight from the previous register's output:

.. code-block:: text

   Endpoint: dispatch.g_window[3].u_window.blocked[10]$_SDFF_PP0_ (SI)
   0.1805   data required time
   -0.1798  data arrival time
   -0.0007  slack (VIOLATED)

The flow asks for 10 ps of hold margin, but its joint repair of setup and hold after the tree ended
at +1.1 ps with a warning that the margin was not reached. A second pass of hold alone in
the same session ended at the same end and slack. The same pass in a new session, on the database
written after the tree, reached +10.3 ps with 128 buffers. The flow now runs that pass at the start
of the global-route stage, before the routes are made.

With the extra buffers the global route ended with one or two gcell edges over their adjusted
capacity, all beside the pin edge of ``desc0`` where the channel between the macro rows meets the
descriptor store. Neither a pass of hold alone before detailed routing nor a change of the layer
adjustments removed them. With the placer's target density lowered from 0.62 to 0.58 the global
route ended without overflow, and its tightest area moved to (107.2, 74.1) um among the class
windows, at 111% of what the router takes detailed routing to fill.

Both runs used the netlist of 83,099 cells. The timing below is the flow's own, on the parasitics
extracted from the routed database at both corners, with the layout constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_1
     - route_2
   * - Worst setup slack, placed
     - -347.7 ps
     - -352.0 ps
   * - Worst hold slack on the global routes
     - +2.4 ps
     - +9.2 ps
   * - Global route overflow
     - 0
     - 0
   * - Tightest area of the global route
     - 117%, 0.9% of the die over 100%
     - 111%, 0.1% of the die over 100%
   * - Detailed route violations
     - 0
     - 0
   * - Worst setup slack, routed
     - -342.3 ps
     - -343.8 ps
   * - Total negative slack, routed
     - -1292.6 ns
     - -1275.5 ns
   * - Worst hold slack, routed
     - +0.1 ps
     - +6.9 ps
   * - Worst hold slack at a macro input
     - +17.3 ps
     - +20.2 ps
   * - Cells without macros, taps and fill
     - 14,165 um2
     - 14,173 um2
   * - Hold buffers
     - 5,149, 3.0% of cell area
     - 5,011, 2.8% of cell area

The flow was run twice on these settings, on three threads and on eight, and gave the same
figures to the digit. The build folder now holds route_2. Sign-off has not timed it yet, since one
run of slack, electrical rules and clocks takes over an hour and a half on this machine.
