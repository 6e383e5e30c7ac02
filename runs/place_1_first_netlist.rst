First placement of the synthesized netlist
==========================================

The first netlist from synthesis (98,940 cells, 19,262 registers) was taken through floorplan, scan
insertion and global and detailed placement. Timing is read at the slow corner with ideal clocks, the
functional constraints, 5% OCV and the clock uncertainties, after the flow's placement repair. Overflow
and DRC have no figure at this stage, since nothing is routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 278.64 by 139.32 um, 52.1% from the scanned netlist, 55.0% placed
   * - Worst setup slack, ``core_clk``
     - -425.5 ps
   * - Total negative slack
     - -1013.1 ns
   * - Worst setup slack, ``rx_clk``
     - +404.4 ps
   * - Worst hold slack, ideal clocks
     - -9.6 ps
   * - Cell flavours
     - LVT 25.1%, RVT 64.3%, SLVT 10.6%
   * - Floorplan and placement
     - 51 s on eight threads
   * - Early sign-off on the placed DEF
     - SIGNOFF PARTIAL, sdc, constrained and exceptions passed, 892 s with four jobs

Long paths
----------

The worst path of each register family, with the number of cells between the two registers:

.. code-block:: text

   -425.5 ps  53 cells  dispatch.u_queue_state.pending[*] -> dispatch.u_queue_state.queue_data[*][*]
   -410.0 ps  52 cells  dispatch.u_queue_state.pending[*] -> dispatch.u_queue_state.queue_mask[*][*]
   -401.6 ps  55 cells  dispatch.u_queue_state.pending[*] -> dispatch.u_queue_state.queue_valid[*]
   -381.0 ps  41 cells  dispatch.g_window[*].u_window.left[*][*] -> dispatch.g_window[*].u_window.select_kind[*]
   -378.8 ps  37 cells  dispatch.g_window[*].u_window.select_entry[*] -> dispatch.g_window[*].u_window.select_kind[*]
   -315.8 ps  48 cells  dispatch.stop_held -> intake.desc_ready
   -315.6 ps  30 cells  settings.packet_time[*] -> grants.second_addend[*]
   -292.6 ps  48 cells  dispatch.u_queue_state.pending[*] -> dispatch.u_head_bank.ram/wen_in
   -226.6 ps  46 cells  receiver.grant_valid -> dispatch.u_queue_state.pending[*]

Every one of them lies inside one unit or between two neighbouring units, and is made of cells rather
than wire: the worst path has 36 logic cells and 17 buffers and inverters, and 1475 ps of arrival. The
pick from the 1024-bit pending sets in the queue state and the entry select in the class windows need
fewer levels in the RTL. Placement cannot recover 400 ps.

Scan groups
-----------

The clock roots of the RTL select ``scan_clk0`` (descriptor store and intake), ``scan_clk1`` (the whole
dispatch core) and ``scan_clk3`` (control link, grants, configuration and the bus). No register is
clocked from ``scan_clk2``. Group 0 holds 3,213 core registers, group 1 holds 13,873 and group 3 holds
1,015 and the 1,161 bus registers. The 14 core chains are 1,292 or 1,293 registers long and no chain
steps between groups 0 and 3, but chains 3, 8 to 11 and 13 start with registers of group 1, so the
floorplan check fails on four chains a group. A clock root on ``scan_clk2`` for part of the dispatch
core, with about 5,170 core registers in each of groups 0 to 2 and 2,590 in group 3, removes this.
