Fixes at their cause (runs P and Q)
===================================

Run O came within one routing marker of sign-off, but only by restarting run
M at the ECO stage, with a move of far flops after routing and 0.5 ps of hold
margin. The fixes below each sit in the stage where their miss arises. They
were judged on run M's databases first and then in whole ``make signoff``
runs from clean checkouts: run P (commit ``9fcae18``) and run Q (commit
``e956cf2``, with the hand-off fix of ``0a9be0c``).

Clock tree
----------

In run M the tree builder drove three FIFO flops of pipe 0 from a leaf buffer
about 100 um away, and run N, without the post-route move, failed sign-off's
clock slew limit with 184.7 ps at TT. Run M's tree log shows why. Each entry of
the snapshot FIFO has a clock gate, and the gate's 64 flops spread over 111 um,
because placement put a few of them beside their data source in pipe 0's
update logic. The builder shares such a gated net out by count and uses no
sink clustering there:

::

   [INFO CTS-0028]  Total number of sinks: 64.
   [INFO CTS-0090]  Sinks will be clustered based on buffer max cap.
   [INFO CTS-0023]  Original sink region: [(35683, 7160), (98647, 118119)].
   [INFO CTS-0100]  Leaf buffers 0
   [INFO CTS-0101]  Average sink wire length 66.38 um

A first trial on run M's placement set ``CTS_CLUSTER_SIZE`` and
``CTS_CLUSTER_DIAMETER`` to 20. The register tree was clustered at 20 um (335
clusters against 602), but the gated nets were built as before, with the same
three flops 100 um from their buffer. The tree stage
(``flow/scripts/cts_repair.tcl``) now hangs every flop that lies more than
``SRA_CLOCK_REACH`` (40 um) from its leaf buffer on a sibling of that buffer,
placed among those flops and driven from the same net, before the timing
repair of the tree stage. The post-route move is gone from the ECO.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree stage on run M's placement
     - Before
     - After
   * - Flops beyond 40 um of their leaf buffer
     - 5 (at most 100.6 um)
     - 0 (4 siblings)
   * - Setup and hold after the tree's repair
     - +1.05 ps, +9.67 ps
     - +0.95 ps, +9.49 ps

In run P the tree stage hung 4 flops on 3 siblings, and sign-off's ``clocks``
check passed at every corner before any ECO could touch the tree (clock slew
41.4 ps at TT against 60 ps, port registers within 33.2 ps of the mean against
47 ps).

Timing view and margins of the ECO
----------------------------------

The ECO now times setup with ``scan_en`` held low, as sign-off's ``func`` mode
holds it, and hold with ``scan_en`` free, which times every D and SI path, so
that shift paths keep their repair. Each step keeps ``SRA_ECO_HOLD_MARGIN``
(5 ps): the sizing round starts when hold is below it, hold is repaired to
``SRA_ECO_HOLD_REPAIR_MARGIN`` (10 ps) because the new route moves it by a few
ps, and a threshold swap that takes hold below 5 ps is taken back. Run O's
swaps had been taken back only below 0 ps.

On run M's routed database the sizing step of this ECO (without its new
route) gave setup +5.8 ps in ``func`` and hold +10.0 ps, with 112 hold buffers.

Run P showed two more defects of the ECO:

- Its 22 setup swaps were all taken back, since each swapped the launching
  flop of a path, which took hold on that flop's scan path below 5 ps. Flops
  and latches are now left out of the swaps.
- Its new route took 50 scan-enable pins of the pass-through's west stage
  from under the 320 ps limit to 336 ps, which sign-off failed. The sizing now
  aims at ``SRA_ECO_SLEW_TARGET`` (272 ps, 15% under the limit), and a net
  whose pins stay over that after sizing is split: a ``BUFx8`` near the far
  half of its loads takes them over. The worst such net in run P was one
  ``BUFx10`` driving the scan enable of 86 flops, which no stronger driver
  could bring under the limit.

Routing rule marker
-------------------

Run O's marker (corner spacing on M2 between ``net10204`` and ``net11808`` at
34.011, 122.643 um) is in the database that the ECO's router wrote: the
router's own checker (``drt::check_drc`` on ``5_3_eco_routed.odb``, window
around the marker) finds it, while the route's last iteration reported 0
violations. That last iteration was a "stubborn tiles" pass that routed only
the tiles round the 32 violations left at iteration 6, 24 um and more from the
marker, so the marker was made before and was never counted by the router. A
whole-block run of the same checker on that database reports 760 markers of
other kinds (end-of-line keep-out, spacing of one net to itself) that sign-off
does not report, so it cannot serve as the flow's gate, and no fix in the flow
was found. Runs P and Q have no routing marker, and the pending row is
removed. The cause in the router is not fixed: a later route can leave such a
marker again.

Run P
-----

Run P is a whole ``make signoff`` from a fresh clone of ``9fcae18`` with
``build/`` linked to an empty folder, at 8 threads, 137 minutes:

::

   SIGNOFF FAIL sra_stage (not signed off): 27 passed; failed: routing, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

- ``routing`` failed only on its pending row, under which nothing failed any
  more.
- ``electrical`` failed on slew: 27 scan-enable pins of the pass-through's
  west stage at FF (at most 0.33 ns against 0.32), 14 at SS.

