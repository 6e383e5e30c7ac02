Starting utilization at the frozen outline
==========================================

The netlist of route_12 starts the frozen outline at 53.6%. The core is 267.84 x 133.92 um in a die
of 270.00 x 136.08 um, and the floorplan check wants 52% within 1%. The scanned cells (every flop at
the area of its scan twin) are 14,155.6 um2 and would have to come down to 13,954.5 um2 or less.
Below 13,520.8 um2 the floorplan script rounds to a smaller core, so an attempt that keeps the
frozen outline has to land between these two figures.

Attempts 1 to 3 changed only the synthesis settings in ``tools/synth.tcl``, and attempt 4 also
changed the layout's dont-use list in ``flow/flow.mk``. The RTL stayed as it is at fd25028, which has
the RTL and flow of route_12. Attempts 1 to 3 were each built in their own copy of fd25028 with an
empty build folder, by ``make synth`` and then ``make check`` (floorplan, placement and the
floorplan check) at the Makefile's 8 threads, one build at a time. fd25028 itself reads +27.0 ps of
worst setup slack after the placement repair, and route_12 read +10.4 ps SS setup and +11.3 ps FF
hold after the post-route repair.

Cause
-----

Of the 91,586 standard cells, 18,040 are inverters and 11,517 of these stand at a flop output
(the specification, section Size). A count over the netlist (a short script, not kept) shows
what they drive. 21,262 of their load pins are on ``AO32x1`` cells, which synthesis mostly uses as
two-way selects with A2 and A3 tied. A further 2,921 are on ``AO332x1`` and 1,703 on ``AO221x1``.
A select could take the flop's inverted output directly as an ``OAI22`` with its select inverted
once for the word. The kit has that cell, and every inverting cell of three or more inputs, only in
the fractional sizes xp33 and xp5, besides ``OAI22x1``, which is 0.540 um wide against 0.432 um for
``AO32x1``. The platform bars the fractional sizes, to ease congestion.

Attempts
--------

1. Synthesis aimed at area. Synthesis builds for a late derate of 1.10 where the constraints have
   1.05, and its estimate of the layout met that clock with 1 ps to spare, so the extra 5% might be
   costing area that the placement repair could win back. It already resizes 49,380 cells. The
   attempt set synthesis's area goal at the same high effort and took the late derate down to the
   constraints' 1.05. The netlist came out 20.5 um2 larger, and again met its clock with 1 ps to spare
   by the estimate. Synthesis fills whatever clock it is given. The area does not follow from the
   derate here.

2. Registers that may hold their complement. Every flop whose readers want the true value costs an
   inverter.

   a. With the same-polarity rule alone taken out, the netlist is byte for byte that of fd25028,
      because the register policy that pairs registers by name keeps their polarity by itself. Its
      placement repeats fd25028's figures exactly.
   b. The attempt then swapped that policy for the one that lets registers go, join or hold their
      complement, and still kept constant and equal registers. The netlist grew by 43.2 um2. The
      register record gives all 18,419 flops in their RTL polarity, so synthesis complemented none,
      and 12,500 inverters now stand at flop outputs. ``make equiv`` proves the placed netlist equal
      to the RTL (exit 0, 40 s).

3. Fractional-drive cells in synthesis. Following the cause above, synthesis was allowed the xp
   sizes. Layout kept the platform's bar, so its repair adds none. The selects became 14,480
   ``OAI22xp33`` cells (195 ``AO32x1`` are left), the inverters fell from 18,040 to 9,186 and
   those at flop outputs from 11,517 to 4,190. The netlist lost 1,787.5 um2 (10.1%). Synthesis's
   estimate then missed the clock by 371 ps, and from that point it aims only at what it can reach,
   so a part of the gain comes from that relaxed aim. The placement repair took the worst slack
   from -160.1 ps to +33.3 ps.

   The scanned cells (12,368.2 um2) would fill the frozen core to only 48.6%, below the check's
   tolerance, so the floorplan script took a smaller die. It is 261.36 x 131.76 um (34,436.8 um2),
   with a core of 259.20 x 129.60 um at 51.9%. The channel narrowed to 32.64 um, and the bump array
   of the power grid dropped to 5 x 3 sites from 6 x 3. The floorplan check passes the utilization.
   It fails only because ``signoff/pending`` still lists the row.

   Placement made the attempt look like a winner, so the layout went on through ``make pnr-eco``
   and ``make equiv`` was run on it. Setup slack was lost at every later stage:

   .. code-block:: text

      post-route repair of 5_3_fillcell.odb
      margins: setup 0 ps, hold 11 ps, slew 0 %, capacitance 0 %
      before, on the routed parasitics
        corner check    worst_ps    failing       tns_ps
        slow   setup       -30.2        159      -1669.1
        slow   hold         29.0          0          0.0
        fast   setup       331.6          0          0.0
        fast   hold         12.1          0          0.0
      ...
      after, on the new routed parasitics
        corner check    worst_ps    failing       tns_ps
        slow   setup       -18.5        208      -1126.0
        slow   hold         29.0          0          0.0
        fast   setup       331.6          0          0.0
        fast   hold         12.1          0          0.0

   The worst setup slack was -24.6 ps after the clock tree stage (fd25028: +3.2 ps) and -46.2 ps
   after global route and its repair (+3.4 ps). The worst endpoint after global route is in the
   queue state's ``stage_c_data``. Global routing left 3 tracks of overflow on 3 gcell edges, with
   free tracks. Detailed routing ended with 0 violations. ``make equiv`` proves the placed netlist
   equal to the RTL (exit 0, 38 s).

