ECO trials on run K's layout
============================

Run K's routed database (``5_2_route.odb``, commit ``6ef09bc``) missed setup by
20.0 ps at SS and the slew limit on 26 pins. It served to try the ECO stage
(``flow/scripts/eco.tcl``, run as the fill stage's first hook) before run M
reached it. Each trial ran the fill stage on a copy of run K's folder. Figures
are the flow's own extraction and timing at both corners. On run K that
reading equalled sign-off's worst setup slack (-20.03 against -20.0 ps).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Trial
     - What it did
     - Result
   * - 1, buffers
     - ``repair_design`` (20% slew margin), ``repair_timing`` setup and hold on
       the extracted parasitics, incremental global route, the wires of the 76
       touched nets removed, detailed route
     - Stopped: the router's first pass reported 867,838 violations at 30% and
       1.4 million at 60%, because it took up every net again over the old
       wires of the others
   * - 2, buffers and a whole new route
     - As trial 1, with every signal wire removed
     - Routed to 0 violations; the stage took 73 minutes (6 threads, beside run M). Setup
       -34.1 ps, hold +6.2 ps, 18 slew misses, the worst pins unchanged
       (``wire16686/A`` 406 ps)
   * - 3, sizing only, old wires kept
     - Slew drivers and setup cells sized up, touched nets' wires removed,
       detailed route without a global route
     - Stopped: 868,481 violations at 30% of the first pass, as in trial 1
   * - Sizing, timing only
     - On trial 2's layout, no routing: the slew procedure of
       ``flow/scripts/eco_size.tcl`` and ``repair_timing -sequence sizeup,swap``
     - Eight SDFHx1 pass-through flops sized to SDFHx2 cleared every slew miss
       that a cell drives; two pins that a port drives were left. Setup went
       from -34.2 to +7.2 ps with 13 cells sized up
   * - Threshold swaps, timing only
     - On trial 2's layout, no routing: the cells of every path short of 5 ps
       swapped from LVT to SLVT
     - 28 swaps, setup from -34.2 to +7.2 ps, hold unchanged (+13.3 ps at SS)

Causes found on the way:

- The slew misses are on nets driven by SDFHx1 pass-through flops that carry
  26 to 28 fF of wire. ``passthrough.west_data[346]`` stands 36 um (Manhattan)
  from the repeater ``wire16686`` that it drives, and its net has 27.45 fF
  spread over M2 to M6: the nets leave the crowded west flop column by detours.
  A scan flop of size 1 can't drive that within 320 ps at SS.
- Two misses (``input2114/A``, ``input1629/A``) are on input port nets whose
  input buffer stands far from its port: ``dma_in_data[95]`` enters the west
  edge at y = 11 um and its buffer stands at y = 118 um, next to its flop.
  Sizing can't mend that, and the ECO reports such pins without repair.
- ``repair_timing`` on a database loaded from disk stops with signal 11 in
  ``GlobalRouter::addDirtyNet`` unless ``global_route -start_incremental`` ran
  first; ending that incremental route gives every net new guides.
- The resizer's own estimate of a new or split net has no wire on this flow
  once extracted parasitics are read, so trial 1's repair was optimistic.
- The kit's LVT and SLVT twins have the same outline, pins and metal (the LEF
  macros differ only in the threshold implant layers), so a swap needs no
  routing and leaves the extracted parasitics valid.

The stage that came of it (commit ``032acff``) sizes and adds hold buffers
only where slew, capacitance or hold is violated, routes every signal net
again after that, and ends with threshold swaps, which need no routing.
