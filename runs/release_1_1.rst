Release run of release 1.1 (run V)
==================================

Run V is a whole ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8
SIGNOFF_FLAGS=--release`` from a fresh clone of commit ``4c9d61d``, with
``build/`` linked to an empty folder, an empty ``HOME``, and nothing pulled
into the checkout while it ran. It built release 1.0 to GDS with its views,
then ran release 1.0's sign-off and own checks beside release 1.1's
resynthesis, ECO, final report, views, sign-off and own checks. Both
configurations passed with the release bars:

::

   SIGNOFF PASS sra_stage: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sra_stage_eco1: 32 passed; not applicable: antenna, levels

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Ended
     - Minutes
   * - Release 1.0 from RTL to detailed route
     - 15:20
     - 70
   * - Release 1.0 ECO stage, final report and GDS
     - 16:11
     - 51
   * - Release 1.0 hand-off views
     - 16:20
     - 9
   * - Release 1.0 sign-off (beside the release 1.1 steps below)
     - 16:36
     - 16
   * - Release 1.1 resynthesis
     - 16:21
     - 1
   * - Release 1.1 ECO stage, two attempts
     - 16:45
     - 23
   * - Release 1.1 final report, GDS and hand-off views
     - 16:58
     - 13
   * - Release 1.1 sign-off
     - 17:13
     - 15
   * - Own checks of both releases
     - 17:25
     - 12

The ECO stage's first attempt stopped on a pin without access point
(``[ERROR DRT-1231] Pin pipes\[3\].update.r5_value\[44\]$_DFF_P_/SE does not
have access point``), as in run U, and the second attempt, with that pin's
net routed again, ended with ``eco: 0 router markers on the change, 0 on the
start layout's own wires``.

Repeatability
-------------

Run V repeated runs T and U. Release 1.0's final netlist and constraints are
byte-equal to run T's, and its final DEF is equal apart from the header.
Release 1.1's final netlist is byte-equal to run U's and its final DEF is
equal apart from the header. The databases differ in a few bytes, which were
not traced further. Every view that the run built is byte-equal to the
committed one: the abstract, three timing models and pin order of release
1.0 to ``views/``, and those of release 1.1 to ``views/1.1/``. Sign-off's
``rebuilt`` check held the same.

The figures of both configurations in ``runs/signoff.csv`` were compared
with run V's reports (``report.json``) and are equal to their rounding, so
the file was not written again. Sign-off's ``record`` check passed for both
(19 items each).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at SS
     - +7.3 ps
     - +3.1 ps
   * - Hold at FF, ``func`` and ``shift``
     - +5.5 ps
     - +5.4 ps
   * - Power at TT
     - 237.19 mW
     - 237.21 mW
   * - Cell area
     - 6,743.8 um2
     - 6,749.7 um2
   * - Wire length
     - 593,810 um
     - 596,463 um
   * - Placed cells, SLVT share
     - 49,177, 3.9%
     - 49,259, 3.9%
   * - Final utilization with taps
     - 55.59%
     - 55.62%
   * - Cells added, removed, resized, moved
     -
     - 82, 0, 0, 0
   * - Nets routed again
     -
     - 172
   * - Timing models against flat timing
     - within 0.45 ps late, 0.35 ps early
     - within 0.45 ps late, 0.35 ps early

Own checks
----------

Every own check passed on both final netlists:

::

   latency_match: PASS: 33397 responses, 30 writes, 24 reads (0 partly judged), 3 packets, 737 beats, 0 free outcomes, 0 differences, 296.1 s
   latency_match: PASS: 33397 responses, 30 writes, 46 reads (12 partly judged), 3 packets, 737 beats, 0 free outcomes, 0 differences, 161.7 s
   scan_shift: PASS: 16 chains of 498 or 499 flops, 1126 shift cycles, 0 errors, 118 s
   scan_shift: PASS: 16 chains of 498 or 499 flops, 1126 shift cycles, 0 errors, 90 s
   xcheck: PASS on the netlist: 1600 cycles, 29097 samples, 0 unknown, 2977 responses, 452 beats, 2 packets, 8 writes, 14 reads, 106 s
   xcheck: PASS on the netlist: 1600 cycles, 29097 samples, 0 unknown, 2977 responses, 452 beats, 2 packets, 8 writes, 14 reads, 96 s
   slvt_share: SLVT 3.9% of 49259 cells (limit 32%)
   check_outline: final utilization 55.62% (55.01% without taps)
   check_models: PASS: every arc within 1 ps or 1% of the flat figure

The first line of each pair is release 1.0's, the second release 1.1's. The
abstract, outline and kit checks passed for both, and the latency match and
reset check passed on both RTL copies too.

After the release run
---------------------

Commit ``0cc3297`` follows the release commit and changes the bench, its patch for
release 1.1 and the interface specification's Resets section, with no RTL,
flow or view file. Its ``make test`` passed both configurations, and the
mutant draws with seed 3 caught both slave mutants that earlier draws had
left. Run V's sign-off did not run that bench.
