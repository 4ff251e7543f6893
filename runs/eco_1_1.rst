Release 1.1 ECO on run T's layout
=================================

Release 1.1 adds ``SCAN_PROGRESS`` by a functional ECO on release 1.0's final
database. ``eco/scan_progress.tcl`` adds the gates by netlist edits, places
them in the free sites beside their loads with every old cell locked, and
routes the nets that the change touches, letting the router move the
neighbours that stand in their way. The trials below ran it on run T's
``6_final.odb`` (commit ``cac661d``), which is byte-equal to run R's, and run
U is the ECO and sign-off of commit ``3cf1ab1`` on that database.

The change
----------

The read mux of the slave gains the new offset, and the scan engine's issue
counters (``scan.pipes[p].issued[7:0]``, registers of release 1.0) are brought
to it, so no flop is added. The registers keep the value on D and give it
inverted on QN (each read-data port is driven by an inverter on QN), which
the script checks on every read-data register before it edits.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Gates
     - Cells
     - Function
   * - Offset decode and read accept
     - 4
     - ``NOR3``, ``INV``, ``AND4`` on ``cfg_araddr[7:2]``, and ``AND3`` of
       ``cfg_arvalid``, ``rst_cfg_n`` and QN of ``r_valid``
   * - Response
     - 2
     - ``NAND2`` of the two and ``AND2`` into D of ``cfg_rresp[1]``, so
       that the offset answers OKAY
   * - Selects
     - 4
     - One ``AND3`` per byte with ``rst_core_n``, beside the byte's read
       data registers
   * - Counter bits
     - 40
     - ``INVx1`` beside each counter bit, and a ``BUFx4`` beside it where the
       wire to the slave is longer than 90 um (the eight bits of pipe 3)
   * - Read data
     - 32
     - ``AO21`` into D of each ``cfg_rdata`` register

That is 82 cells and 82 new nets on run T's layout. The existing nets that
gain or lose a pin are the 32 counter outputs, the 32 old read-data D nets,
the old D net of ``cfg_rresp[1]``, the six address nets, ``cfg_arvalid``,
``rst_cfg_n``, QN of ``r_valid`` and one net of the ``rst_core_n`` tree: 75.
So 157 nets are routed again, and one more for the pin below.

The first placement of the gates put the per-pipe select beside the counters
and a ``NOR2``/``OR2`` pair on each bit. The flow's final report of that
layout (trial 5) missed setup by 192 ps at SS: the core reset enters with
375 ps of its budget gone, and the select's wire to pipe 3's counters and
the wire back each took about 100 ps at a slew over 300 ps. The select moved
beside the read data registers. With an ``INVx3`` on each counter bit (trial
10) the scan engine's own path from ``scan.pipes[1].issued[0]`` to
``pipes[1].update.bank_read_enable[2]`` missed by 3.6 ps, since the counter's
QN carried the larger load, while the ``INVx3`` slew reached 180 ps over pipe
3's 130 um. The final gates give each counter bit an ``INVx1`` and drive only
the long wires with a buffer.

Routing only the touched nets
-----------------------------

