Placement after the dispatch restructure
========================================

The dispatch core was restructured for timing between place_6 and this run: write-queue ports,
the pending-set summary, the start code and the speculation-slot allocation are registered, a
finished message's successor queues for the first insert stage instead of holding it, and the
leave arbitration no longer feeds the windows' ready flags in the same cycle. Synthesis gives 85,922
cells and 17,820 registers (7.6% SLVT by count), with a worst slack of -253 ps by ideal clocks and
fan-out wires before any repair.

The run is the CI flow on a clean clone of commit 1a2ca69: synthesis, floorplan at 52.1%
(266.76 x 133.38 um core, 36.42 um channel), placement and the setup repair that ends the stage,
slow corner with the layout constraints, 5% OCV and the uncertainties, ideal clocks.

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |    WNS   |    TNS     | Viol | Worst
      0 |       0 |       0 |        0 | ... |  -97.097 |   -32905.3 |  769 | dispatch.u_queue_state.timed_parked[5]/D
     31c|    2287 |   57968 |     2395 | ... |   16.850 |        0.0 |    0 | dispatch.g_window[2].u_window.ready[8]/D
   final|    2287 |   57968 |     2395 | ... |   26.286 |        0.0 |    0 | dispatch.g_window[1].u_window.ready[7]/D

.. list-table::
   :header-rows: 1

   * - Figure
     - place_6
     - place_8
   * - Netlist cells
     - 83,099
     - 85,922
   * - Worst setup slack, ``core_clk``, placed
     - -377.3 ps
     - +26.3 ps
   * - Total negative slack
     - -2,166.6 ns
     - 0
   * - Detailed placement utilization
     - 54.1%
     - 54.0%

The placed design meets the core clock at SS. One hold end (``grants.first_chunk[0]`` scan input,
-11.0 ps before the tree) is left to the hold repair after the clock tree, as in earlier runs. This
netlist has not yet been taken through the clock tree and routing.
