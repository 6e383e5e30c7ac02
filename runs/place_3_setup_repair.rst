Setup repair after detailed placement
=====================================

The stock placement stage repairs slew, capacitance and fanout, but leaves setup to the clock tree
stage, so the placed timing showed the netlist as synthesized. A setup repair on the placement wires
(``repair_timing`` with the flow's margins, then detailed placement again) now ends the placement stage.
Hold is left to the stage after the clock tree, since clocks are still ideal. Both runs below used the
netlist of 97,433 cells and the register measure for the column gaps.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_2b
     - place_3
   * - Worst setup slack, ``core_clk``
     - -414.8 ps
     - -283.0 ps
   * - Total negative slack
     - -783.8 ns
     - -391.7 ns
   * - SLVT share of cells
     - 11.0%
     - 9.8%
   * - Placement stage
     - 29 s
     - 57 s
   * - Cell area
     - 15,995 um2
     - 15,786 um2

The repair removed 3,114 buffers, inserted 3,873, resized about 25,000 cells up and 18,500 down and
moved 67,600 between flavours. It cannot reach the target of -56 ps, because the remaining paths are
deep logic. On the next netlist (96,221 cells) the placed design reads -264.8 ps, and every one of the
twenty worst register families still starts at ``dispatch.u_queue_state.pending``, at ``read_was_address``
or at the receiver, with 29 to 52 cells on the path:

.. code-block:: text

   -264.8 ps  48 cells  dispatch.u_queue_state.pending[*] -> dispatch.u_queue_state.queue_mask[*][*]
   -262.1 ps  50 cells  dispatch.u_queue_state.pending[*] -> dispatch.u_queue_state.queue_data[*][*]
   -256.1 ps  49 cells  dispatch.u_queue_state.pending[*] -> dispatch.g_window[*].u_window.ready[*]
   -254.1 ps  33 cells  store.claim_bank[*] -> store.claim_index[*]
   -240.3 ps  31 cells  dispatch.u_queue_state.read_was_address[*] -> dispatch.u_queue_state.queue_data[*][*]
   -223.3 ps  29 cells  receiver.read_pointer[*] -> grants.first_low[*]
   -189.2 ps  32 cells  receiver.response_wait[*] -> dispatch.g_window[*].u_window.update_code[*]

A trial global route of that placed design, before the clock tree and with the platform's layer
adjustment of 0.25, ends with 43 tracks of overflow on 42 gcell edges. The tightest gcell (98.0, 79.8)
is filled to 108%, and 0.4% of the die lies above 100%. M7, which carries the bus between the bands,
is used to 32.4%. The worst setup slack on global-route parasitics is -287.8 ps.