Release 1.0's ECO stage routes every signal net again, because on run K's
routed database the router's first pass over the old wires reported 868,000
violations when only the touched nets' wires had been removed. These trials
looked for the cause on run T's final database (4 to 12 threads):

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Trial
     - Setup
     - Result
   * - C
     - No edit. New global route (``-start_incremental`` and
       ``-end_incremental``), 72 nets' wires removed, fill in place, every
       net keeps its guides
     - Stopped at 20% of the first pass: ``[ERROR DRT-1231] Pin
       pipes\[3\].update.r5_value\[44\]$_DFF_P_/SE does not have access
       point``, a net that was not touched
   * - D
     - No edit. Release 1.0's guides, fill taken out, 72 nets' wires
       removed
     - The same DRT-1231 at 20%
   * - 3
     - The ECO, fill taken out, only the touched nets keep guides
     - The same DRT-1231 at 20%
   * - 4
     - As 3, with the scan-enable net of that pin (``net11693``) routed again
     - First pass ended with 928 markers, 202 after three passes; stopped
   * - E
     - No edit. Release 1.0's guides on every net, fill taken out, 72 nets
       and ``net11693`` without wires, one pass
     - 264 markers after the first pass
   * - 5
     - As 4, three passes, with a marker report after each
     - 202 markers left, 5 of them shorts on the change
   * - 6
     - As 5 with the final gates, 16 passes
     - 220 markers after three passes, among them 16 shorts on M2; stopped
   * - 9
     - As 6, with the clock roots' non-default rule taken off for the route
     - 766 markers after the first pass, none of them spacing on M1; stopped
   * - 10
     - As 9, every net keeping its guides
     - 719 markers after the first pass, 2 after the second, none after the
       third: clean in 12 minutes at 8 threads

So neither the fill, nor the guides of untouched nets, nor a new global
route gave the explosion of run K here: the first pass ended with a few
hundred markers in every case. Run K's trials differed in that they resized
cells and ran on ``5_2_route.odb``, before fill and threshold swaps, and
their cause was not found. Three things did stand in the way:

* The router stops on a pin of an untouched net that has no access point
  (DRT-1231), with or without fill and guides, as the closing notes of the
  sign-off tool describe. Routing that pin's net again as well cures it.
  The ECO stage (``make eco1-layout``) does so by itself: it reads the pin
  from the router's error, adds its net and starts again, at most five times.
* About 200 markers lie on release 1.0's own wires in every pass: metal
  spacing on M1 and M2 between the supply rails and the clock roots, which
  route at double spacing (a non-default rule), at the pins where their
  segments taper. The router can mend none of them without moving the clock
  roots, so it runs all its passes on them, about two minutes each at first
  and up to eight later. Sign-off holds those nets to the LEF's spacing, and
  release 1.0 passed it. The router also writes every net with a non-default
  rule back without its tapers: in trial 5 that changed all 56 such nets,
  which the ECO never touched (their DEF differed by the ``TAPER`` keyword
  alone). The stage therefore takes the rule off those nets for the route,
  keeps their wires in detached copies, and puts both back afterwards, which
  gives their DEF text back byte for byte. It fails if the router changed
  the length of such a wire.
* With only the touched nets holding guides, shorts at the pins of the new
  cells and counters stayed (5 after four passes in trial 5, 16 after three
  in trial 6): the wires of untouched nets beside those pins can't move. With
  every net keeping its guides, the router moves such a neighbour and was
  clean after two passes (trial 10). It moved 21 untouched nets, all beside
  the read data registers and the counters: the QN nets of five read data
  registers, local nets of the read mux, two ``clk_cfg`` leaf nets and two
  scan-enable nets among them. This is the least routing that worked, and the
  stage routes so. Touched-only routing in the strict sense would need the
  untouched nets held as special nets in a session of their own, as the
  closing notes describe, which was not tried.

The stage runs at most 16 passes and fails if any marker of the router names
a new cell or a touched net.

Bounds of the change
--------------------

The goals of the release 1.1 sign-off configuration follow from the change.
With a buffer on every counter bit, the gates above come to at most 106
cells: 32 inverters, 32 buffers, 32 read data gates, four selects and six
for the decode and the response. None is removed, resized or moved. At most
291 nets are routed again: one new output for each of the 106 gates, the 75
existing nets above, at most four nets of pins without access point (the
stage makes at most five attempts), and at most one neighbour moved by the
router for each new gate. Trial 10, with 74 cells and no buffers, routed 171
again (150 and 21 neighbours).

Run U
-----

Run U took commit ``3cf1ab1`` on run T's final database at 8 threads. The
ECO stage ran as its own second attempt, with the scan-enable pin of the
first attempt already listed, and took 16 minutes; ``make eco1-final
eco1-handoff eco1-views eco1-report``, ``signoff run
signoff/sra_stage_eco1.toml --record`` and ``make own-signoff-eco1``
followed. The router needed five passes:

