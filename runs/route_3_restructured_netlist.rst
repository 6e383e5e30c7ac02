Routed restructured netlist
===========================

The netlist after the dispatch restructure and the descriptor store fix (87,456 cells, 17,820
registers) was taken from the floorplan to GDS. At a placement density of 0.58 global routing left
three edges over the adjusted capacity by three tracks, in the middle of the core, and 0.56 left one
edge by one track. The router reports that edge with free tracks left, so the flow now passes such
edges to the detailed router, which may use the tracks that the layer adjustment holds back, and
stops only where an edge is short of tracks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold
     - Other
   * - placement
     - met after repair
     - n/a
     - utilization 52.1% at the floorplan
   * - clock tree
     - +3.5 ps after repair
     - +11.0 ps
     - 1,107 clock buffers
   * - global route
     - +2.0 ps, TNS 0
     - +10.4 ps
     - one edge over the adjusted capacity by one track, with free tracks
   * - detailed route
     - not timed
     - not timed
     - 0 router violations after 5 iterations (10,630 at the first), 0 antenna violations

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   final | 237 | 10887 | 1026 | 0 | 252 | +0.6% | 2.003 | 0.0 | 0 | dispatch.g_window[3].u_window.ready[5]/D
   final | 292 | 1748 | 0 | +0.7% | 10.405 | 0.000 | dispatch.u_queue_state.queue_data[3][54]/SI

The cell shares on the final DEF are 13.18% SLVT by count and 4.99% of cell area in hold buffers
(9,484 cells). The GDS and the final DEF are written. Sign-off timing on extracted parasitics was
not run on this database, so the figures above are the flow's own at global route.

The same RTL placed by the CI flow on a clean clone of commit 92d3b22 (place_9) reads +58.6 ps of
worst setup slack after the placement repair, with no failing end, and one scan input at -10.8 ps
of hold before the tree.
