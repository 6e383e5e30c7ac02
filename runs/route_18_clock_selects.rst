Layout with the clock groups parted at their selects
====================================================

route_18 is a new layout of the RTL of commit 30b9b05, route_17's: the follower hold of the design
review's row F13 and the train's start at a handoff and the descriptor store's sixteen intake entries
of row F14. The netlist is route_17's byte for byte (SHA-256 beginning 2d8a26ef8bed5572). The flow is
that of commit 2b4b60b, which changes two stages of route_17's flow: the clock tree and the
post-route repair, with a port buffer step after the repair. It was built in the main work tree,
``make synth pnr-final`` at 8 threads; the final DEF's SHA-256 begins b30a4b47eec72539.

Its whole sign-off run is signoff_18 (``runs/route_18_signoff.rst``).

Why route_17 missed setup
-------------------------

The design has five clock roots, each a select cell: the four shift groups' selects take
``core_clk`` or their scan clock, and the bus clock's select takes ``rx_clk`` or ``scan_clk3``.
Synthesis maps each select to an OA222 in which the functional clock enters two pins. The five
selects stand together beside the core clock's port buffer on the east edge.

The tree builder balanced the groups in front of the selects. On route_17's tree (the clock-tree
database of this build before the change, placement parasitics, SS) it put one or two buffers
between the port buffer and each select pin, different for each select and for the two pins of one
select. The worst path after the tree's own repair, -18.5 ps, ran from class window 3's candidate
buffer to the queue state's active flags:

.. code-block:: text

   launch, late:   core_clk  2.1  port buffer 42.9  leaf_1  80.8  select (group 2) 125.3 ... register 454.9
   capture, early: core_clk  1.6  port buffer 36.6  leaf_0  62.0  leaf_4  88.6  select (group 3) 112.5 ... register 362.3
   clock reconvergence pessimism +6.3

The two clock paths part at the port buffer, so the late and early derates of nearly the whole tree,
some 410 ps of it, stand between the two registers, and the path carries 86 ps of skew. The same
held for every path between groups: the class windows are clocked in groups 1 and 2 and the queue
state in group 3, and the train's hand-in path runs from one window through the queue state into
another window. The worst failing paths at that stage had 72 to 88 ps of skew each.

The change
----------

``flow/pre_cts.tcl`` now finds the selects from the clock ports, through the port buffers, and keeps
the nets from the port buffers to the selects as they are (``set_dont_touch``), so that the tree
builder builds each group's tree behind its select and balances the groups there. The nets into
the selects are ``net15871`` (from the core clock's port buffer to the eight functional-clock pins),
``rx_clk`` and the four scan clocks' nets.

A first try, not kept, built the trees on the selects' outputs alone (``clock_tree_synthesis
-clk_nets``). Its log gave slews of up to 1.27 ns at registers and latencies of 386 to 726 ps, the nets behind
the clock gates being left without a tree, so it was stopped after the tree.

The post-route repair (``flow/eco.tcl``, ``PNR_ECO_ROUNDS`` in ``flow/flow.mk``) now runs again, in a
process of its own, on the database that the round before repaired and routed, while ends stay
under its margins, up to four rounds. Its setup aim is 2 ps over zero: aimed at zero, a trial of the
same database ran four rounds and left one end at -0.0 ps in the last two.

The bus clock's port
--------------------

``rx_clk`` has no port buffer: its select stands by the other four, beside the core clock's port
buffer on the east edge, 283 um from its pin on the north edge. Route_17's tree builder had buffered
that long wire and so given the port a buffer; with the net kept as it is, the pin drove the select's
two inputs directly, which sign-off's electrical check refuses (a buffer at each port that
switches). A whole sign-off of this layout was started at 3cedd8c and stopped 34 minutes after its start, before
its electrical check, once this was read from the layout.

