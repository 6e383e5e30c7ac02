Layout with the second plain train
==================================

route_19 is the layout of the RTL of commit fdabf8b, which adds a second plain train to the RTL of
30b9b05 (the design review's row F14; the specification, section Dispatch), with the flow of commit
f21ac06, which repairs setup in the functional view after the clock tree and after routing. It was
built in the branch's work tree, ``make synth pnr-final`` at 8 threads; the netlist's SHA-256 begins
239bedf85b6d9c48 and the final DEF's 63ce71d31a50cf7c. The same DEF, byte for byte, came out of a
work tree with the RTL change applied as a patch and the flow's change (before its comments were
finished), and out of the clean clone of signoff_19.

Its whole sign-off run is signoff_19 (``runs/route_19_signoff.rst``).

The second train's first layout
-------------------------------

The RTL change was first laid out with the flow of 3cedd8c (``runs/trial_second_train.rst``), and
again on this machine with route_18's flow of 2b4b60b, to the same figures: the post-route repair
went from -39.1 ps at 536 ends to -23.7 ps at 469 ends after four rounds, SS setup on the flow's
extraction. Its worst paths, read from that database (469 failing ends, grouped by the units of
their start and end):

.. code-block:: text

   ends  worst ps  from                              to
    298    -23.7   class window 1                    queue state (the active flags: 228 ends)
     24    -13.6   class window 1                    class window 2
     24    -11.9   class window 0                    transmit arbiter
     23    -12.5   class window 1                    class window 3
     13    -11.2   class window 1                    transmit arbiter
     12     -3.1   head bank                         class window 2
      9    -12.6   queue state                       class window 3
     ...

The worst, from ``phase[11][3]`` of window 1 to ``active[37]`` of the queue state, is 43 cells deep
(the data path takes 931.7 ps) and crosses from shift group 1 (windows 0 and 1) to group 3 (the
queue state). Its clock paths part at the port buffer of ``core_clk``: the launch clock reached
its register at 413.4 ps (late), the capture clock at 300.7 ps (early), and clock reconvergence
pessimism gave back 5.8 ps. At the same capture register the late arrival was 385.5 ps, so 85 ps lie
between the early and the late arrival of one register. The group's select alone read 23.2 ps early
and 49.0 ps late: the flow's constraints leave ``test_mode``, ``scan_en`` and the scan clocks free,
so that one session times every mode, and the timer then takes the select's delay from
``core_clk`` over every state of its other inputs; the slews that follow carry the difference down
the tree.

The functional constraints hold those ports at 0. Read with them on the same database and the same
extraction, the worst path was -8.7 ps and 76 ends failed: the select then read 34.4 ps early and
46.0 ps late. Setup binds only in the functional mode, since the scan clocks have 10 ns.

The change
----------

The flow now judges and repairs setup with ``test_mode``, ``scan_en`` and the four scan clocks held
at 0 by case analysis, and hold with them free, in two places: after the tree
(``flow/post_cts.tcl``: setup repair in the functional view, then hold repair in every mode's) and
in each round of the post-route repair (``flow/eco.tcl``: its tables, its count of ends under the
margin and its setup repair in the functional view). The port buffer step reports setup in the
same view (``flow/port_buffers.tcl``).

Two steps were tried in turn on the second train's netlist. With the post-route repair alone
changed, it went from -24.7 ps at 361 ends to -8.6 ps at 163 ends in round 1, and rounds 2 to 4
changed no cell; holding only ``test_mode`` and ``scan_en`` (the scan clocks left free) gave -36.3 ps
before the repair and -20.3 ps after it. With the repair after the tree changed as well, the layout
below met setup.

Results
-------

The netlist has 117,700 cells, 20,963 of them flops, of 19,799.9 um2 with the macros, and starts
the frozen outline at 59.7%, 7.7 points over the 52% target (``floorplan_utilization`` in
``signoff/pending``).

After the tree, on placement parasitics at SS (``4_1_cts.log``): -26.9 ps in the functional view
before the repair; after the repairs, -17.1 ps and -4,638.8 ps of TNS in every mode's view (the
stage's last report reads that view). Global routing left one gcell edge one track over its
adjusted capacity, which the flow hands to the detailed router; detailed routing ended with 0
violations and no antenna violation.

The post-route repair, from ``5_4_eco.rpt`` (slow setup in the functional view, fast hold in every
mode's; fast setup stays at +296.1 ps and slow hold at +20.0 ps):

.. code-block:: text

   round  before the round           cells resized        after the round
   1      setup -19.3 ps (118 ends)  203 (3 moved)        setup +0.3 ps (0 ends), hold +11.6 ps
   2      setup  +0.3 ps             0                    setup +0.3 ps, hold +11.6 ps
   3      setup  +0.3 ps             0                    setup +0.3 ps, hold +11.6 ps
   4      setup  +0.3 ps             0                    setup +0.3 ps, hold +11.6 ps
   router violations left after each round: 0

Rounds 2 to 4 ran because seven ends stood under the 2 ps aim, and the repair found no cell to
change. The port buffer step put ``rx_clk_port_buffer50621`` at the ``rx_clk`` pin; setup +0.3 ps
and hold +11.6 ps before and after it.

The layout has 145,008 standard cells of 18,497.8 um2 as routed (``make unit-cells
UNIT_CELLS_RUN=route_19``): 115,614 kept from synthesis, 9,910 hold buffers, 1,136 clock tree
buffers, 16,734 cells of timing and slew repair, 1,389 port buffers, four lockup latches, 20 scan
port buffers, 199 tie cells and two others, one of them the ``rx_clk`` port buffer.

``make views views-read`` passed its nine reads on this build. Its slow timing view gives ``core_clk``
a minimum period of 1,112.78 ps (the view is written with the functional constraints and the flow's
extraction, and its SRAM arcs are typical only), and the fast view 761.15 ps.

What limits it
--------------

The flow leaves +0.3 ps at SS in the functional view, and seven ends within its 2 ps aim, which the
repair on the routed database cannot raise by resizing. The paths between shift groups still carry
the timing derates of the two trees behind their selects. Sign-off's figures are in signoff_19's
record.

Pictures
--------

``runs/karaj_cce.png`` (clock tree, ``make pnr-picture``) and ``runs/karaj_cce_floorplan.png``
(cells by unit, ``make floorplan-picture``) are drawn from this build's final DEF.