Every own check passed: scan shift through all 16 chains (498 or 499 flops,
1,126 cycles, 0 errors), the four-state reset check on RTL and netlist (0
unknown), SLVT share 3.9% of 48,882 cells, the outline (49.85% starting, 55.45%
final), the kit and netlist check, and the latency match (33,397 responses, 0
differences).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ECO step in run P (flow's extraction)
     - Setup (``func``)
     - Hold, slew
   * - Routed
     - -10.7 ps
     - +4.2 ps, 33 pins
   * - Sized, 110 hold buffers
     - +9.4 ps
     - +10.0 ps, 0 pins
   * - Routed again
     - +4.4 ps
     - +8.6 ps, 50 pins
   * - Final swaps
     - +4.4 ps (22 swaps taken back)
     - +8.6 ps, 27 pins

Sign-off's figures of run P: setup +4.4 ps at SS (``pipes[3].update.r1_valid``
to ``pipes[3].update.bank_read_enable[5]``), hold +8.6 ps at FF in both modes
(``pipes[2].update.scan_data[36]`` to
``scan.pipes[2].fifo.entries[0].word[36]``), clock slew 41.4 ps, port
registers within 33.2 ps, IR drop 1.34% (9.4 mV), power 237.2 mW, 48,882
placed cells, 55.45% utilization, DRC and LVS clean.

Run Q
-----

Run Q is a whole ``make signoff`` from a fresh clone of ``e956cf2`` with
``build/`` linked to an empty folder, at 8 threads. It built the design to
GDS in 105 minutes and then stopped in the hand-off views:

::

   Error: handoff_timing.tcl, 97 handoff_timing: the model's tables have more than one load axis

``write_timing_model`` gives each output a load axis from its driver, and one
pass-through output had an axis one step wider than the rest. Commit
``0a9be0c`` times the outputs at every load of any axis. It was pulled into
run Q's checkout and ``make signoff`` was run again there: the flow stages
were up to date (only the GDS merge ran again, from the same
``6_final.def``), and it went on with the hand-off views, the sign-off and
the own checks:

::

   SIGNOFF PASS sra_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` is recorded from run Q's build (``signoff run
signoff/sra_stage.toml -j 8 --record``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ECO step in run Q (flow's extraction)
     - Setup (``func``)
     - Hold, slew
   * - Routed
     - -23.1 ps
     - -2.2 ps, 27 pins
   * - Sized (79 drivers), 3 nets split, 211 hold buffers
     - +5.8 ps
     - +10.0 ps
   * - Routed again
     - -42.7 ps
     - +4.7 ps, 0 pins
   * - Threshold swaps (48 cells, 8 taken back)
     - +8.2 ps
     - +5.1 ps, 0 pins
   * - Final stage
     - no swap needed
     -

The new route moved setup by 48 ps, much more than in runs O and P (about
10 ps); the threshold swaps, which need no routing, recovered it. The hold
floor held through the swaps, but the route itself took hold from +10.0 to
+4.7 ps, below the 5 ps floor, before the swaps. The tree stage hung 5 flops
on 4 siblings.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sign-off figure
     - Run O
     - Run P
     - Run Q
   * - Setup slack, SS (``func``)
     - +13.2 ps
     - +4.4 ps
     - +8.2 ps
   * - Hold slack, FF (``func`` and ``shift``)
     - +0.5 ps
     - +8.6 ps
     - +5.1 ps
   * - Slew over the Liberty limits
     - none
     - 27 pins (FF)
     - none
   * - Clock slew (sign-off's limit 60 ps)
     - 37.7 ps
     - 41.4 ps
     - 33.1 ps
   * - Port registers from the mean (limit 47 ps)
     - 30.9 ps
     - 33.2 ps
     - 29.9 ps
   * - Routing rules, DRC, LVS
     - 1 marker, clean, clean
     - clean (stale pending row), clean, clean
     - clean, clean, clean
   * - IR drop, power at TT
     - 1.34%, 237.0 mW
     - 1.34%, 237.2 mW
     - 1.34% (9.39 mV), 236.9 mW
   * - Placed cells, utilization
     - 48,507, 55.3%
     - 48,882, 55.45%
     - 48,681, 55.34%

The worst paths of run Q in sign-off's reports:

.. list-table::
   :header-rows: 1
   :widths: 16 36 36 12

   * - Check
     - Startpoint
     - Endpoint
     - Slack
   * - setup, SS, ``func``
     - ``pipes[0].update.r1_valid``
     - ``pipes[0].update.r2_read_copy``
     - +8.2 ps
   * - hold, FF, ``func``
     - ``pipes[1].update.r4_index[4]``
     - ``pipes[1].banks[4].memory.macro``
     - +5.1 ps
   * - hold, FF, ``shift``
     - ``pipes[1].update.r4_index[4]``
     - ``pipes[1].banks[4].memory.macro``
     - +5.1 ps

Every own check of run Q passed: the latency match on the RTL and on the
final netlist (33,397 responses, 0 differences each), scan shift through all
16 chains (498 or 499 flops, 1,126 cycles, 0 errors), the four-state reset
check on RTL and netlist (0 unknown), SLVT share 3.9% of 48,681 cells, the
outline (49.85% starting, 55.34% final), the abstract check, the model check
at SS and FF (every arc within 1 ps or 1%, worst +0.39 ps), and the kit and netlist check.

Runs P and Q placed the same netlist differently: their global placements
are identical, but detailed placement (``3_5_place_dp``) differs, although
the placer reports a fixed random seed. The flow therefore does not repeat a
run exactly, and views committed from one run will not equal those of the
next.