A first mend left a net driven straight from a port to the tree builder. The builder then buffered
``rx_clk`` as before, but the layout moved with it: after four rounds of repair it missed setup at SS
by 19.4 ps at 48 endpoints, the same paths between class windows, with 70 to 77 ps of skew. A second
layout, with the tree also allowed 80 ps of skew and 40 ps of it on purpose, missed by 21.5 ps; its
builder found nothing to gain by skew on purpose. A trial of the router's own tree repair on the
routed database with skew on purpose read -17.4 ps with FF hold at +1.2 ps. None of these was kept.

The flow now keeps the nets into the selects as before and puts the port buffer in afterwards: a
new step after the post-route repair (``flow/port_buffers.tcl``) puts a ``BUFx12f_ASAP7_75t_R`` at
the pin of each clock port whose net has no buffer as its only load, places it with every other
cell held in place, and routes the port's net and the new net again. On route_18 it adds
``rx_clk_port_buffer43398``, which drives the select's two inputs; the worst slacks are +1.0 ps
setup and +11.1 ps hold on the flow's extraction before and after it, with 0 router violations.

Results
-------

After the tree and its repair, on placement parasitics at SS (``4_1_cts.log``):

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst setup ps
     - TNS ps
     - Worst hold ps
   * - route_17's (groups balanced in front of the selects)
     - -22.1
     - -5,557.0
     - +1.2
   * - route_18's (groups parted at the selects)
     - -8.9
     - -494.6
     - +1.5

Global routing left one gcell edge one track over its adjusted capacity with free tracks, which the
flow hands to the detailed router, as in route_17; detailed routing ended with 0 violations and no
antenna violation. The post-route repair, from ``5_4_eco.rpt`` (slow setup and fast hold after each
round; the fast corner's setup stays at +327.1 ps and the slow corner's hold at +25.9 ps):

.. code-block:: text

   round  before the round          cells added, resized   after the round
   1      setup -29.2 ps (79 ends)  8, 490 (3 moved)       setup  -0.8 ps (3 ends), hold +11.2 ps
   2      setup  -0.8 ps (3 ends)   0, 39                  setup  -3.3 ps (7 ends), hold +11.1 ps
   3      setup  -3.3 ps (7 ends)   0, 65                  setup  +0.8 ps (0 ends), hold +11.1 ps
   4      setup  +0.8 ps            0, 0 (4 nets routed)   setup  +1.0 ps (0 ends), hold +11.1 ps
   router violations left after each round: 0

route_17 had -50.8 ps at 400 endpoints before its single repair and -38.4 ps at 489 after it.
Round 2 lost what round 1 had gained on a few ends, since each round's resizing moves the wires
that the next round's extraction reads; the flow keeps the last round, which here is also the best.

The layout has 133,334 standard cells of 17,582.0 um2 as routed (route_17: 133,512 and 17,508.3 um2;
``make unit-cells UNIT_CELLS_RUN=route_18``): 107,166 kept from synthesis, 10,319 hold buffers,
1,146 clock tree buffers, 13,068 cells of timing and slew repair, 1,411 port buffers, four lockup
latches, 20 scan port buffers, 198 tie cells and two others, one of them the ``rx_clk`` port buffer.
The starting utilization in the frozen outline is route_17's, 57.3% (same netlist), 5.3 points over
the 52% target, open in ``signoff/pending`` as ``floorplan_utilization``.

What limits it
--------------

The paths between groups still carry the derates of the trees behind the selects, about 370 ps of
them: after the tree the worst paths, between class windows 1 and 3 and from window 3 into the
queue state, carried 67 to 74 ps of skew, against 70 to 90 ps before. The flow's margin at SS is
1.0 ps. The flow's setup reading at SS has been 10 to 37 ps worse than sign-off's on the same
database (the post-route repair's notes, from route_8).

Pictures
--------

``runs/karaj_cce.png`` (clock tree, ``make pnr-picture``) and ``runs/karaj_cce_floorplan.png``
(cells by unit, ``make floorplan-picture``) are drawn from this build's final DEF.
