Post-route repair stage
=======================

The layout flow had no step between detailed routing and the final database, so every slack it
reported came from global routes, and a layout that missed a margin on its routed wires went to
sign-off as it was. The new stage (``flow/eco.tcl``, make goal ``pnr-eco``) extracts the routed
wires, times both corners and repairs what misses its margin on the routed database. Its database
becomes ``5_route``, which the final stage reads, so the final database, DEF and GDS always come
from it. The specification's section Post-route repair describes the stage and its margins.

All runs below used four threads (``NUM_CORES=4``), and every run of the stage used
``flow/eco.tcl`` as committed in 289bd1a.

Margins
-------

route_8's routed database (``5_3_fillcell.odb`` of the route_8 build, copied) was timed twice, in
a timing session of the flow's settings each (a short script kept outside the repository), under
the layout constraints: once on this stage's own extraction, once on
sign-off's SS and FF parasitics of the same layout. Both were compared endpoint by endpoint with
sign-off's own slack tables of route_8, taking the worst of func, shift and capture at each
endpoint.

.. list-table:: Flow against sign-off on route_8, ps
   :header-rows: 1

   * - Check
     - Endpoints compared
     - Flow, own extraction
     - Flow, sign-off's parasitics
     - Sign-off
     - Own minus sign-off
   * - setup, SS
     - 640 within 100 ps of failing at sign-off
     - +32.6
     - +39.1
     - +49.8
     - -36.8 to -10.1
   * - hold, FF
     - 7,098 within 25 ps
     - +13.2
     - +10.8
     - +10.8
     - -2.6 to +4.4 (99% under +1.6)

The extraction alone reads setup 0.9 to 15.4 ps worse than sign-off's, and the timer on sign-off's
parasitics another 0.1 to 24 ps worse, so setup needs no margin. For hold the timers differ by
-0.3 to +2.0 ps over the same endpoints, and not at all at the worst one (``receiver.response_tag[7]``,
+10.8 ps on both), and the extraction reads up to 4.4 ps more hold. The hold margin is that plus the 6 ps that a top level's flat timing
may take from hold inside an ASAP7 block, rounded up to 11 ps. Slew and load were compared at
sign-off's worst pins: ``output1940/Y`` reads 257.5 ps here against 243.4 ps at sign-off (limit
320 ps), and ``_099943_/Y`` 11.20 fF against 10.53 fF (limit 23.04 fF), so neither needs a margin.

Nothing to fix: route_8 as it is
--------------------------------

.. code-block:: text

   margins: setup 0 ps, hold 11 ps, slew 0 %, capacitance 0 %
   before, on the routed parasitics
     corner check    worst_ps    failing       tns_ps
     slow   setup        32.6          0          0.0
     slow   hold         32.8          0          0.0
     fast   setup       334.0          0          0.0
     fast   hold         13.2          0          0.0
   endpoints under the margin, both corners counted: setup 0, hold 0
   left at the worst pin: slew 19.5 %, capacitance 48.5 %
   nothing to fix: the database is handed on unchanged (cells added 0, resized 0, moved 0, wires destroyed 0, nets routed anew 0)

The stage took 20 s wall time and 1.9 GB, most of it loading the database and one extraction
(9 s). Its output database is byte for byte its input (``cmp``).

Repair: route_8 with tightened margins
--------------------------------------

The same database with the margins raised to setup 40 ps, hold 16 ps, slew 25% and load 50%
(``ECO_SETUP_MARGIN=40 ECO_HOLD_MARGIN=16 ECO_SLEW_MARGIN=25 ECO_CAP_MARGIN=50``) has 22 setup
endpoints at SS, 52 hold endpoints at FF and the worst slew pin under its margin:

.. code-block:: text

   endpoints under the margin, both corners counted: setup 22, hold 52
   left at the worst pin: slew 19.5 %, capacitance 48.5 %
   cells added 21, resized 82, moved 1, removed 0, pins rewired on 20
   moved without a change of cell: rebuffer13326
   nets on changed cells 464, wires destroyed 422, nets routed anew 464
   router violations left: 0
   after, on the new routed parasitics
     corner check    worst_ps    failing       tns_ps
     slow   setup        40.3          0          0.0
     slow   hold         32.9          0          0.0
     fast   setup       334.1          0          0.0
     fast   hold         16.1          0          0.0
   endpoints under the margin, both corners counted: setup 0, hold 0
   left at the worst pin: slew 25.0 %, capacitance 51.8 %

.. list-table:: Tightened margins on route_8, before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - SS setup worst, ps
     - +32.6
     - +40.3
   * - FF hold worst, ps
     - +13.2
     - +16.1
   * - slew limit left at the worst pin
     - 19.5%
     - 25.0%
   * - cells added (2 slew buffers, 19 hold buffers)
     - 
     - 21
   * - cells resized (83 resizes by the slew, setup and hold repairs: 9, 64 and 10)
     - 
     - 82
   * - nets routed anew
     - 
     - 464
   * - router violations
     - 
     - 0
   * - wall time, peak memory
     - 
     - 66 s, 3.2 GB

The detailed route took 14 s. A separate session on the repaired database
(``detailed_route -check_only``, ``check_wiring``) found 0 violations and 0 wiring faults. The one
cell moved without a new size, ``rebuffer13326``, was moved by the setup repair itself, not by the
legalization, in which only the 21 new and 82 resized cells were free; its nets were routed anew with
the rest. The router warned that one net (``_020252_``) misses the layers or lengths that the
layout gives the pass-through bus nets, which was not looked into further.

A first try without the router's option that pads only the ends that miss hold inserted 2,096 hold
buffers for the same 52 endpoints, so that option is now set for this stage.

The check on router violations was seen to fail once: with the detailed route told through
``DETAILED_ROUTE_ARGS`` to stop before its first round, the stage wrote its report with
``router violations left: 432`` and ended in ``FLW-0990``.

In the make flow
----------------

``make PNR_THREADS=4 pnr-final`` at 289bd1a ran the layout flow from the floorplan to the GDS in
8 min 30 s at 2.6 GB, with the synthesized netlist of the route_8 build held as it was
(``make -o``: its stamp differs from this Makefile's only in the synthesis thread count, and the
netlist is the same at four and eight threads). The stage ran after the fill cells, found nothing
to fix in 16 s, with the figures of route_8 above, and its database became ``5_route``. The final
DEF is byte for byte that of route_8 (sha1 cdd0bcc), and a second make call ran nothing.
``make views floorplan-picture`` then wrote every hand-off view and the floorplan picture from that
final database in 1 min 43 s, and ``make views-read`` read them all back (``views-read: 9 reads
passed``, 58 s).

Not run
-------

Sign-off was not run on any database of this stage. The repaired database of the tightened case
is a demonstration of the stage only and goes no further; the flow's own database is unchanged,
so route_8's sign-off stands for it.
