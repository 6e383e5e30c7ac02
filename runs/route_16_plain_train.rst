Layout of the RTL with the plain train
======================================

route_16 is the layout of the RTL of commit 48cc193, whose plain train mends the design review's
row F10 for messages of every size and class: a destination's plain messages are read through the
descriptor store's chained read, one slot a cycle, handed into the current window entry in place,
or into a free entry of another class's window, and ordered across the windows by epochs (the
specification, the dispatch pipeline's handoff). The flow is that of route_15, unchanged. It was
built in the main work tree at 48cc193 (the bench of 3e68de1 and the pending row of 312162d change
no build input): ``make synth pnr-final`` at 8 threads. The netlist's SHA-256 begins
aa5b01029a61d8b8 and the final DEF's f501f92fa074075a.

Before this build
-----------------

Four syntheses of intermediate states of the change were read at the estimate, each a few minutes,
and changed the RTL before any layout was kept:

- The first chained read was granted from the windows' loss of the train's entry and from the
  written map at the bank output's slot; synthesis' estimate then missed the clock by 548 ps on a
  path through the chained read's request, and by 893 ps on the store's park room flag, which
  counted the drains that the chained read's late bank decides. The request now comes from
  registered state and the written map only, and the park room flag counts the drains that the
  read port leaves and one entry more while a chained read may hold a bank.
- The message queue's flush and the windows' report of a lost entry formed a loop through the
  service acceptance (546 ps missed at the queue's registers); a window now reports a lost train
  entry a cycle later and treats the entry as no longer the train's in that cycle.
- The written test of a chained word on the bank output's slot put a 1,024-way select and its
  buffers behind the macros' outputs (about 600 cells at each descriptor bank); the word is now
  judged a cycle later by the map at its registered slot, less the slot that the intake wrote in
  the cycle of the read.

Synthesis and layout
--------------------

Synthesis gave 103,646 cells, 19,509 of them flops, 18,226.3 um2, against 95,524, 18,960 and
17,393.8 um2 for route_15; the same synthesis run on route_15's RTL in this session gave route_15's
figures again. Its estimate missed the clock by 118 ps on a path from one class window's phase to
another window's ready flag (the train's hand-in into another window), against 104 ps on route_15;
the layout's repairs closed it, as below.

The floorplan script counted 15,022.5 um2 of cells with each flop as its scan twin and 5,056.1 um2
of macros: 55.1% starting utilization in the frozen outline (a core of 267.84 x 133.92 um in a die
of 270.00 x 136.08 um), 3.1 points over the 52% target and outside the floorplan check's 1%; the
miss stands in ``signoff/pending`` as ``floorplan_utilization``, because the locked die area of
36,742 um2 leaves no larger outline. Detailed placement ended at 57.8%.

The scan stitch reported the groups' core flops as 5,560, 4,497, 4,775 and 3,516 and made 16 chains
with four lockup latches; core chains hold 1,310 and 1,311 flops, rx chains 580 and 581. The flow
routed 127,405 standard cells of 16,629.5 um2 (``make unit-cells``). Global routing ended with no
overflow, and detailed routing with 0 violations and no antenna violation.

The post-route repair found 40 setup endpoints under its margin at the slow corner, resized 63
cells and moved one, rerouted their 200 nets with 0 router violations left, and ended with +0.2 ps
of setup at the slow corner:

.. code-block:: text

   post-route repair of 5_3_fillcell.odb
   margins: setup 0 ps, hold 11 ps, slew 0 %, capacitance 0 %
   before, on the routed parasitics
     corner check    worst_ps    failing       tns_ps
     slow   setup       -14.4         40       -266.7
     slow   hold         28.2          0          0.0
     fast   setup       327.0          0          0.0
     fast   hold         14.5          0          0.0
   endpoints under the margin, both corners counted: setup 40, hold 0
   left at the worst pin: slew 12.8 %, capacitance 39.9 %
   cells added 0, resized 63, moved 1, removed 0, pins rewired on 0
   nets on changed cells 200, wires destroyed 200, nets routed anew 200
   router violations left: 0
   after, on the new routed parasitics
     corner check    worst_ps    failing       tns_ps
     slow   setup         0.2          0          0.0
     slow   hold         28.2          0          0.0
     fast   setup       327.0          0          0.0
     fast   hold         14.5          0          0.0

Checks on this build
--------------------

- ``make equiv``: the placed netlist is equivalent to the RTL of 48cc193 (exit 0, 36 s).
- ``make views views-read``: the hand-off views of this layout, nine reads passed.
- ``make xcheck`` on the final netlist: no control output unknown in the 6,000 cycles after reset,
  with 3,059 transmit decisions and 272 control flits.
- ``make scan-sim``: the four-state scan shift simulation of the final netlist passes on 16 of 16
  chains.
- ``make shares``: SLVT 15.67% of cells.
- The floorplan and scan check fails only on the starting utilization (0.551), which stands in
  ``signoff/pending``.
- ``make bench`` (sign-off's lock, design, bench and coverage checks) on the RTL of 48cc193 and the
  bench of e761261: lock 2 of 2, design 14 of 14, bench 20 of 20 items and coverage 3 of 3 passed;
  its mutants check was stopped before its end, and the whole sign-off run judges mutants.
- The rule cases, each alone in the simulator (``make bench-misses`` and ``case=NAME``):
  ``back_to_back`` and ``back_to_back_classes`` give 1.000 decisions a cycle for messages of 1, 2,
  3, 8 and 32 packets; ``one_destination_intake`` takes 1.000 descriptors a cycle for destination 77
  and 0.624 for destinations 40 and 41 in turn, and fails. The whole ``test=limits`` run, with both
  ``back_to_back`` cases, ends at cycle 283,142 of its 300,000-cycle watchdog.
- ``make unit-cells`` wrote the tables of the specification's section Size.

Pictures
--------

``runs/karaj_cce.png`` (clock tree, ``make pnr-picture``) and ``runs/karaj_cce_floorplan.png``
(cells by unit, ``make floorplan-picture``) are drawn from this build's final DEF; route_15's are
kept as ``runs/route_15_karaj_cce.png`` and ``runs/route_15_karaj_cce_floorplan.png``.