4. The OAI22 select in its fractional sizes only. Attempt 3's netlist shows which fractional cells
   take a flop output. Flop QN nets drive 24,605 input pins of ``OAI22xp33`` directly, and these
   are the two-way selects. ``AOI22xp33`` is not such a select. Its inputs come from the inverters at
   flop outputs (2,412 pins) and hardly ever from QN itself, so it stays barred. ``OAI322xp33`` (6,282
   pins) and ``OAI221xp5`` (3,492) also take QN, but they are not two-way selects and stay barred as
   well. The synthesis script freed ``OAI22xp33`` and ``OAI22xp5`` after its bar. In
   ``flow/flow.mk`` the platform's bar on fractional sizes was spelled out by family so that the same
   two cells stay open to the layout's repairs:

   .. code-block:: make

      PNR_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* H*xp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* N*xp*_ASAP7* \
        X*xp*_ASAP7* O2A1O1Ixp*_ASAP7* OAI21*xp*_ASAP7* OAI22?xp*_ASAP7* OAI3*xp*_ASAP7* \
        SDF* ICG* DFFHQx4* DFFLQx4*

   A lookup of these patterns in the router's libraries matched every fractional cell except the two
   OAI22 sizes. The attempt was built in the work tree at 0ddc1d3 with an empty build folder, by
   ``make synth``, ``make check``, the final GDS target and ``make equiv``, at the Makefile's threads.

   Synthesis met its clock by its estimate with 1.7 ps to spare, and its aim left nothing unused, so
   the aim was not relaxed as in attempt 3. The netlist has 91,521 cells and 16,974.7 um2, 791.6 um2
   (4.5%) less than fd25028. It holds 27,520 ``OAI22xp33`` and 513 ``OAI22xp5``. ``AO32x1`` fell
   from 12,878 to 5,181 and the inverters at flop outputs from 11,517 to 5,800. Of the 28,033 OAI22
   cells, 24,935 take at least one flop output. The other 3,098 replace logic away from the flops,
   and much of the overshoot comes from there:

   .. code-block:: text

      cell         fd25028   attempt 4   area change, um2
      AO32x1        12,878       5,181     -897.8
      OA332x1        5,407       1,320     -655.5
      INVx1         17,331      11,257     -265.7
      OAI22x1        1,371          10     -198.4
      AO332x1        1,866         730     -182.2
      OA222x2        1,068         247     -143.6
      OAI22xp33          0      27,520   +2,407.4

   The scanned cells are 13,364.1 um2, which would fill the frozen core to 51.4%. That is within the
   check's tolerance, but 156.7 um2 below the floor at which the floorplan script keeps the frozen
   outline. The script took a die of 267.84 x 135.00 um with a core of 265.68 x 132.84 um at 52.2%,
   one row lower and 2.16 um narrower than the frozen one. The channel is 35.88 um (frozen 36.96 um)
   and the bump array keeps its 6 x 3 sites. The floorplan check passes the utilization and fails
   only because ``signoff/pending`` still lists the row.

   The layout went on to the final GDS on that smaller die. Setup slack was +53.9 ps after the
   placement repair, +3.4 ps after the clock tree stage and +6.7 ps after global route and its
   repair. Global routing left 2 tracks of overflow on 2 gcell edges, and detailed routing ended with
   0 violations. The post-route repair report:

   .. code-block:: text

      before, on the routed parasitics
        corner check    worst_ps    failing       tns_ps
        slow   setup        -2.7          1         -2.7
        slow   hold         24.4          0          0.0
        fast   setup       322.7          0          0.0
        fast   hold         13.9          0          0.0
      ...
      router violations left: 0
      after, on the new routed parasitics
        corner check    worst_ps    failing       tns_ps
        slow   setup         4.5          0          0.0
        slow   hold         24.4          0          0.0
        fast   setup       322.7          0          0.0
        fast   hold         13.9          0          0.0

   ``make equiv`` proves the placed netlist equal to the RTL (exit 0, 40 s).

   No second adjustment was made, because none within these cells can raise the area by the 157 to
   590 um2 that the band needs. ``OAI22xp33`` and ``OAI22xp5`` have the same area (0.0875 um2), so
   freeing only one of them moves its uses to the other. The 513 ``OAI22xp5`` would return at most
   about 30 um2 even if every one went back to ``OAI22x1``. Freeing ``AOI22`` as well would only
   lower the area further.

   The layout's bar turned out to be weaker than attempt 3 assumed. Neither the detailed placement
   stage, whose hook runs the setup repair, nor the post-route repair applies the dont-use list. The
   placed database of fd25028 (attempt 2a) already holds 12,463 ``INVxp33``, 2,289 ``INVxp67``,
   2,178 ``HB1xp67`` and 2,011 ``NOR2xp33``. Global placement had left only 1,236 fractional cells,
   so the rest come from that repair. The statement under attempt 3 that the post-route repair could
   not resize to the fractional sizes therefore holds only for the stages that apply the list (global
   placement and its resizing, the clock tree and global route).

