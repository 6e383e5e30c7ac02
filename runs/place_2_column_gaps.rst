Width of the gaps between macro columns
=======================================

The five macro columns stand west to east in the order of the plan, with the descriptor pairs flush
with the east edge and the sequence bank flush with the west edge. The free width between them is
shared out among the four gaps by the logic that sits in each gap. Run place_2a shared it by the cell
estimates of the units, run place_2b by the registers that the netlist gives each unit. Both runs used
the same netlist (97,433 cells) and settings, and each gave the same figures when repeated.

.. list-table::
   :header-rows: 1

   * - Gap west of
     - Units
     - place_2a (um)
     - place_2b (um)
   * - retransmit pair
     - grant issuer, control link, configuration
     - 28.8
     - 11.5
   * - tail and head banks
     - retransmit tracker, reservation unit
     - 33.8
     - 16.5
   * - first descriptor pair
     - class windows, queue state, transmit arbiter
     - 113.9
     - 142.8
   * - second descriptor pair
     - descriptor store and intake
     - 33.8
     - 39.4

.. list-table::
   :header-rows: 1

   * - Figure
     - place_2a
     - place_2b
   * - Worst setup slack, ``core_clk``
     - -433.7 ps
     - -414.8 ps
   * - Total negative slack
     - -983.4 ns
     - -783.8 ns
   * - Wire length after detailed placement
     - 801,698 um
     - 800,123 um
   * - Routing estimate, top 1% of the die
     - 1.066 of the target
     - 1.042 of the target

The class windows hold 55,000 of the cells, against 17,000 in the plan's estimate, so the estimates
left their gap too narrow and pushed window logic into the channel and the neighbouring gaps. With the
registers as the measure the windows sit between the queue state column and the descriptor pairs, as
the plan places them, and the total negative slack falls by a fifth. The flow keeps the register
measure, which also follows any later change of ``WINDOW_DEPTH``.