::

   eco: added 82 cells and 82 nets
   eco: net net11693 of pin pipes\[3\].update.r5_value\[44\]$_DFF_P_/SE is routed again
   eco: routing 158 nets again
   eco: set aside the wires of 56 nets with a non-default rule
   [INFO DRT-0199]   Number of violations = 664.     (first pass, then 64, 56, 1, 1, 0)
   eco: 0 router markers on the change, 0 on the start layout's own wires
   eco: put back 67068 fill cells, 101 gave way to new cells
   ...
   SIGNOFF PASS sra_stage_eco1: 31 passed; not applicable: antenna, levels, record

.. image:: eco_cells_u.png
   :width: 600
   :alt: Run U's layout with the ECO's 82 cells in red: a cluster at the slave's read data registers at the south edge, and small groups beside each pipe's scan counters

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Release 1.0, run T
     - Release 1.1, run U
   * - Setup at SS, worst
     - +7.3 ps, ``snap_tready`` to a FIFO read pointer
     - +3.1 ps, ``rst_core_n`` to ``pipes[3].update.bank_write_enable[0]``
   * - Hold at FF, worst (``func`` and ``shift``)
     - +5.5 ps, into ``banks[3]``'s write data
     - +5.4 ps, the same path
   * - Port registers from the mean arrival (SS)
     - 28.9 ps
     - 30.2 ps
   * - Worst slew
     - 293.9 ps
     - 292.8 ps
   * - IR drop on VSS, power
     - 1.34%, 237.2 mW
     - 1.34%, 237.2 mW
   * - Wire length
     - 593,810 um
     - 596,463 um
   * - Cells added, nets routed again
     -
     - 82, 172 (158 touched and 14 neighbours)

The worst setup path now starts at ``rst_core_n``: the new register takes
the core reset from the first net of its buffer tree, the one nearest the
slave, and the extra load and wire slowed the whole tree's start by about
4 ps. The scan engine's path from ``scan.pipes[1].issued[0]``, which missed
by 3.6 ps in the flow's report of trial 10, met with the ``INVx1``. The
timing models of release 1.1 differ from release 1.0's most at the inputs
that the new gates load or that end at the read data registers
(``cfg_araddr`` setup by up to 35.7 ps, ``cfg_arvalid`` by 30.3 ps and
``rst_core_n`` hold against ``clk_cfg`` by 95.9 ps at SS), by up to 29 ps at
the other AXI4-Lite inputs, whose ``clk_cfg`` leaf nets the router moved,
and by about 3.5 ps on every ``clk_core`` arc, since new wires now run beside
the clock roots at the LEF's spacing. The abstract and pin order are
byte-equal to release 1.0's.

Every own check passed on the ECO's final netlist: the latency match (33,397
responses, no difference, RTL and netlist), the scan shift through 16 chains
of 498 or 499 flops, the reset X check on RTL and netlist, SLVT 3.9% of
49,259 cells, the outline (final utilization 55.62%), the kit check, the
abstract check, and the model check (every arc within 1 ps or 1%).

What was not run or not checked:

* Run U is not the release run. Its ECO stage ran outside ``make`` with the
  access pin listed by hand, and it used run T's database rather than one
  rebuilt from the same commit. ``make eco1-layout`` from the same commit on
  the same database later ran the stage as ``make`` does: its first attempt
  stopped on the same DRT-1231 pin, its second was clean, and its
  ``6_1_fill.odb`` is byte-equal to run U's (17 minutes at 8 threads).
* The bounds of the goals rest on the change's size. The neighbours that the
  router moves can't be derived, so one per new gate is allowed.
* No check of the stage tells a rewrite of a clock root's wire from a move:
  the wires are put back as they were, and sign-off's routing check judged
  the result.
