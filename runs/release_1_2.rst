Release 1.2: gated register file clocks, runs W and X
=====================================================

Release 1.2 reimplements release 1.1's function for power. Each register
file's ``rclk`` and ``wclk`` has its own clock gate, the register files are
clocked ahead of their registers, and hold repair may use the kit's delay
cells. Run W is the first whole ``make signoff`` of it, at 8 threads, from
commit ``f0b8af1`` for the flow (GDS) and ``68bc2df`` for the sign-off and
own checks, which changed no flow input. It is a development run: its pins
differ from release 1.1's, so it can't be released (see below). Run X
started from commit ``8e1c419`` with the pins fixed and was not finished in
its session.

Power
-----

``scripts/power_breakdown.py`` on each run's sign-off folder, at TT on the
bench's workload. Release 1.1's breakdown is in its own record (Power of
release 1.1 by part).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Part (mW)
     - Run V (release 1.1)
     - Run W
   * - Register file clock pins
     - 136.925
     - 20.730
   * - Register files' control pins, read data, leakage
     - 3.326
     - 3.322
   * - Specification's 2.5 mW a register file
     - 60.000
     - 60.000
   * - Clock tree (gates included)
     - 9.452
     - 9.070
   * - Registers
     - 12.266
     - 12.316
   * - Hold buffers
     - 1.979
     - 0.553
   * - Other logic
     - 13.259
     - 12.850
   * - Block (``power_mw``)
     - 237.2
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
   :widths: 40 20 20

   * - Count
     - Release 1.0 (run V)
     - Run W
   * - Hold cells in the final netlist
     - 5,963
     - 2,502
   * - By the flow's lines (tree, global route, ECO)
     - 5,151 (5,095, none printed, 56)
     - 2,203 (2,121, 1, 81)
   * - Feeding register file inputs
     - 309
     - 0
   * - Feeding scan inputs (``SI``)
     - 2,179
     - 1,380
   * - Feeding data inputs of flops
     - 2,485
     - 960
   * - Feeding logic inputs and scan enables
     - 996
     - 162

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
