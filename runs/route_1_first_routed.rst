First routed database
=====================

The flow was taken from the floorplan to the GDS on the netlist of 83,099 cells, whose worst
placed setup slack was still 348 ps short of the core clock. The run was made to give sign-off its
first routed database and GDS, as the placement records expected from the netlist. On eight threads
the whole flow took 4 minutes, detailed routing 41 seconds of it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree
     - see the record of the layout constraints
   * - Global route
     - no overflow, see the record of the routing capacity
   * - Antennas
     - none found, after global and after detailed routing (the kit has no antenna rules)
   * - Detailed route
     - no violation; 20 bus nets leave M6 and M7 near their pins
   * - Filler cells
     - 114,875, every row filled
   * - GDS
     - merged with the cells' layouts; the two fake macro views have no layout and stay empty
   * - Placed utilization at the end
     - 55.7% (cells and macros over the core)
   * - Cells without macros, taps and fill
     - 100,523 cells, 14,165 um2
   * - Hold buffers
     - 5,149 cells, 422 um2, 3.0% of cell area

The flow's own timing of the final database, on its extracted parasitics at both corners with the
layout constraints, reads -342.3 ps of setup slack on ``core_clk`` and +0.1 ps of hold. The worst hold
end is a shift path inside a class window, and the worst hold slack at a macro input is +17.3 ps
(``raddr_in[1]`` of the head bank).

Sign-off of slack, electrical rules and clocks
----------------------------------------------

``signoff run --only slack,electrical,clocks`` on this database, with four jobs, took 94 minutes. Each
timing session of a mode and corner needed 9 to 12 GB and about 28 minutes. The session of the shift
mode at the fast corner was stopped by the machine's out-of-memory killer, so the check of slack
stayed open and the electrical and clock checks ended in errors without a verdict:

.. code-block:: text

   OPEN  slack        0 of 1 items passed, 5665 s
   ERROR clocks       0 of 1 items passed, 5665 s
           error run: openroad exited with -9: no output; see .../timing/shift/FF/sta.log
   ERROR electrical   0 of 1 items passed, 5665 s
   SIGNOFF FAIL karaj_cce (not signed off): 0 passed; failed: clocks, electrical; open: slack

The sessions that ended gave these worst slacks:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup slack
     - Worst hold slack
   * - func, SS
     - -334.1 ps (8,498 ends fail, about -1,210 ns in all)
     - +12.7 ps
   * - func, TT
     - +39.0 ps
     - +6.8 ps
   * - func, FF
     - +235.9 ps
     - -0.7 ps (one end)
   * - shift, SS
     - +684.5 ps
     - +12.7 ps
   * - shift, TT
     - +764.7 ps
     - +6.8 ps
   * - shift, FF
     - not timed (session killed)
     - not timed
   * - capture, SS
     - +684.5 ps
     - +12.7 ps
   * - capture, TT
     - +764.7 ps
     - +6.8 ps
   * - capture, FF
     - +809.6 ps
     - -0.7 ps

.. code-block:: text

   slack max setup -0.334142 dispatch.u_queue_state.group_mask[45]$_SDFFE_PP0P_/D
                             from dispatch.u_queue_state.pending[48]$_DFFE_PP_/QN
   Endpoint: dispatch.g_window[3].u_window.blocked[10]$_SDFF_PP0_ (SI)   -0.0007 slack (VIOLATED)

The setup misses are the netlist's: the worst paths start at the pending sets of the queue state,
as in the placement records. The hold miss at the fast corner is a scan input fed straight from the
previous register's output, which the flow saw at +0.1 ps. The flow's hold repair after the tree
stopped at +1.1 ps, short of its 10 ps margin, and the repair on the global routes at
+2.4 ps. The record of the hold margin follows this up.
