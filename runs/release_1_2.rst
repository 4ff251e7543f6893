Release 1.2: gated register file clocks, runs W, X and Z and the release run
============================================================================

Release 1.2 reimplements release 1.1's function for power. Each register
file's ``rclk`` and ``wclk`` has its own clock gate, the register files are
clocked ahead of their registers, and hold repair may use the kit's delay
cells. Run W is the first whole ``make signoff`` of it, at 8 threads, from
commit ``f0b8af1`` for the flow (GDS) and ``68bc2df`` for the sign-off and
own checks, which changed no flow input. It is a development run: its pins
differ from release 1.1's, so it can't be released (see below). Run X
started from commit ``8e1c419`` with the pins fixed and was not finished in
its session. Run Z, from commit ``ffcc6db``, taps the gates higher in the tree
and gave the views of release 1.2 (see Run Z). Run AA is the release run of
commit ``a04261d`` (see Release run).

Power
-----

``scripts/power_breakdown.py`` on each run's sign-off folder, at TT on the
bench's workload. Release 1.1's breakdown is in its own record (Power of
release 1.1 by part).

.. list-table::
   :header-rows: 1
   :widths: 37 21 21 21

   * - Part (mW)
     - Run V (release 1.1)
     - Run W
     - Run Z
   * - Register file clock pins
     - 136.925
     - 20.730
     - 20.730
   * - Register files' control pins, read data, leakage
     - 3.326
     - 3.322
     - 3.322
   * - Specification's 2.5 mW a register file
     - 60.000
     - 60.000
     - 60.000
   * - Clock tree (gates included)
     - 9.452
     - 9.070
     - 8.992
   * - Registers
     - 12.266
     - 12.316
     - 12.305
   * - Hold buffers
     - 1.979
     - 0.553
     - 0.540
   * - Other logic
     - 13.259
     - 12.850
     - 12.888
   * - Block (``power_mw``)
     - 237.2
     - 118.8
     - 118.8

The goal, 125 mW, holds with 6.2 mW to spare. In run W every one of the 48
register file clock pins rises exactly at the edges at which its enable is
high (the breakdown checks it), at 0.152 reads and 0.151 writes a register
file and cycle. The 48 gates draw 0.18 mW together with the 22 other clock
gates. The figures rest on the register files' typical-only Liberty, which
charges every clock edge alike, so they are estimates.

Hold-fix cells
--------------

Counted in the final netlist (``hold`` cells) and by the flow's own lines
(``Inserted N hold buffers``). The rows by load follow each cell through the
buffers after it, and a cell that feeds two kinds counts in both. The flow's count misses the buffers that
global route's repair adds, and the ECO stage's line counts only its last
pass, so the two differ.

.. list-table::
   :header-rows: 1
   :widths: 37 21 21 21

   * - Count
     - Release 1.0 (run V)
     - Run W
     - Run Z
   * - Hold cells in the final netlist
     - 5,963
     - 2,502
     - 2,533
   * - By the flow's lines (tree, global route, ECO)
     - 5,151 (5,095, none printed, 56)
     - 2,203 (2,121, 1, 81)
     - 2,497 (2,174, 255, 68)
   * - Feeding register file inputs
     - 309
     - 0
     - 0
   * - Feeding scan inputs (``SI``)
     - 2,179
     - 1,380
     - 1,336
   * - Feeding data inputs of flops
     - 2,485
     - 960
     - 977
   * - Feeding logic inputs and scan enables
     - 996
     - 162
     - 249

