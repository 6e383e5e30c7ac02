Layout constraints and the clock tree
=====================================

The layout now reads its own constraints, ``constraints/flow.sdc``, from the floorplan on. It defines
``core_clk``, ``rx_clk`` and the four scan clocks together and leaves ``test_mode`` and ``scan_en``
free, so that one session times the functional, shift and capture paths and every repair mends all
of them. The clock muxes pass either the functional clocks or the scan clocks, which are therefore
physically exclusive groups. Sign-off keeps its own constraints for each mode.

The first version timed ``test_mode`` as the enable of a clock gate at each clock mux, which synthesis
builds from an ``OA222`` cell. That check failed by 2,060 ps and was the worst path of the placement
repair:

.. code-block:: text

   Startpoint: test_mode (input port clocked by scan_clk3)
   Endpoint: _085589_ (falling clock gating-check end-point clocked by scan_clk1)
   9027.3   data arrival time
   6967.0   data required time
   -2060.3  slack (VIOLATED)

``test_mode`` reaches only the clock muxes and is held constant in every mode at sign-off, so it is
now a false path. ``scan_en`` keeps a setup bound on ``scan_clk3`` and has no hold check. With these
constraints the placement repair buffers ``scan_en`` into a tree, which the functional constraints had
prevented by their case analysis.

Clock tree
----------

The tree is built with a skew bound of 40 ps. Before it is built the clock pins of the nine macros
are taken off their nets, and afterwards each joins the leaf net of the nearest register of its own
clock. The constraints are then read again with the tree in place, so that the port budgets count
from the mean arrival at the registers, and setup and hold are repaired at both corners. Netlist of
83,099 cells, first run of the flow through the tree (cts_1 in the table):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``core_clk`` tree
     - 16,104 sinks, 636 buffers, 26 ps skew by the tree builder
   * - ``rx_clk`` tree
     - 1,162 sinks, 46 buffers
   * - Clock gates
     - 107 ps ahead of the last register
   * - Registers of ``scan_clk1``, ``scan_clk2``, ``scan_clk3``
     - 78, 71 and 53 ps apart by the timer, derates included
   * - Worst setup slack, placed and after the tree
     - -347.7 ps, -374.2 ps
   * - Worst hold slack before and after repair
     - -79.8 ps, +1.1 ps
   * - Hold buffers added after the tree
     - 3,582 (1.6% of cell area)

The worst hold miss before repair was a shift path from one register's ``QN`` to the next scan input
(``grants.lead[46]``, -79.8 ps at the fast corner), and the last ends that the repair worked on were
scan inputs too. Setup stays where the netlist puts it (see the placement records), since
the worst paths are 30 to 50 cells deep.
