Release runs (runs R, S and T)
==============================

Repeatable placement
--------------------

Runs P and Q had equal netlists and equal globally placed and resized
databases (every instance at the same place, in the same order), yet their
detailed placement differed from the first legalisation on (19,401 against
19,402 um of displacement). Legalising run Q's database three times, each
in a session of its own, gave the same result every time, and run P's gave
its own figure again, so the detailed placer itself repeats. A binary comparison of the two resized databases showed that
they differed only in the member lists of the two pass-through fence groups.
The fence script had sorted the flops' handles, whose text follows the heap
address of each instance, so the groups' member order changed from run to
run, and the legaliser takes a fenced group's cells in that order.

Commit ``822006b`` sorts the flops by name. Four sessions of the fence script
on one floorplan gave the same member order, where two sessions of the old
script gave two orders.

Runs R and S
------------

Runs R and S are two whole ``make signoff`` runs of commit ``822006b``, each
from a fresh clone with ``build/`` linked to an empty folder, at 8 threads,
started together. Each took 117 minutes to GDS and 8 more for the hand-off
views. Their DEF files, written from the databases of global placement,
detailed placement, the tree, global route, detailed route and the final
stage, are equal apart from their header lines (the routed ones byte for
byte), and so are their netlist, abstract, timing
models and pin order. Only the GDS files differ, in their time stamps.

Both runs ended:

::

   SIGNOFF PASS sra_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run R's make was stopped by hand during its own checks, after its sign-off
had passed. Its SLVT share, outline and model checks were then run in its
checkout (``make final-checks``, ``make model-check``) and passed, and
``runs/signoff.csv`` was recorded from it (``signoff run
signoff/sra_stage.toml -j 8 --record``). Run R's hand-off views are
committed in ``views/`` (commit ``cac661d``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ECO step in run R (flow's extraction)
     - Setup (``func``)
     - Hold, slew
   * - Routed
     - -21.4 ps
     - +1.5 ps, 40 pins
   * - Sized (70 drivers, no split), 297 cells added
     - +2.8 ps
     - +10.0 ps
   * - Routed again
     - -21.6 ps
     - +6.2 ps, 0 pins
   * - Threshold swaps (26 cells, 28 taken back)
     - +8.0 ps
     - +5.5 ps, 0 pins

Sign-off's figures of run R: setup +7.3 ps at SS (``snap_tready`` to
``scan.pipes[3].fifo.read_pointer[0]``), hold +5.5 ps at FF in both modes
(``pipes[3].update.bank_write_data[42]`` to the write data of
``pipes[3].banks[3].memory.macro``), clock slew 33.5 ps at TT, port
registers within 28.9 ps of the mean, worst slew 293.9 ps against 320, IR drop
1.22% on VDD and 1.34% (9.39 mV) on VSS, power 237.2 mW, 49,177 placed cells,
SLVT 3.9%, 55.59% utilization, DRC and LVS clean.

The model check of run R passed, with every arc within 0.45 ps of flat
timing (``dma_out_data[202]`` at SS).

Run T, the release run
----------------------

Run T is a whole ``make signoff SIGNOFF_FLAGS=--release`` from a fresh
clone of commit ``cac661d`` (run R's views committed, with their
``[[rebuilt]]`` entries), with ``build/`` linked to an empty folder, at 8
threads, alone on the machine. Commit ``3a09e92`` (run R's figures in
``runs/signoff.csv``) was pulled into its checkout while its flow ran, before
its sign-off step. It took 119 minutes to GDS, 9 for the hand-off views and
15 for the sign-off:

::

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sra_stage: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` found the abstract and the pin order equal to the committed ones,
and 0 entries of the three Liberty models different. The flow's ECO log of
run T is line for line that of run R, its final DEF (written from
``6_final.odb``) and final netlist are byte-equal to run R's, and its views
are byte-equal to the committed ones. Of the 100 figures in sign-off's
report, only the bench's simulation time differs between runs R and T
(9.55 against 9.54 s).

The own checks of ``make signoff`` then took 11 minutes, and every one
passed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Run T
   * - Latency match, RTL and final netlist
     - 33,397 responses, 30 writes, 24 reads, 3 packets, 737 beats,
       0 differences on each
   * - Scan shift, final netlist
     - 16 chains of 498 or 499 flops, 1,126 shift cycles, 0 errors
   * - Reset X check, RTL and final netlist
     - 29,097 samples, 0 unknown on each
   * - SLVT share
     - 3.9% of 49,177 cells (limit 32%)
   * - Outline
     - 49.85% starting and 55.59% final utilization, aspect 1.295
   * - Abstract
     - pass
   * - Timing models against flat timing
     - every arc within 1 ps or 1%, worst 0.45 ps
   * - Kit and netlist
     - 24 ``fakeregfile_64x64``, no withdrawn macro

The picture ``route_192_r.png`` is ``flow/scripts/save_layout.py`` on run
R's ``6_final.def`` without the ``wires`` argument, as ``make final-report``
now writes it to ``final_floorplan.png``.