Both counts are under half of release 1.0's (2,981 and 2,575). Two causes
share the fall. The early register file clocks took the register files'
inputs off the list, and the delay cells (``HB1xp67`` to ``HB4xp67``, which
the platform's ``*xp*`` pattern bars) do the work of two or three ``BUFx2``
cells each: at the clock tree stage of one placement, 2,121 cells with them
against 4,234 without. Most of the rest are on scan links and short
flop-to-flop copies, which the 10 ps hold margin of the flow's repair and the
5% derates make short.

Register file clock arrival
---------------------------

The gates hang on a copy of the tree buffer two levels above the leaf nearest
each register file. The offset is the mean arrival of the registers that
launch into the clock pin less the pin's own arrival, measured by
``scripts/check_gate_clocks.tcl`` on the flow's extracted final layout.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - Corner
     - Planned (tree stage)
     - Measured (run W final)
     - Clock pin slew
   * - SS
     - 21 to 44 ps
     - 18.7 to 47.4 ps
     - 32.3 to 33.9 ps
   * - TT
     - 15 to 35 ps
     - 14.4 to 38.9 ps
     - 21.5 to 23.0 ps
   * - FF
     - 11 to 29 ps
     - 11.3 to 34.2 ps
     - 15.8 to 17.3 ps

With four levels in place of two, the gates hung from the tree's first level
(``clkbuf_1_0_0``), hold repair needed 4,693 buffers against 4,234, and setup
at the tree stage was -16 ps after repair against -3.7 ps.

ECO stage
---------

Run W's ECO stage is the one of release 1.0, which routes every signal net
again when it sizes:

::

   eco: routed worst setup -22.1 ps (func), worst hold -11.3 ps (func and shift), 56 slew and 0 capacitance violations
   eco: added 82 cells, resized or moved 45, changed 165 nets
   eco: removed the wires of 46320 nets
   eco: sized and routed again worst setup -11.1 ps (func), worst hold 8.1 ps (func and shift), 0 slew and 0 capacitance violations
   eco: threshold swapped worst setup 13.1 ps (func), worst hold 6.1 ps (func and shift), 0 slew and 0 capacitance violations

It rerouted 46,320 nets for 165 changed ones and took 40 min 57 s, against
38 min 9 s for the first detailed route. A stage that routes only the
touched nets is being written and was not part of run W.

Sign-off of run W
-----------------

::

   FAIL  goals        5 of 6 items passed, 0 s
           fail hold_slack_ns: 0.003211 (at least 0.005)
   FAIL  record       15 of 19 items passed, 0 s
   SIGNOFF FAIL sra_stage (not signed off): 27 passed; failed: rebuilt, goals, record; not applicable: lock, frozen, antenna, levels

Every check of the design passed: setup +13.1 ps at SS, hold +6.1 ps at FF
and +3.2 ps at SS, port skew 25.9 ps, clock slew 55.7 ps, IR drop 1.19%
(8.4 mV), DRC, LVS, routing, equivalence, gate simulation, coverage (100% of
lines, 99.3% of branches) and mutants. ``rebuilt`` failed because no views of
release 1.2 are committed, and ``record`` because ``runs/signoff.csv`` held
release 1.1's power, area and wire length. The hold goal of the run's
configuration was ``hold_slack_ns``, over every corner. Release 1.2's targets
ask for 5 ps at FF, in ``func`` and ``shift``, and the configuration now sets
those two figures (6.1 ps in both). The worst hold at SS, 3.2 ps from
``scan_in[12]`` to the head of its chain, is over sign-off's limit of 0 but
under the 5 ps that the flow keeps, because the ECO stage judged it at 6.1 ps.
The lock check was not applicable, because the run's worktree lay outside
the project's folder.

The own checks all passed on run W's final netlist: latency match (33,397
responses, 0 differences), the 16 chains shifted, the reset X check on RTL
and netlist, SLVT 3.7% of 44,888 cells, the outline, the abstract, the
timing models within 1 ps or 1% of flat timing, the register file clock
check at SS, TT and FF, the kit check, and the power breakdown. The
register file clock check refused a copy of the tree stage's database with
one ``rclk`` moved around its gate.

Pins
----

Run W's abstract and pin order are not release 1.1's. The pin placer placed
647 of the north and south pins anew beside the new placement. From commit
``8e1c419`` the flow draws every signal pin as ``views/1.1/sra_stage_pins.csv``
gives it before the pin placer runs, and on run W's placement all 1,852 then
equal release 1.1's. Run X is the first run with it.

Layout
------

``runs/route_192_w.png`` is run W's final layout without fill: the register
file gates and their buffers stand in the channels beside the clock pins.

