Stateful counter stage: integration notes
=========================================

``sra_stage`` is a flat hard macro of 174.96 by 136.08 um on ASAP7, with
1,852 signal pins on its four edges and its supplies on M9. It runs on two
clocks, ``clk_core`` at 943 ps and ``clk_cfg`` at twice that period, and holds
its 24 register files inside. You place eight of them in the packet
pipeline, each passing the host-DMA completion bus from its west edge to its
east edge. The behaviour at the ports is given in Stateful counter stage:
interface, and the design in Stateful counter stage: specification.

The figures quoted below are from run Z, the layout of release 1.2, whose
views are committed in ``views/1.2``, where no other run is named. Run R is
the layout of release 1.0, whose views are in ``views/``, and run O an
earlier layout of the same RTL. Take exact figures from the views
themselves.

Release 1.1
-----------

Release 1.1 adds the read-only register ``SCAN_PROGRESS`` at offset 0x18
(see Stateful counter stage: interface, Scan progress), so that your
snapshot driver can tell a stalled scan from a slow one. It was made by an
ECO on release 1.0's layout, and nothing else changes for you:

* The ports, the pins, the outline, the abstract and the pin order are those
  of release 1.0. ``views/1.1/sra_stage.lef`` and
  ``views/1.1/sra_stage_pins.csv`` equal ``views/sra_stage.lef`` and
  ``views/sra_stage_pins.csv`` byte for byte.
* The timing models of release 1.1 are in ``views/1.1/``. Take those with the
  release 1.1 GDS. In run U they differ from release 1.0's most at the inputs
  that the new gates load or that end at the read data registers: setup of
  ``cfg_araddr`` by up to 35.7 ps and of ``cfg_arvalid`` by 30.3 ps, and the
  hold of ``rst_core_n`` against ``clk_cfg`` by 95.9 ps at SS. The other
  AXI4-Lite arcs moved by up to 29 ps and every ``clk_core`` arc by about
  3.5 ps. Time your top level again with the new models.
* A read of 0x18 now gets OKAY. In release 1.0 it got SLVERR, as an unmapped
  offset.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function that draws about half
the power. Each register file's clocks are gated by its own enables, and
the register files are clocked ahead of their registers (see Stateful
counter stage: specification, Register file clocks). For you:

* The ports, their behaviour and the registers are release 1.1's.
* The flow draws every pin as release 1.1's pin order gives it, and the
  abstract and the pin order in ``views/1.2`` are byte-equal to
  ``views/1.1``.
* The timing models in ``views/1.2`` are new. Take them with the release 1.2
  GDS and time your top level again.
* Two outputs are slow in the slow model at 10 fF: ``dma_out_data[117]``
  (332.9 ps) and ``dma_out_data[254]`` (310.6 ps). Put the receiving cell
  close to these pins, or a cell whose input limit allows the transition.
* In run Z, the layout of the release 1.2 views, the block drew 118.8 mW at
  TT on the bench's workload, against 237.2 mW for release 1.1, and dropped
  0.99% on its worse supply. Both figures rest on the register files'
  typical-only view and are estimates. That view charges every clock edge
  of a register file alike, so the saving is the view's. A register file
  that charged little for a disabled edge would save much less.

Views
-----

``make handoff`` writes every view from a final database into
``build/handoff``, and ``make views`` copies the three that are neither
netlist, layout nor parasitics into ``views/1.2`` after checking them. Each
copied file names its generator on its first line.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``sra_stage.gds``
     - Layout, with fill
   * - ``sra_stage.lef``
     - Abstract: signal pins, supply pins, obstructions (``views/1.2``)
   * - ``sra_stage_slow.lib``, ``sra_stage_typical.lib``,
       ``sra_stage_fast.lib``
     - Timing models at SS, TT and FF (``views/1.2``)
   * - ``sra_stage_pins.csv``
     - Side, layer and position of every pin and supply shape (``views/1.2``)
   * - ``sra_stage.v``
     - Final netlist, without taps and fill
   * - ``sra_stage_slow.spef``, ``sra_stage_typical.spef``,
       ``sra_stage_fast.spef``
     - Parasitics, identical at every corner (see Parasitics)
   * - ``sra_stage_func.sdc``, ``sra_stage_shift.sdc``
     - The block's constraints in each mode, as sign-off reads them

