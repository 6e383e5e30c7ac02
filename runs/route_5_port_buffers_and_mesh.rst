Port buffers, a filled top mesh and the last RTL fixes
=====================================================

This layout takes the misses of the first whole sign-off (route_4) and the last RTL changes:

- the class window may evict a replaying entry for a grant (54eee0b), which the bench found missing
  (``test=replay``),
- reads by entry number go through 16-bit vectors, so that none can pass the end of a 12-entry
  window array and give an unknown (620f118),
- the stitch script buffers every scan output and scan clock port (d674c29),
- M8 and M9 hold a 2 um strap of each rail every 10 um, and the first VDD bump stands at (10, 10) um,
  which gives 18 VDD and 10 VSS bumps (77567c1).

Synthesis gives 87,939 cells, and no longer warns of reads past the end of an array. The flow's
timing at global route reads +7.1 ps of setup slack and +10.1 ps of hold, and detailed routing ends
with no violation. The placed netlist now proves equal to the RTL in about five minutes, where the
same proof on route_3's netlist ended without an answer after 900 s (the unknowns of those reads
had to match every value in the netlist).

.. code-block:: text

   final |     258 |    6742 |      558 |      0 |   333 |    +0.2% |    7.095 |        0.0 |      0 | dispatch.u_queue_state.handoff_destination[0][0]/D
   final |      88 |    1850 |            0 |    +0.7% |  10.054 |   0.000 | bus.stages[6].stage_one[36]/D
   [INFO DRT-0199]   Number of violations = 0.
   Verdict: EQUIVALENT (exit 0)

Sign-off of power and IR (``--only power,ir``)
----------------------------------------------

.. code-block:: text

   PASS  power        4 of 4 items passed, 1248 s
   FAIL  ir           1 of 2 items passed, 1581 s
           fail drop/VSS: 3.3279 % (at most 2.4), 23.3 mV at grants.seq_bank.ram (5.476, 109.44)
   figures: power_mw=92.489

VDD passes at 1.65% (11.5 mV, average 3.2 mV), with 18 bumps. VSS has 10 bumps, and its drop
averages 6.2 mV and peaks in the north-west corner at the seq bank, 38 um from the nearest VSS bump.
The north band above the upper VSS bump row read 9 to 18 mV. The next layout (route_6) packs the
straps closer and centres the VSS rows between the north and south edges.

Sign-off timing (``--only slack,electrical,clocks``)
----------------------------------------------------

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
     - +41.5 ps
     - +35.1 ps
     - +246.8 ps
     - +23.4 ps
     - +333.1 ps
     - +14.1 ps
   * - shift
     - +570.0 ps
     - +38.5 ps
     - +704.7 ps
     - +26.3 ps
     - +776.3 ps
     - +15.4 ps
   * - capture
     - +570.0 ps
     - +38.5 ps
     - +704.7 ps
     - +26.3 ps
     - +776.3 ps
     - +15.4 ps

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 6670 s
   PASS  slack        54 of 54 items passed, 6672 s

The port buffers now pass. The check of clocks had not ended when this record was written, and the
other checks of a whole sign-off were not run on this layout.