What failed or went unchecked
-----------------------------

* Run W's pins differ from release 1.1's, so its views were not committed.
* The clock slew at the input of the gates' buffers reached 61.8 ps at TT
  (``clkbuf_gate_19/A``, ``make final-report``), over the 60 ps that sign-off
  applies to register clock pins. Sign-off's ``clocks`` check does not judge
  tree buffer inputs, so it passed. Run X places the buffer beside its twin
  in the tree instead.
* Hold at SS is 3.2 ps, under the flow's 5 ps.
* The drawn mutants left one survivor: the read gate's latch of
  ``pipes[2].banks[0]`` stuck at one, which only adds edges at which the
  register file ignores its clock (review row G11). The bars were met (95% of
  the control mutants). The power breakdown's clock check would catch such a
  gate on the workload's activity, but it is not a bench.
* The tag registers' clocks (3.85 mW) were not gated.
* Placed cells fell from 49,177 to 44,888, by the hold buffers that are no
  longer needed.

Run X
-----

Run X took the flow of commit ``8e1c419`` (pins fixed, the gates' buffers
beside their tree twins) and, from its fill stage on, the ECO stage of
``32e26d3`` (ECO stage on the touched nets only, In a whole flow). Its
session ended after ``make final``, ``make handoff-views`` and
``make gate-clock-check`` at SS; sign-off did not run.

* Its abstract and pin order are byte-equal to ``views/1.1``.
* At the tree stage, 2,226 hold cells, none into a register file.
* The ECO stage ended at setup +12.0 ps, hold +5.3 ps, no slew miss, by its
  own timing.
* ``make gate-clock-check`` failed at SS:

  ::

     check_gate_clocks: FAIL: pipes[2].banks[5].memory.macro/rclk is not clocked ahead of its registers
     check_gate_clocks: SS offset -5.8 to 39.4 ps, slew 32.3 to 34.0 ps over 48 clock pins

  With the buffer beside its twin, the long wire is on the buffer's output,
  and the offset shrank (5.7 to 25.7 ps at FF at the tree stage, against 11
  to 29 ps in run W). One register file is now clocked after its registers
  at SS. The fix is still to be chosen: the buffer between twin and gates,
  or the gates hung a level higher for the branches that run far.

Run Z
-----