The constraints name the block's own registers as reference pins, so they
apply only to flat timing of the block, not to your top level.

Clocks
------

Drive ``clk_cfg`` from ``clk_core`` through a divide-by-two register outside
the block, so that every rising edge of ``clk_cfg`` coincides with a rising
edge of ``clk_core``. The block has no synchronizer between the two clocks,
and every path between them is timed as synchronous.

The arrivals at the ``clk_core`` and ``clk_cfg`` pins must stay within 25 ps
of each other at every corner. The block's constraints add those 25 ps to the
uncertainty of every path between the two clocks (55 ps for setup and 33 ps
for hold, against 30 and 8 ps within a clock). The timing models contain no
internal path, so your timing can't find a larger difference. Check it on
your clock tree report.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Clock pin
     - Period
     - Capacitance at SS
     - Latency at SS
     - Latency at TT
     - Latency at FF
   * - ``clk_core``
     - 943 ps
     - 13.2 fF
     - 174.1 to 265.9 ps
     - 133.3 to 207.2 ps
     - 110.2 to 174.8 ps
   * - ``clk_cfg``
     - 1,886 ps
     - 5.7 fF
     - 88.9 to 119.5 ps
     - 69.9 to 89.0 ps
     - 59.6 to 71.7 ps

The latency runs from the pin to the block's clock sinks for a rising edge,
as run Z's models give it. The trees of the two clocks are balanced apart, and the difference
between their latencies is the block's own and part of its sign-off. In
``shift`` both clocks run at 10 ns.

Resets
------

Both resets are synchronous and active low. Hold ``rst_core_n`` low for at
least four ``clk_core`` edges and ``rst_cfg_n`` for at least two ``clk_cfg``
edges. You can assert either reset alone, at any time, or both together.
``rst_core_n`` is timed on ``clk_core`` and ``rst_cfg_n`` on ``clk_cfg``,
each with a budget of 375 ps outside the block.

The snapshot receiver (the telemetry DMA) must be reset by ``rst_core_n``
too, and must drop a packet that is open when the reset comes. A core reset
ends an open packet without ``snap_tlast`` and withdraws a beat that may be
waiting for ``snap_tready``, which AXI4-Stream allows only during the
receiver's own reset.

``rst_cfg_n`` reaches five outputs through logic alone: ``cfg_awready``,
``cfg_wready``, ``cfg_arready``, ``cfg_bvalid`` and ``cfg_rvalid`` are low
while it is low. The models carry these paths as combinational arcs (212 to
283 ps at SS with 10 fF).

The pass-through registers have no reset and keep passing the neighboring
stage's completions while the stage is in reset.

Pins
----

Signal pins are on M4 and M6 at the west and east edges and on M5 and M7 at
the north and south edges. The pin order file gives every pin's side, layer,
and position along its edge from the west or south end.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Side
     - Layers
     - Pins
   * - North
     - M5, M7
     - ``upd<p>_*`` and ``rsp<p>_*``, 432 pins grouped by pipe, pipes 0 to 3
       from west to east
   * - West
     - M4, M6
     - ``dma_in_*``, 577 pins
   * - East
     - M4, M6
     - ``dma_out_*``, 577 pins, each at the height and on the layer of the
       same bit of ``dma_in_*``
   * - South
     - M5, M7
     - ``cfg_*`` on the west half and ``snap_*`` on the east half. In the
       middle, on M5: ``clk_core``, ``clk_cfg``, ``rst_core_n``,
       ``rst_cfg_n`` and ``scan_en``. ``scan_in[k]`` and ``scan_out[k]`` are
       spread along the edge in chain order. 266 pins.

Port budgets
------------

The block was signed off against the budgets below. Each is the delay
outside the block, counted from the mean clock arrival at the block's
registers, with every input driven by ``BUFx4_ASAP7_75t_L`` and every output
loaded with 10 fF. Every minimum delay is 0 ps. The limits and the driver and
load are the specification's.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Ports
     - Clock
     - Input
     - Output
     - Left inside
   * - ``upd<p>_*``, ``rsp<p>_*``
     - ``clk_core``
     - 375 ps
     - 375 ps
     - 538 ps
   * - ``dma_in_*``, ``dma_out_*``
     - ``clk_core``
     - 515 ps
     - 470 ps
     - 398 ps, 443 ps
   * - ``snap_*``
     - ``clk_core``
     - 425 ps
     - 425 ps
     - 488 ps
   * - ``cfg_*``
     - ``clk_cfg``
     - 945 ps
     - 945 ps
     - 911 ps
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - 375 ps
     -
     -
   * - ``rst_core_n``, ``scan_en``, ``scan_in*``, ``scan_out*``
     - ``clk_core``
     - 375 ps
     - 375 ps
     -

