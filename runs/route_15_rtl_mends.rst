Layout of the RTL with the mends F11 and F12
============================================

route_15 is the layout of the RTL with the mends of the design review's rows F11 (a time-to-wait
for each speculation slot, in place of two values that stopped speculation while chunks held both)
and F12 (a resend timer for a chunk that stays in its class window without a grant). The flow is
that of route_14, unchanged. It was built in the main work tree at commit 6cd7685 from the build
folder of route_14, each stage rerun as its inputs changed: ``make synth pnr-final`` at 8 threads.
The netlist's SHA-256 begins 6b03dd53a6ddfaf5 and the final DEF's dbb0900cae5d4495.

A first build of the RTL at 600c183, which kept the tick of F12 in a nine-bit field of its own in
every window entry, synthesized to 100,697 cells, 19,428 of them flops, 17,851.0 um2, about 54%
starting utilization in the frozen outline, over the floorplan check's 1%, and its estimate missed
the clock by 127 ps. A chunk that waits for its grant does not use its entry's start field, which
a grant writes, so 6cd7685 keeps the tick there; its layout was stopped before routing once the
netlist had changed.

Synthesis and layout
--------------------

Synthesis gave 95,524 cells, 18,960 of them flops, 17,393.8 um2, against 95,200, 18,541 and
17,248.1 um2 for route_14. Its estimate missed the clock by 104 ps on a path from a park entry of
the descriptor store to the store's park room flag, logic that these mends do not touch (route_14's
estimate met it with 3 ps to spare on a class window's path); the layout's repairs closed it, as
below.

The floorplan script counted 13,822.6 um2 of cells with each flop as its scan twin and 5,056.1 um2
of macros: 52.6% starting utilization in the frozen outline (a core of 267.84 x 133.92 um in a die
of 270.00 x 136.08 um), within the floorplan check's 1% of the 52% target. Detailed placement ended
at 55.1%.

The scan stitch reported the groups' core flops as 5,549, 4,327, 4,605 and 3,318 and made 16
chains with four lockup latches; core chains hold 1,271 and 1,272 flops, rx chains 580 and 581. The
flow routed 119,019 standard cells of 15,719.6 um2 (``make unit-cells``). Global routing left one
gcell edge over its adjusted capacity by one track, with free tracks, as on route_11 to route_14,
and detailed routing ended with 0 violations and no antenna violation.

The post-route repair found eight setup endpoints under its margin, all at class windows' ready
flags, resized 27 cells, rerouted their 91 nets with 0 router violations left, and ended with
+0.1 ps of setup at the slow corner:

.. code-block:: text

   post-route repair of 5_3_fillcell.odb
   margins: setup 0 ps, hold 11 ps, slew 0 %, capacitance 0 %
   before, on the routed parasitics
     corner check    worst_ps    failing       tns_ps
     slow   setup        -8.7          8        -34.4
     slow   hold         31.0          0          0.0
     fast   setup       298.7          0          0.0
     fast   hold         12.4          0          0.0
   endpoints under the margin, both corners counted: setup 8, hold 0
   left at the worst pin: slew 20.4 %, capacitance 48.3 %
   cells added 0, resized 27, moved 0, removed 0, pins rewired on 0
   nets on changed cells 91, wires destroyed 91, nets routed anew 91
   router violations left: 0
   after, on the new routed parasitics
     corner check    worst_ps    failing       tns_ps
     slow   setup         0.1          0          0.0
     slow   hold         31.0          0          0.0
     fast   setup       298.7          0          0.0
     fast   hold         12.4          0          0.0

Checks on this build
--------------------

- ``make equiv``: the placed netlist is equivalent to the RTL of 6cd7685 (exit 0).
- ``make views views-read``: the hand-off views of this layout, nine reads passed.
- ``make check early``: the floorplan and scan check passes (52.6% from the netlist, 55.1%
  placed), and ``signoff --early`` on the placed DEF passes.
- ``make bench`` (sign-off's lock, design, bench, mutants and coverage checks) on the RTL and
  bench of c651431: lock 2 of 2, design 14 of 14, bench 20 of 20 items and coverage 3 of 3 passed.
- ``make unit-cells`` wrote the tables of the specification's section Size.

Pictures
--------

``runs/route_15_karaj_cce.png`` (clock tree, ``make pnr-picture``) and ``runs/route_15_karaj_cce_floorplan.png``
(cells by unit, ``make floorplan-picture``) are drawn from this build's final DEF; route_14's are
kept as ``runs/route_14_karaj_cce.png`` and ``runs/route_14_karaj_cce_floorplan.png``.