Run Z is a whole ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` of commit
``ffcc6db`` in a worktree with ``build/`` linked to an empty folder and an
empty ``HOME``. It differs from run X in one flow input: the register file
gates are tapped three tree levels above their leaves, and one buffer serves
at most three register files (``SRA_GATE_TREE_LEVELS``, ``SRA_GATE_SHARE``).
It started at 00:37 and reached its final layout at 02:30 (through placement
10 min, clock tree 3, global route 16, detailed route 52, ECO stage 26, final
report 6), its views at 02:42 and the end of its sign-off and own checks at
03:22.

Tap of the register file gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each variant ran the clock tree stage alone on run X's placement, at 4
threads. The offset is from ``scripts/check_gate_clocks.tcl`` on the tree
stage's database with estimated wires; the register latency is the tree
stage's report at ``core_control.acknowledge``, a register below every
first-level net; setup and hold buffers are the stage's repair.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 12 14 14

   * - Tap
     - Offset SS (ps)
     - Offset FF (ps)
     - Register latency SS (ps)
     - Setup after repair (ps)
     - Hold buffers
   * - Two levels, a buffer a register file (run X)
     - 13.4 to 40.4
     - 5.7 to 25.7
     - 303.3
     - -9.2
     - 2,191
   * - Three levels, a buffer a register file
     - 42.3 to 76.4
     - 22.1 to 49.7
     - 314.5
     - -17.3
     - 2,214
   * - Three levels, one buffer a tree buffer (up to five)
     - 18.9 to 57.0
     - 7.9 to 37.4
     - 306.5
     - -9.0
     - 2,213
   * - Three levels, two register files a buffer at most
     - 32.8 to 68.4
     - 13.4 to 44.1
     - 308.9
     - -11.8
     - 2,162
   * - Three levels, three at most (run Z)
     - 31.6 to 58.9
     - 12.1 to 39.7
     - 307.3
     - -9.8
     - 2,174

A buffer for each register file at three levels puts 12 more loads on each
of the two first-level nets, and every register below them is clocked 11 ps
later. The input ports' budgets ride on the registers' arrival, so the paths
from ``snap_tready`` to the scan engine's clock gates near the root, whose
latency does not move, lose it all. One buffer for all the register files of
a tree buffer leaves the furthest of five at the end of a long wire. Three
at most kept setup and latency near two levels' and raised the lowest offset
at SS from 13.4 to 31.6 ps, so that it can lose the 21 ps that routing took
from run X's worst pin and stay ahead.

Figures
~~~~~~~

The ECO stage on the touched nets:

::

   eco: routed worst setup -30.2 ps (func), worst hold -1.2 ps (func and shift), 78 slew and 0 capacitance violations
   eco: sized 69 drivers for a slew of 272 ps
   eco: added 71 cells, resized or moved 58, 278 nets to route again
   eco: routed 300 nets again (278 touched, 22 neighbours moved by the router) in 1203 s
   eco: sized and routed again worst setup -4.7 ps (func), worst hold 9.4 ps (func and shift), 1 slew and 0 capacitance violations
   eco: threshold swapped worst setup 11.6 ps (func), worst hold 7.2 ps (func and shift), 1 slew and 0 capacitance violations

The route needed one attempt (no pin without access point). The slew left is
at the output port ``dma_out_data[117]`` (332.9 ps at SS), which the ECO
stage holds to 320 ps but sign-off does not judge (see below).

Sign-off of run Z:

::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       6 of 6 items passed, 95 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL sra_stage (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels

``rebuilt`` failed because ``views/1.2`` was committed from this run after
its sign-off started (commit ``9d36b4b``); the lock check was not applicable
in the run's worktree. Every other check passed.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run Z
     - Run W
   * - Setup, SS, ``func``
     - +11.6 ps
     - +13.1 ps
   * - Hold, FF, ``func`` and ``shift``
     - +7.9 ps
     - +6.1 ps
   * - Hold, SS and TT
     - +11.4 ps, +9.9 ps
     - +3.2 ps (SS)
   * - Port skew (registers on port paths from the mean)
     - 29.6 ps
     - 25.9 ps
   * - Clock slew at register clock pins, TT (sign-off ``clocks``)
     - 40.8 ps
     - 55.7 ps
   * - IR drop
     - 0.99% (6.96 mV)
     - 1.19% (8.4 mV)
   * - Power
     - 118.78 mW
     - 118.84 mW
   * - Placed cells, SLVT share
     - 44,871, 3.7%
     - 44,888, 3.7%
   * - Register file clock offset, SS / TT / FF
     - 20.6 to 65.2 / 16.3 to 50.6 / 13.1 to 42.3 ps
     - 18.7 to 47.4 / 14.4 to 38.9 / 11.3 to 34.2 ps
   * - Register file clock pin slew, SS / TT / FF
     - 33.1 to 34.9 / 22.0 to 23.6 / 16.2 to 17.9 ps
     - 32.3 to 33.9 / 21.5 to 23.0 / 15.8 to 17.3 ps

Every own check passed on run Z's final netlist and layout: the latency match
on RTL and netlist (33,397 responses, 0 differences), the 16 scan chains
shifted through, the reset X check on RTL and netlist, SLVT share, outline,
abstract, the timing models (every arc within 1 ps or 1% of flat timing at SS
and FF), the register file clock check at SS, TT and FF, the kit check, and
the power breakdown with its gated-clock check; the bypassed gate and the two
broken power tables were refused. ``make views`` passed, and the abstract and
pin order are byte-equal to ``views/1.1``.

Weaknesses found in run Z
~~~~~~~~~~~~~~~~~~~~~~~~~

* Clock slew at the register file gates' clock inputs. ``make final-report``
  reads the slew at every clock pin: the worst is 101.2 ps at TT (108.4 at
  SS) at ``pipes[0].banks[3].memory.write_gate.u_icg/CLK``, and 28 of the 48
  gate inputs are over 60 ps at TT. Each gate buffer stands beside its tree
  twin and drives up to six gate inputs at two or three register files, up
  to about 100 um away, and the far ends of those wires are slow (the
  buffers' own outputs are at 23 to 43 ps). Sign-off's ``clocks`` check
  judges register clock pins (40.8 ps), and the register files' clock pins
  are at 22 to 24 ps, so no check fails; timing includes these slews. Run W,
  with the buffers beside the gates, had 61.8 ps at a buffer input instead.
  Two variants were tried afterwards at the tree stage alone, on run X's
  placement, with code that is not in the repository. A ``BUFx12`` repeater
  beside each register file's gates, fed by the shared buffer, took the
  worst gate input to 20.7 ps at TT (run Z's tree stage: 92.1 ps, 26 over
  60) with the registers' latency, setup (-9.8 ps) and hold buffers (2,171)
  unchanged, but the offset fell to 20.2 to 48.0 ps at SS and 12.1 to 32.6
  at FF, less margin for routing at SS than run Z had. Repeaters only for
  register files more than 40 um from their buffer left one register file
  7.3 ps ahead at SS. Neither was run further.
* Output transitions. The slow timing model gives ``dma_out_data[117]``
  332.9 ps and ``dma_out_data[254]`` 310.6 ps at 10 fF, against a worst of
  275.3 ps in release 1.1; the median over the 1,022 outputs is 86.4 ps
  (release 1.1: 82.2) and 10 outputs are over 250 ps (release 1.1: 9). The
  pins are release 1.1's, and some output buffers stand up to 120 um
  from their pins. No limit applies at a port inside the block, but a top
  level cell with a 320 ps limit on its input would see
  ``dma_out_data[117]`` over it. A second round of sizing and routing in
  the ECO stage is the likely cure; it was not tried.
* The registers are clocked about 4 ps later than with two levels, which
  the input paths to the scan engine's clock gates near the root lose.
* The tag registers' clocks (3.85 mW) are not gated.

Layout
~~~~~~

``runs/route_192_z.png`` is run Z's final layout without fill.

Release run
-----------

Run AA is a whole ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8
SIGNOFF_FLAGS=--release`` from a fresh clone of commit ``a04261d`` (run Z's
build inputs, with ``views/1.2`` and ``runs/signoff.csv`` from run Z), with
``build/`` linked to an empty folder, an empty ``HOME``, and nothing pulled
into the checkout while it ran. The clone lay outside the project's folder,
beside a link to the locked files, so the lock check ran. It ended:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 5 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sra_stage: 31 passed; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Ended
     - Minutes
   * - Synthesis to detailed placement
     - 03:13
     - 12
   * - Clock tree
     - 03:16
     - 3
   * - Global route
     - 03:34
     - 18
   * - Detailed route
     - 04:31
     - 57
   * - ECO stage (300 nets routed again in 1163 s)
     - 04:56
     - 25
   * - Fill, final report, GDS
     - 05:02
     - 6
   * - Hand-off views
     - 05:17
     - 15
   * - Sign-off
     - 05:38
     - 21
   * - Own checks
     - 05:58
     - 20

Run AA repeated run Z exactly: its final netlist (``6_final.v``) and DEF are
byte-equal to run Z's, every view that it built is byte-equal to
``views/1.2``, its ECO stage printed the same lines, and every figure of its
sign-off report equals run Z's but the bench's simulation time. Its own
checks all passed, as run Z's did (the latency match on RTL and netlist, the
16 chains, the reset X check, SLVT, outline, abstract, timing models, the
register file clock check at each corner with its bypassed gate refused, the
power breakdown with its broken tables refused, and the kit), and ``make
signoff`` exited 0. The figures of release 1.2 are therefore run Z's (above):
setup +11.6 ps at SS, hold +7.9 ps at FF in ``func`` and ``shift``, power
118.78 mW, IR drop 0.99%, 44,871 placed cells.
