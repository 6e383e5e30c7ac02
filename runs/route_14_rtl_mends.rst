Layout of the RTL with the mends F6 to F10
==========================================

route_14 is the layout of the RTL with the mends of the design review's rows F6 (a stale eviction
that freed a granted chunk), F7 (a started queue kept out of a window of sending queues), F8 (the
reserve flit's resend timer), F9 (a started chunk's time-to-wait) and F10 (the read-ahead of a
destination's next plain message), and with the declarations that stood after their first use
moved up. The flow is that of route_13, unchanged. It was built in a work tree at commit 12d3428
from an empty build folder: ``make synth pnr-final`` at 8 threads. A clean clone of the same commit,
built from an empty build folder by ``make signoff``, gave the same netlist and the same final DEF
(SHA-256 69a583c4... and 4313fff3...), so the whole sign-off of ``runs/route_14_signoff.rst`` judges
this layout.

Synthesis and layout
--------------------

Synthesis gave 95,200 cells, 18,541 of them flops, 17,248.1 um2, against 91,521, 18,419 and
16,974.7 um2 for route_13, and met the clock by its estimate with 3 ps to spare (worst path from a
class window's phase to its ready flag). The area grew by 1.6% and the count by 4.0%: synthesis
keeps whichever of its builds times best, and the count swings with it. In the work that led to
this commit, synthesis at 3 threads of its steps gave between 91,761 and 101,073 cells, by the
builds that synthesis kept (the design review, F6 and F10).

The floorplan script counted 13,646 um2 of cells with each flop as its scan twin and 5,056 um2 of
macros: 52.1% starting utilization in the frozen outline (a core of 267.84 x 133.92 um in a die of
270.00 x 136.08 um), within the floorplan check's 1% of the 52% target. Detailed placement ended
at 54.6%.

The scan stitch reported the groups' core flops as 5,242, 4,271, 4,549 and 3,318 and made 16
chains with four lockup latches. The flow routed 115,360 standard cells of 15,261.2 um2 (``make
unit-cells``). Global routing left one gcell edge over its adjusted capacity by one track, with
free tracks, as on route_11 to route_13, and detailed routing ended with 0 violations and no
antenna violation.

The post-route repair found nothing under its margins and handed the database on unchanged:

.. code-block:: text

   post-route repair of 5_3_fillcell.odb
   margins: setup 0 ps, hold 11 ps, slew 0 %, capacitance 0 %
   before, on the routed parasitics
     corner check    worst_ps    failing       tns_ps
     slow   setup        14.0          0          0.0
     slow   hold         32.1          0          0.0
     fast   setup       342.9          0          0.0
     fast   hold         11.1          0          0.0
   endpoints under the margin, both corners counted: setup 0, hold 0
   left at the worst pin: slew 20.3 %, capacitance 46.9 %
   nothing to fix: the database is handed on unchanged (cells added 0, resized 0, moved 0, wires destroyed 0, nets routed anew 0)

Two trial layouts of the same work tree came before, each from ``make synth pnr-final`` at 8
threads, while the mends were being merged; neither was signed off:

- the read-ahead, F6 and F7's first part, F8 and F9 (commit 007a0d1, 93,765 cells, 51.95%): SS
  setup +12.4 ps and FF hold +12.3 ps, nothing to fix;
- the same with F6 and F7 as merged and the bench's rule cases (bfaa27b, 93,731 cells, 51.9%): SS
  setup -10.3 ps at 15 endpoints before the repair, which resized 9 cells and rerouted 27 nets,
  and +0.2 ps after, FF hold +12.9 ps.

Equivalence and views
---------------------

``make equiv`` on this build passed (37 s at 4 threads). ``make views views-read`` wrote the
hand-off views of this layout and passed its nine reads (47 s). ``make unit-cells`` wrote the
tables of the specification's section Size.

Pictures
--------

``runs/karaj_cce.png`` (clock tree, ``make pnr-picture``) and ``runs/karaj_cce_floorplan.png``
(cells by unit, ``make floorplan-picture``) are drawn from this build's final DEF.
