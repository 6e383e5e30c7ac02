Trial synthesis and the window depth
====================================

The first synthesis of the full RTL (commit 9cb6abe, ``WINDOW_DEPTH`` 16, slow corner, flat) gave
100,276 cells, about twice the planned 50,000. The count by unit, from the run that keeps the units
apart for counting:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - four class windows
     - 55,048 (13,762 each)
     - 17,000
   * - queue state
     - 12,700
     - 5,000
   * - descriptor store and intake, with the free and written maps
     - 13,245
     - 7,000
   * - retransmit tracker
     - 7,452
     - 4,000
   * - grant issuer
     - 2,203
     - 2,500
   * - control link and configuration
     - 1,080
     - 3,500
   * - transmit arbiter and reservation unit
     - 886
     - 4,500
   * - pass-through with its reset
     - 2,323
     - 2,500

Every register holds its RTL polarity, and ASAP7's flops have only an inverted output, so each
register brings an inverter. A window entry holds about 125 bits (handle and sequence, size, index,
link, slot, destination, start and state), and its read ports are 12-to-1 or 16-to-1 multiplexers of
that width. The free and written maps are 2,048 registers.

The rate does not depend on the window depth, so the depth was set by cell count:

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - One window
     - Whole design
   * - 12
     - 10,348
     - 86,175
   * - 16
     - 13,762
     - 100,276
   * - 24
     - 19,863
     - 124,494

``WINDOW_DEPTH`` is 12, the smallest legal depth and the nearest to 50,000 cells. The design is still
about 1.7 times the planned size at that depth, and the README lists the size as a miss. Later
timing changes brought the netlist to 83,099 cells (commit 033ec80) and 89,081 cells (commit
8a28e0f, by the synthesis estimate); the final figure is in the table of runs.