Figures
-------

The placement figures of fd25028 are those of attempt 2a, which rebuilt its netlist unchanged. Its
routed figures are route_12's.

.. list-table::
   :header-rows: 1

   * - Figure
     - fd25028
     - 1 area goal, derate 1.05
     - 2a same polarity out
     - 2b complement allowed
     - 3 xp cells allowed
     - 4 OAI22 xp sizes allowed
   * - cells
     - 91,595
     - 92,083
     - 91,595
     - 92,312
     - 87,443
     - 91,521
   * - cell area, um2
     - 17,766.3
     - 17,786.8
     - 17,766.3
     - 17,809.5
     - 15,978.8
     - 16,974.7
   * - scanned cells, um2
     - 14,155.6
     - 14,176.1
     - 14,155.6
     - 14,198.8
     - 12,368.2
     - 13,364.1
   * - starting utilization
     - 0.536
     - 0.536
     - 0.536
     - 0.537
     - 0.519 on the smaller die, 0.486 at the frozen outline
     - 0.522 on the smaller die, 0.514 at the frozen outline
   * - placed utilization
     - 0.553
     - 0.555
     - 0.553
     - 0.554
     - 0.555
     - 0.546
   * - worst setup slack after placement
     - +27.0 ps
     - +34.2 ps
     - +27.0 ps
     - +57.0 ps
     - +33.3 ps
     - +53.9 ps
   * - SS setup, FF hold after post-route repair
     - +10.4, +11.3 ps
     - not run
     - not run
     - not run
     - -18.5, +12.1 ps
     - +4.5, +13.9 ps on the smaller die
   * - ``make equiv``
     - not run here
     - not run
     - not run
     - passes
     - passes
     - passes

Outcome
-------

Attempts 1 and 2 leave the frozen outline at 53.6 to 53.7%. The register policy does not remove the
inverters, because synthesis holds no register in its complement even where it may. Attempt 3
removes most of them, but it overshoots. Its netlist would start the frozen outline at 48.6%, below
the check's tolerance, and it misses setup on routed wires by 18.5 ps in the flow's extraction,
where fd25028 has 10.4 ps to spare. Attempt 4 frees only the OAI22 select in its fractional sizes.
It keeps synthesis's aim, routes with +4.5 ps SS setup and +13.9 ps FF hold, and its netlist starts
the frozen outline at 51.4%, within the check's 1%.

Attempt 4 missed the band only because the floorplan script derived the core from the netlist's area
and snapped it to two rows, so a netlist under its floor took a smaller die than the outline frozen
with the RTL. That outline is a fixed figure of the block, not one that should follow the netlist.
The script now always takes the largest 2:1 core whose die meets the 36,742 um2 goal, which is the
frozen outline, and the floorplan check judges the utilization that results. Attempt 4 with that
change is route_13 (commits 1b5dfa1 and 5aa1aff, built from an empty build folder):

.. code-block:: text

   floorplan: 91521 instances, 18419 flops, cells 13364 um2 scanned, macros 5056 um2, core 267.84 x 133.92 um at 51.4%, channel 36.96 um, bus pitch 0.288 um
   note: utilization 0.513 from the netlist, 0.537 placed
   note: core chains 1232 to 1233 flops, rx chains [580, 581]

   after, on the new routed parasitics
     corner check    worst_ps    failing       tns_ps
     slow   setup        10.9          0          0.0
     slow   hold         18.7          0          0.0
     fast   setup       329.4          0          0.0
     fast   hold         11.1          0          0.0

The post-route repair added 3 cells and resized 3, and left 0 router violations. ``make equiv``
proves the placed netlist equal to the RTL. The floorplan check's utilization item passes, so its
row left ``signoff/pending``. The whole sign-off of route_13 has its own record.

Not run: the own checks and sign-off on attempts 1 to 4; the final stage on attempts 1 to 3; the
clock tree and routing for attempts 1 and 2; ``make equiv`` for attempts 1 and 2a (2a is fd25028's
netlist); a second adjustment of attempt 4, for the reason given under it.