The time left inside is the period less the budget and 30 ps of setup
uncertainty. In ``shift`` every port has 4 ns of the 10 ns period.

The mean arrival at the port registers includes the delay of the
``BUFx4_ASAP7_75t_L`` that drives each clock pin in the block's constraints,
about 24 ps on ``clk_core`` at SS, and lies within the latency range that the
models give for the clock pin (see Clocks). Your timing uses the models, whose
arcs count from the clock pins, so you need the mean arrival only to compare
with the budgets.

Pass-through
------------

``dma_out_data``, ``dma_out_side`` and ``dma_out_valid`` equal
``dma_in_data``, ``dma_in_side`` and ``dma_in_valid`` as sampled two
``clk_core`` edges earlier. Stage 1 stands in a 6 um column along the west
edge, by the ``dma_in_*`` pins, and stage 2 in a column along the east edge,
by the ``dma_out_*`` pins. Bit *i* of both buses is at one height on one
layer, so stages that abut line their buses up with no routing between them.

Between two stages the budgets leave 72 ps. The upstream stage's output is at
its pin 443 ps after its mean clock arrival, and the downstream stage accepts
it up to 515 ps after its own. The wire and the difference between the two
stages' clock arrivals must fit in those 72 ps. For hold, the downstream
stage's mean arrival may be at most 8 ps later than the upstream stage's, plus
the delay of the wire between them.

Timing models
-------------

Each model is written at one corner, in a session of its own, from the
block's ``func`` constraints without the input driver and the output load.
``scan_en`` is left free, so that the scan ports keep their arcs. A model
holds, for every port, the setup and hold of each input against its clock
pin, the clock-to-output of each output as a table over its load, the five
combinational arcs from ``rst_cfg_n``, and the latency range of each clock
pin. The clock-to-output tables hold the block's own arrival and slew at the
pin, so the wire inside the block from the output buffer to the pin is in
them.

Every output arc comes twice: the latest arrival, and a copy with the
earliest arrival and slew, marked ``mode(arrival, "early")`` under the
cell's ``mode_definition(arrival)``. With no mode set, your timer keeps both
arcs, so setup at your receivers uses the later and hold the earlier, and no
hold check at your top level is more optimistic than flat timing of the
block. Leave the mode unset. The early arcs came in with the views re-issued
for release 1.0 (see the release notes), and the layout did not change.

The figures below are the worst of each group in run Z's models. Setup and
hold count from the rising edge at the clock pin, and a negative setup means
that the data may arrive after that edge. Clock-to-output is at 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Ports
     - Setup SS
     - Hold SS
     - Output SS
     - Setup FF
     - Hold FF
     - Output FF
   * - ``upd<p>_*``
     - 16.7 ps
     - 195.9 ps
     -
     - -30.1 ps
     - 118.1 ps
     -
   * - ``rsp<p>_*``
     -
     -
     - 437.4 ps
     -
     -
     - 256.5 ps
   * - ``dma_in_*``
     - 55.3 ps
     - 194.1 ps
     -
     - 27.8 ps
     - 121.3 ps
     -
   * - ``dma_out_*``
     -
     -
     - 580.0 ps
     -
     -
     - 346.3 ps
   * - ``snap_*``
     - 177.2 ps
     - 179.8 ps
     - 469.5 ps
     - 105.3 ps
     - 119.2 ps
     - 267.3 ps
   * - ``cfg_*``
     - 455.2 ps
     - 37.6 ps
     - 378.1 ps
     - 223.4 ps
     - 32.7 ps
     - 221.7 ps
   * - ``rst_core_n``, ``rst_cfg_n``
     - 508.2 ps
     - 155.7 ps
     -
     - 263.9 ps
     - 113.7 ps
     -
   * - ``scan_*``
     - 254.5 ps
     - 199.4 ps
     - 496.4 ps
     - 205.7 ps
     - 121.4 ps
     - 290.0 ps

