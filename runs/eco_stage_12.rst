ECO stage on the touched nets only
==================================

The flow's ECO stage runs as the first hook of the fill stage, on the routed
design. When slew, capacitance or hold fails after the first detailed route,
it sizes drivers, splits nets, repairs hold with new buffers and legalises the
new and resized cells. On run V's rebuild of release 1.0 it then removed the
wires of all 50,005 signal nets and routed the whole design again, so the
router took 38 minutes and the stage 46 of the build's two hours. The stage
now routes again only the nets that the change touches.

The trials ran the fill stage alone, at 8 threads, on a copy of run V's
``5_2_route.odb`` and ``5_1_grt.sdc`` in the results folder of a flow variant
of their own (``make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=...
FLOW_VARIANT=... NUM_CORES=8 DONT_USE_CELLS='...' do-5_3_fillcell``, with the
kit of ``make kit``). The sizing and hold repair before the route repeat run
V's exactly (70 drivers sized, 297 cells added, 102 resized or moved).

What the stage routes
---------------------

A net is routed again when it is new, when its pins changed, or when one of
its cells was added, resized or moved, which came to 870 nets on run V's
layout. The global
router follows the edits incrementally, so these nets get new guides while
every other net keeps its wires and guides, and the detailed router can move
a neighbour that stands in the way. The untouched clock roots are routed
without their non-default rule and their wires are put back afterwards, as in
release 1.1's ECO (Release 1.1 ECO on run T's layout, Routing only the
touched nets). The router's final report fails the stage on any marker that
names a touched net or a new, resized or moved cell. The stage writes the
nets it routed again to ``eco_rerouted_nets.txt`` in the reports folder and
prints their number and its own time.

Two things decided the shape of the route:

* The router stops with DRT-1231 on pins of untouched nets that it takes up
  as neighbours. It stopped on SE of ``pipes[3].update.r5_value[44]``
  (``net11693``) in the first pass, as in release 1.1's ECO, and once that
  net was listed, on SI of ``scan.pipes[3].fifo.entries[0].word[26]``
  (``_07655_``) in the third. The stage adds the pin's net and starts again,
  at most four times.
* Started again in the same session, the router kept the stopped attempt's
  partial wires: after the second stop its first pass found 3,311 markers
  where a fresh session with the same 872 nets found 3,187, and it stalled at
  124 markers on touched nets from the fifth pass to the 64th, each pass
  taking under 4 s. A fresh session was clean after six passes. So each
  attempt runs in a session of its own on the sized database, and the stage
  copies the changed wires back into its own session. A wire names its vias
  by number, which both databases share while the router makes no via of its
  own, and the stage fails if it did.

``-min_access_points 8`` did not avoid the first stop, and it lengthened pin
access from 1:45 to 3:22. Checking which untouched pins meet their wire away
from a preferred access point flagged 102,243 of 162,069 pins, so that check
can't name the pins in advance either.

The stage's own lines on run V's layout:

::

   eco: added 297 cells, resized or moved 102, 870 nets to route again
   eco: pin pipes\[3\].update.r5_value\[44\]$_DFF_P_/SE has no access point, so its net net11693 is routed again
   eco: pin scan.pipes\[3\].fifo.entries\[0\].word\[26\]$_DFF_P_/SI has no access point, so its net _07655_ is routed again
   eco_route: 872 nets to route, wires of 56 clock roots set aside
   [INFO DRT-0199]   Number of violations = 3187.   (first pass, then 162, 100, 8, 8, 0)
   eco: 0 router markers on the change, 0 on untouched wires
   eco: routed 977 nets again (872 touched, 105 neighbours moved by the router) in 2120 s
   eco: sized and routed again worst setup -9.9 ps (func), worst hold 8.6 ps (func and shift), 0 slew and 0 capacitance violations
   eco: threshold swapped worst setup 10.0 ps (func), worst hold 5.3 ps (func and shift), 0 slew and 0 capacitance violations
   eco: done, 977 nets routed again, 2440 s

Comparison with run V
---------------------

The last three rows come from one script that reads each stage's database
and extraction afresh, for both runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run V, whole route
     - Touched nets only
   * - Nets routed again
     - 50,005
     - 977 (872 touched, 105 neighbours)
   * - Detailed route
     - 38:12, five passes
     - 14:50, six passes; 35:20 with the two stopped attempts
   * - ECO stage (fill stage)
     - 2,746 s (45:59)
     - 2,440 s (40:50)
   * - Router markers at the end
     - 0
     - 0
   * - Setup after the route, before the swaps
     - -21.6 ps
     - -9.9 ps
   * - Setup and hold after the stage, its own lines
     - +8.0 ps, +5.5 ps
     - +10.0 ps, +5.3 ps
   * - Setup and hold after the stage, read afresh
     - +7.3 ps, +5.5 ps
     - +10.0 ps, +5.3 ps
   * - Worst slew, misses
     - 293.9 ps, none
     - 286.4 ps (``passthrough.out_side[45]`` D), none

Against the starting layout, 956 nets of the stage's result have other wires,
and every one is listed. The other 21 listed nets came out with their old
wires, and all 56 clock roots have their old wires and rule.

What failed or went unchecked
-----------------------------

* The two stopped attempts took 18 of the route's 35 minutes, so the stage
  is only 5 minutes shorter than run V's. Without them it would take about
  23 minutes.
* On run V's layout only the fill stage ran. The final report, the views and
  sign-off (routing, DRC, LVS and timing) did not run on its layout.
* The router's own final report is the only marker check. No DRC ran apart
  from the router's, and the new wires beside the clock roots, at the LEF's
  spacing, were not checked against sign-off's routing rules.
* The check that refuses wires with vias of the router's own was never seen
  failing, since the router made no new via here.
* Hold after the stage is +5.3 ps, 0.2 ps under run V's and just over the
  5 ps floor.
* After the trials the route session was moved from a script fed on the
  standard input into ``flow/scripts/eco_route.tcl``, and a guard for a pin
  name that names no cell pin was added. Neither version ran again.

In a whole flow
---------------

Run X of release 1.2 (flow of commit ``8e1c419``) took the stage of commit
``32e26d3`` for its fill stage, on its own first detailed route (43 min 56 s).
The router needed one attempt:

::

   eco: routed worst setup -21.8 ps (func), worst hold 2.1 ps (func and shift), 90 slew and 0 capacitance violations
   eco: added 109 cells, resized or moved 57, 362 nets to route again
   eco: 0 router markers on the change, 0 on untouched wires
   eco: routed 393 nets again (362 touched, 31 neighbours moved by the router) in 1066 s
   eco: sized and routed again worst setup -3.2 ps (func), worst hold 8.6 ps (func and shift), 0 slew and 0 capacitance violations
   eco: threshold swapped worst setup 12.0 ps (func), worst hold 5.3 ps (func and shift), 0 slew and 0 capacitance violations
   eco: done, 393 nets routed again, 1387 s

The stage took 23 min against run W's 41 min with every net routed again.
Sign-off did not run on run X's layout in its session.
