First whole sign-off
===================

``make signoff SIGNOFF_ARGS=--record`` was run at commit 419b652 with an empty build folder. It
synthesized the RTL of the restructured dispatch core, took it from the floorplan to GDS with the
committed flow, and ran ``signoff run signoff/karaj_cce.toml`` with two jobs. Synthesis and the
layout took 9 minutes on eight threads. The layout is the same as route_3's (the picture is byte for
byte the same), since the flow repeats exactly at a fixed thread count. The sign-off run took about
four hours, with other work on the machine.

The run was not signed off: three checks failed. The checks of clocks, sdc, constrained and
exceptions, and the record, were still running when this record was written, about five hours in;
``signoff --early`` passes sdc, constrained and exceptions on every placed design in CI. Lock, size,
structure, design, grid, bench, macros, parasitics and corners passed. Mutants were open at 24 of
30, as the pending list then said.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 634 s
   PASS  placement    4 of 4 items passed, 1402 s
   PASS  equiv        6 of 6 items passed, 4274 s
   PASS  rtl          7 of 7 items passed, 4582 s
           note: not a full proof: 14 of 55070 compare points rest on 20000 random cycles (grants.first_high[10], ...)
   PASS  coverage     3 of 3 items passed, 6418 s
   PASS  crossings    4 of 4 items passed, 7493 s
   PASS  routing      6 of 6 items passed, 7838 s
   FAIL  electrical   18 of 19 items passed, 8504 s
           fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_clk0, scan_clk1, scan_clk2, scan_out[0], scan_out[14] and 1 more
   FAIL  slack        54 of 55 items passed, 8511 s
           fail pending/*: nothing fails under the pending row karaj_cce:slack: remove the row
   PASS  power        4 of 4 items passed, 9088 s
   FAIL  ir           0 of 2 items passed, 9667 s
           fail drop/VDD: 5.1987 % (at most 2.4), 36.4 mV at grants.seq_bank.ram (5.476, 109.824)
           fail drop/VSS: 9.8476 % (at most 2.4), 68.9 mV at grants.seq_bank.ram (5.476, 109.44)
   PASS  gatesim      20 of 20 items passed, 12328 s
   PASS  drc          3 of 3 items passed, 13413 s
           note: the deck ran on 76 of the die's 378 windows; --seed draws others

Timing
------

Setup and hold are met in every mode at every corner on the extracted layout. The slack check failed
only because the pending list still held the row of the older netlist (route_1).

.. list-table:: Worst slack by mode and corner, from the sign-off timing reports
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +26.6 ps
     - +19.9 ps
     - +236.9 ps
     - +15.6 ps
     - +324.1 ps
     - +9.3 ps
   * - shift
     - +613.7 ps
     - +38.0 ps
     - +734.8 ps
     - +25.1 ps
     - +795.6 ps
     - +14.0 ps
   * - capture
     - +613.7 ps
     - +38.0 ps
     - +734.8 ps
     - +25.1 ps
     - +795.6 ps
     - +14.0 ps

Electrical: port buffers
------------------------

Three scan clocks and three scan outputs meet logic at the pin. The flow buffers the data ports
before the chains are stitched, so each scan output is wired straight from the last flop of its
chain, and it never buffers a clock input, so ``scan_clk0`` to ``scan_clk2`` reach the clock mux
gates directly (``scan_clk3`` had clock tree buffers as the root of the receive clock in test).
The stitch script now inserts a buffer at every scan output and scan clock (commit d674c29).

Static IR
---------

The workload draws 92.1 mW at the typical corner. The drop was worst at the seq bank in the
north-west corner. The M8 and M9 mesh had one 1.6 um strap of each rail every 50 um, under the
bumps only, and sign-off gives both layers 0.4 ohm a square, so the mesh spread the current
poorly. VSS had 10 bumps over the die against 15 for VDD, and its drop averaged 19.3 mV. The grid
was redesigned (route_5).

Not judged in this run
----------------------

The DRC deck ran on 76 of the 378 windows of 10 um. The macros have no layout, so DRC and LVS
take them as their LEF pins, and LVS extracts no devices, because the kit has no LVS deck. Power
and IR are estimates, since the macros are typical-only models with their power from the
specification.
