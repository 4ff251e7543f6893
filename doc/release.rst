Stateful counter stage: release 1.0
===================================

Release 1.0 of ``sra_stage`` is signed off. Its build inputs are those of
commit ``3a09e92``: the commits after it change only documents, run records,
the README and the pictures of ``make final-report``. The release run, run
T, ended ``SIGNOFF PASS`` with the release bars.

What the release contains
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Part
     - Contents
   * - ``rtl/``
     - The design, frozen at commit ``124e341``
   * - ``tb/``, ``model/``
     - The testbench with its reference model, the register file's
       simulation model and the latency reference model
   * - ``formal/``
     - Murphi models of the command and pipe protocols
   * - ``flow/``
     - Constraints, floorplan, clock tree, ECO and hand-off scripts, run by
       ``make final`` and ``make handoff``
   * - ``views/``
     - The abstract (``sra_stage.lef``), the timing models at SS, TT and FF
       (``sra_stage_slow.lib``, ``sra_stage_typical.lib``,
       ``sra_stage_fast.lib``) and the pin order (``sra_stage_pins.csv``),
       as built by the release run
   * - ``signoff/``
     - The sign-off configuration and the locked limits of the
       specification
   * - ``doc/``
     - The specification, the interface, the design review, the integration
       guide, the rebank plan and these notes
   * - ``runs/``
     - The record of every flow run, the layout pictures and the recorded
       sign-off figures

The GDS, the final netlist, the SPEF files and the SDC by mode are not
committed. ``make signoff`` rebuilds them into ``build/handoff`` from a clean
checkout, and sign-off holds the committed views equal to the ones that it
builds (``[[rebuilt]]``).

Release run
-----------

Run T is a whole ``make signoff SIGNOFF_FLAGS=--release`` from a fresh
clone of commit ``cac661d``, with ``build/`` linked to an empty folder, at 8
threads. Commit ``3a09e92``, which records run R's sign-off figures in
``runs/signoff.csv`` and changes no build input, was pulled into its checkout
before its sign-off step. It took 119 minutes to GDS, 9 for the hand-off
views, 15 for the sign-off and 11 for the own checks:

::

   SIGNOFF PASS sra_stage: 30 passed; not applicable: frozen, antenna, levels, faults

Its final DEF, netlist and views are byte-equal to run R's, and its sign-off
figures are equal to run R's, so the figures below are both runs'.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Release run
   * - Setup, ``clk_core`` at SS
     - 0 ps
     - +7.3 ps
   * - Hold, every corner, ``func`` and ``shift``
     - 0 ps (5 ps kept)
     - +5.5 ps at FF
   * - Port registers from the mean arrival
     - 47 ps
     - 28.9 ps
   * - Clock slew at TT
     - 60 ps
     - 33.5 ps
   * - Slew
     - 320 ps
     - 293.9 ps
   * - Static IR drop, VDD and VSS
     - 2%
     - 1.22%, 1.34%
   * - Power at TT, sustained workload
     -
     - 237.2 mW
   * - Die area
     - 23,809 um2
     - 23,808.6 um2
   * - SLVT share
     - 32%
     - 3.9% of 49,177 cells
   * - Update latency, netlist against the model
     - 6 cycles, identical
     - identical on 33,397 responses
   * - Routing, DRC, LVS
     - clean
     - clean
   * - Views against the ones just built
     - equal
     - byte-equal

Changes since run Q
-------------------

* The pass-through fences list their flops in name order. They had listed
  them in the order of their handles' text, which follows the heap address,
  so the detailed placer legalised the same global placement differently
  from run to run. Three whole runs of this flow, runs R and S side by side
  and run T later, gave equal layouts.
* The committed views and their ``[[rebuilt]]`` entries are new.
* ``make signoff SIGNOFF_FLAGS=--release`` runs the release sign-off in the
  same make.

Views re-issued
---------------

The views in ``views/`` were re-issued after the release, with the layout
unchanged. Each timing model now gives every output arc twice, the latest
arrival and a copy with the earliest arrival and slew under a mode of its
own, so that a hold check at the top level is no longer judged on the latest
arrival. They were written from run T's database by the changed hand-off
script: the abstract and pin order are byte-equal to the release run's, the
Liberty files differ only by the early arcs, and the model check put every
late arc within 0.45 ps and every early arc within 0.35 ps of flat timing.

What is open
------------

Nothing is on the pending list, and no target is missed. These weaknesses
are known and left as they are:

* Hold has 5.5 ps at FF, just over the flow's 5 ps floor, and hold at the
  update inputs has 4.9 ps with an ideal edge at the pins (see Stateful
  counter stage: integration notes, Timing models).
* The ECO routes every signal net again when it sizes, which moved setup
  from +2.8 to -21.6 ps in run R before the threshold swaps mended it. Each
  sizing round costs a whole detailed route.
* The router can leave a routing-rule marker that its own count misses (run
  O). No check in the flow catches it before sign-off.
* The timing models leave out the block's derates, its clock uncertainty
  and its internal paths between the two clocks, as the integration notes
  say. They gave only the latest clock-to-output until the views were
  re-issued.
* Timing, power and IR drop that involve the register files rest on their
  typical-only view.
* The 768 copy-B valid tags can't be observed when they are set too often,
  so a mutant that sets them more often is equivalent.
