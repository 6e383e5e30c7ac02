Layout of the RTL with the follower hold and the sixteen intake entries
=======================================================================

route_17 is the layout of the RTL of commit 30b9b05: the follower hold of the design review's row
F13 (c7968ca), the train's start at a handoff into a free entry of another class (6c3b95f) and the
descriptor store's sixteen intake entries, drained oldest first, with the pooled read that leaves its
bank to a drain (f5c0d09, bd37332, 30b9b05), both of row F14. The flow is that of route_16,
unchanged. It was built in the main work tree at 0d7a061 (the bench commits after 30b9b05 change no
build input): ``make synth pnr-final`` at 8 threads, 7 min 46 s. The netlist's SHA-256 begins
2d8a26ef8bed5572 and the final DEF's f5444ce7bcda5e72.

**route_17 misses setup at the slow corner on the flow's extraction, by 38.4 ps at 489 endpoints,
and no sign-off run was made of it.** The last layout with a whole sign-off is route_16, of the RTL
of 48cc193, whose run signoff_16 at 312162d ended SIGNOFF OPEN (``runs/route_16_signoff.rst``).

Synthesis and floorplan
-----------------------

Synthesis gave 108,722 cells, 20,574 of them flops, 18,951.5 um2, against 103,646, 19,509 and
18,226.3 um2 for route_16. The floorplan script counted 15,498 um2 of cells with each flop as its
scan twin and 5,056 um2 of macros: 57.3% starting utilization in the frozen outline, 5.3 points over
the 52% target; the miss stands in ``signoff/pending`` as ``floorplan_utilization``. Detailed
placement ended at 58% design utilization, 63% with the decap and filler cells. The flow routed
133,512 standard cells of 17,508.3 um2 (``make unit-cells UNIT_CELLS_RUN=route_17``, the tables of
the specification's section Size).

Route
-----

Global routing left one gcell edge one track over its adjusted capacity with free tracks, which the
flow hands to the detailed router, and detailed routing ended with 0 violations and no antenna
violation. The post-route repair did not close setup:

.. code-block:: text

   post-route repair of 5_3_fillcell.odb
   margins: setup 0 ps, hold 11 ps, slew 0 %, capacitance 0 %
   before, on the routed parasitics
     corner check    worst_ps    failing       tns_ps
     slow   setup       -50.8        400      -3926.5
     slow   hold         29.0          0          0.0
     fast   setup       272.1          0          0.0
     fast   hold          5.9          0          0.0
   endpoints under the margin, both corners counted: setup 400, hold 2
   cells added 2, resized 159, moved 0, removed 0, pins rewired on 1
   router violations left: 0
   after, on the new routed parasitics
     corner check    worst_ps    failing       tns_ps
     slow   setup       -38.4        489      -4554.0
     slow   hold         28.8          0          0.0
     fast   setup       272.1          0          0.0
     fast   hold         12.7          0          0.0

The flow's setup margin at the slow corner has read 10 to 37 ps worse than sign-off's on the same
database (the post-route repair's notes, from route_8), so a sign-off run would likely still miss
setup at SS.

What limits it
--------------

The failing endpoints were read from the final database with the flow's extraction (a throwaway
timing script, not committed). By the register group that they end at, the worst are the class
windows' ready flags (-38.4 ps, 43 endpoints), victim flags (-27.8), phase (-26.4), packets left
(-25.2) and slot flags (-23.8), the reservation unit's flit queue (-26.4), the arbiter's skid data
(-26.1, 59 endpoints) and the queue state's active flags (-14.0, 228 endpoints). Nearly every one of
these worst paths starts at ``g_window[1].u_window.phase[6][3]`` or ``phase[7][*]``, the phase flops of
entries 6 and 7 of class window 1.

The worst path runs from window 1's phase through the train's hand-in test in the queue state
(the current entry at its last packet, the room in the head class's window) into class window 3's
entry update and ready flag. It is the path that route_16's synthesis estimate flagged (118 ps
missed) and that route_16's layout closed. In route_17 its launch flop's clock arrives at 467.9 ps,
through six buffers behind its group's clock select (an OA222 that takes ``core_clk`` or
``scan_clk1``), and the capture flop's at 360.5 ps, through five buffers behind another group's
select: the launch is 107 ps late against the capture, and the path takes 997 ps from the launching
edge to the capture flop's input.

The same build of route_16's netlist, made again in a second work tree in this session at
48cc193's RTL, gave route_16's figures again (-14.4 ps before the repair at 40 endpoints), so the
flow repeats; the change between the two layouts is the netlist. A second run of the post-route
repair on route_17's repaired database, tried by hand, resized 44 cells and reached -35.9 ps at 466
endpoints; it is not part of the flow, and route_17 is the database of the flow's one repair.

Not done on this layout: the clock tree was not rebalanced between the scan groups' mux trees, the
hand-in path was not cut by a register, and no further repair was made. These are the next steps.

Checks on this build
--------------------

- CI on a clean clone of 57f1496 (same RTL): the layout part (``make equiv early check``: the
  placed netlist equivalent to the RTL, ``signoff --early`` on the placed design, the floorplan and
  scan check with the starting utilization pending) passed in 433 s.
- ``make bench`` (sign-off's lock, design, bench, mutants and coverage checks) on the RTL of
  30b9b05 and the bench of 0d7a061, with the layout running beside it: lock 2 of 2, design 14 of
  14, bench 20 of 20, coverage 3 of 3 and mutants 2 of 2 passed; the bench's runs took 58 s in all
  (the ``test=limits`` run 23.5 s to its end at cycle 323,802, ``test=long_wait`` 18.6 s), over
  sign-off's 40 s; in CI at 57f1496 (the bench part beside the layout part) they took 41 s, and the
  mutants check caught 29 of 30 and 17 of 20 in control logic. The mutants left survivors 14 (the clock input of intake entry 9's clock gate
  inverted), 92 (follower flag reset value), 94 (dirty flag not reset) and 100 (the offer stage
  cleared in every cycle of a victim insert).
- The rule cases, each alone in the simulator (``make bench-misses`` and ``case=NAME``), at window
  depth 12 and, in a scratch copy with ``WINDOW_DEPTH`` 24 in the RTL and the bench, at 24, with the
  same figures at both depths: ``follower_class_share`` 333, 333, 334 and 0 of 1,000 decisions;
  ``urgent_behind_follower`` 6 cycles from the grant's acceptance; ``class_change_intake`` 1.000
  descriptors and 1.000 decisions a cycle; ``random_intake`` 2,500 of 2,500 in all eight sequences;
  ``back_to_back`` and ``back_to_back_classes`` 1.000 for every size; ``pair_classes_intake`` 0.828
  (0.916 over the last 500 cycles) and the second part of ``one_destination_intake`` 0.828, both
  failing.
- ``make scan-sim xcheck CHECKS_DEF=`` the final DEF: the four-state scan shift simulation of the
  final netlist passes on 16 of 16 chains, and the four-state reset check finds no control output
  unknown in the 6,000 cycles after reset, with 3,059 transmit decisions and 272 control flits.
- ``make views views-read``: the hand-off views of this layout, nine reads passed. They are not
  handed over, since the layout misses setup.
- Not run on this layout: the shares and IR checks, and any sign-off run.

Pictures
--------

This build's pictures were committed as ``runs/karaj_cce.png`` and ``runs/karaj_cce_floorplan.png``
until route_18's replaced them (route_18 has the same netlist and outline); route_16's are kept as
``runs/route_16_karaj_cce.png`` and ``runs/route_16_karaj_cce_floorplan.png``.