The models leave out the following, and you must cover each in your own
timing:

* The block's 5% derates. Your derates on the block's instance must stand in
  for them. With those derates, flat timing of run R lay above its models by
  6 to 32 ps at SS and 4 to 20 ps at FF, depending on the group and the
  check. This was not measured on run Z.
* Clock uncertainty. Apply your own, as for any cell.
* The paths inside the block, in particular those between ``clk_core`` and
  ``clk_cfg``. The 25 ps limit between the two clock pins is therefore a rule
  that you must check yourself (see Clocks).
* The early derate on the block's outputs. The early arcs hold flat timing
  without derates, so with the block's own 5% early derate the earliest
  output at sign-off came up to 29.7 ps (SS) and 17.3 ps (FF) before the
  early clock-to-output in run R's layout, and up to 9.8 ps and 5.3 ps before
  an early combinational arc. This was not measured on run Z. Your early
  derate must cover that.
* Slew at the inputs and the clock pins. Setup and hold are single values,
  found with an ideal edge at the pins.

Hold at the update inputs has only a few ps at FF. In run R the worst was
+11.0 ps (``upd0_operand[24]`` into R1) with the ``BUFx4_ASAP7_75t_L`` of the
block's constraints driving the pins, and +4.9 ps (``upd2_op[0]``) with an
ideal edge at the clock and data pins, against the budget's minimum delay of
0 ps (flat timing of the final database with the ``func`` constraints, with
and without ``set_driving_cell``). In run O, an earlier layout, the ideal
edge missed by 0.8 ps. Neither figure was measured on run Z. The model's hold
arc gives the requirement at the pin,
so time hold at the update inputs with your real drivers.

``make model-check`` compares the slow and fast models with flat timing of
the same database at SS and FF, port by port, and fails on any arc that
differs by more than 1 ps or 1% of the flat figure. It passed on run Z's
layout. The flat timing reads the SPEF and the ``func`` constraints as
sign-off does, with the input driver left out and the derates taken off, as
they are in the models. The two then differ
only by the interpolation of the load tables and by rounding, which stay well
under 1 ps. The faults that the check is there to find move the arcs by 20 ps
or more (the driver or the load counted into the arcs, or a fast model with
slow delays). It compares the early arcs with flat timing's earliest
arrivals in the same way. On run R's layout with the re-issued views, the
largest difference was 0.45 ps on a late arc (``dma_out_data[202]`` at SS)
and 0.35 ps on an early one (``dma_out_data[78]`` at SS). ``scan_en`` is
held low in ``func``, so its arcs are not compared. Propagate your clocks
when you time the block: with an ideal clock, a clock-to-output lacks the
block's clock latency (up to 89 ps of ``clk_cfg`` at TT).

Power
-----

The block's supply pins are ``VDD`` and ``VSS``, each 16 vertical straps on
M9, 1.6 um wide at a pitch of 10.8 um, over the core from y = 2.15 to
133.93 um. The abstract also gives the 12 horizontal M8 straps of each net,
1.6 um wide, as shapes of the same pins, so that you keep your M8 off them or
connect to them. M8 and M9 carry power only. Signals use M1 to M7, which the
abstract obstructs over the whole block.

The specification allows a static IR drop of 2% of the supply inside the
block, on ``VDD`` and on ``VSS``, measured from ideal supplies at the M9
pins. Your grid must deliver the supply to those pins within the rest of the
chip's budget. In run Z the block drew 118.8 mW at TT under the bench's
sustained workload and dropped 0.99% (6.96 mV) on its worse supply. The
register files' 84 mW of that comes only from their view, so both figures
are estimates.

Register files
--------------

The 24 ``fakeregfile_64x64`` register files have a typical view only. The
block's sign-off times them with that view at every corner, with derates of
10% instead of 5%. No path from an input or to an output passes through a
register file, so the timing models don't rest on that view. The block's
internal timing does, through the read cycle (218 ps of output delay) and the
macros' input pins, and so do the power and IR drop above. Those figures are
estimates.

Parasitics
----------

The kit has one set of RC rules, so the slow, typical and fast SPEF files
are identical apart from their date, and so was the extraction at every
corner of run R's sign-off (109.3 pF of wire). Use any of them at every
corner. The spread between your slow and fast timing of the block's wires
comes from the cells alone, and the block's wires get no corner of their own.
