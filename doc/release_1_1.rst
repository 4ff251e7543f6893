Stateful counter stage: release 1.1
===================================

Release 1.1 of ``sra_stage`` adds the read-only register ``SCAN_PROGRESS``
at offset 0x18, so that a snapshot driver can tell a stalled scan from a slow
one (Stateful counter stage: interface, Registers and Scan progress). It is
a functional ECO on release 1.0's final layout. Release 1.0's RTL, flow and
views stay as they are, and ``make`` still rebuilds release 1.0 exactly.

Release 1.1 is signed off. Its release run, run V, is a whole ``make
signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit ``4c9d61d``,
which rebuilt release 1.0 to GDS, applied the ECO to it and signed off both
(see the run record Release run of release 1.1). It ended:

::

   SIGNOFF PASS sra_stage: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sra_stage_eco1: 32 passed; not applicable: antenna, levels

Every own check passed on both final netlists, and every view that the run
built is byte-equal to the committed one. Run V repeated run U's ECO
exactly (equal final netlist and DEF), so the figures below, which run U
gave first, are run V's as well.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit or goal
     - Runs U and V
   * - Cells added, removed, resized, moved
     - at most 106, 0, 0, 0
     - 82, 0, 0, 0
   * - Nets routed again
     - at most 291
     - 172
   * - Setup at SS
     - 0 ps
     - +3.1 ps
   * - Hold at FF, ``func`` and ``shift``
     - 5 ps
     - +5.4 ps
   * - Port registers from the mean arrival
     - 47 ps
     - 30.2 ps
   * - Slew
     - 320 ps
     - 292.8 ps
   * - Static IR drop on VSS, power at TT
     - 2%
     - 1.34%, 237.2 mW
   * - Abstract and pin order against release 1.0's
     - equal
     - byte-equal
   * - Timing models against flat timing
     - 1 ps or 1%
     - within 0.45 ps

What changes
------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Part
     - Change
   * - ``eco/rtl.patch``
     - The slave decodes offset 0x18 and returns the scan engine's four issue
       counters, and zero while ``rst_core_n`` is low
   * - ``eco/tb.patch``, ``eco/model.patch``
     - The bench's ``progress`` test and the scoreboard's model of the
       register, and the reference model's register with reads of it in the
       latency match's schedule
   * - ``eco/scan_progress.tcl``
     - The ECO on release 1.0's ``6_final.odb``: 82 cells by netlist edits,
       placed beside their loads with every old cell locked, and the touched
       nets routed again
   * - ``signoff/sra_stage_eco1.toml``
     - The release 1.1 sign-off: the same limits, a ``[frozen]`` table on
       release 1.0's final database, goals for the size and timing of the
       change, six mutants of the changed logic, and ``[[rebuilt]]`` on
       ``views/1.1/``
   * - ``views/1.1/``
     - Abstract, timing models at SS, TT and FF, and pin order of release 1.1
   * - ``views/``
     - Release 1.0's views, re-issued with early output arcs (below)

``make eco-source`` applies the patches to a copy of release 1.0's sources in
``build/eco1/src``, and the copy is what release 1.1's bench, mutants,
coverage, resynthesis and own checks run on. ``make signoff`` builds release
1.0 to GDS with its views, then runs release 1.0's sign-off beside release
1.1's ECO, hand-off views and sign-off.

Views of release 1.0, re-issued
-------------------------------

The timing models had one clock-to-output per output, the latest arrival, so
a top level that timed hold at the block's outputs with them was judged on an
output up to 84.6 ps (SS) and 44.6 ps (FF) later than flat timing gave. Each
output arc now comes with a copy that holds the earliest arrival and slew,
marked by a mode of its own, and the model check compares both with flat
timing. This changed the hand-off script, so release 1.0's views were
re-issued from run T's database with the layout unchanged: the abstract and
pin order are byte-equal, and the Liberty files differ only by the early
arcs.

Known weaknesses
----------------

* The ECO lets the router move untouched neighbours (14 nets in run U), and
  routes beside the clock roots at the LEF's spacing rather than their
  double-spacing rule.
* The new register takes the core reset from the first net of its buffer
  tree, which cost the worst setup path about 4 ps (+3.1 ps left).
