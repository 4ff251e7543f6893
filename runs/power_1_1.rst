Power of release 1.1 by part
============================

Run V, the release run of release 1.1, signs off at 237.2 mW on the bench
workload (``test=workload``, 6,092 ns at 0.943 ns, TT corner, ``func``
mode). Of that, 200.2 mW is the register files' (``macro_power_mw``). This
record splits the figure by part of the design, ahead of a release that
recovers power, and estimates what gating the register files' clocks would
save.

Method
------

``scripts/power_breakdown.py`` splits the power check's per-instance table
(``power/instances.tsv``) by part, with the final netlist, the Liberty files
that the power check read and the annotated activity of the sign-off folder.
On run V you run it as::

   python3 scripts/power_breakdown.py /var/cache/sra_stage/run_v/signoff/sra_stage_eco1 \
       --flow-logs /var/cache/sra_stage/run_v/flow/logs/asap7/sra_stage/base \
                   /var/cache/sra_stage/run_v/eco1/flow/logs/asap7/sra_stage/eco1

It refuses its input with exit status 1 when a file is missing, a line does
not parse or a total does not add up (a row, the columns against
``report.json``, the register files against their Liberty, or the table
against the netlist).

The parts are found in the netlist, not by names alone:

* The clock tree is traced back from every pin that Liberty marks
  ``clock : true`` (``CLK`` of flops, latches and gates, ``rclk``, ``wclk``)
  through buffers, inverters and clock gates to the ``clk_core`` and
  ``clk_cfg`` ports, with the 644 dummy loads that hang on clock nets. These
  are exactly the 1,642 cells of sign-off's own clock group, whose figure is
  ``clock_power_mw`` 9.452.
* Registers are the cells with a flop or latch in Liberty, other than clock
  gates: 7,932 ``SDFHx1``, 40 ``SDFHx2`` and the 4 ``DLLx1`` scan lockup
  latches. The tag registers are ``live``, ``current``, ``valid_a`` and
  ``valid_b`` of each pipe's update stage (``pipes[p].update.live[i]`` and so
  on), 768 a pipe.
* Hold buffers are the ``hold`` cells of the netlist that are buffers off the
  clock tree. All 5,963 are (``BUFx2``, one swapped to SLVT).
* Tie cells, and the fill, tap and decap cells that are in the table but not
  in the netlist, are counted apart. Every other cell is other logic.

The register files' parts are computed from their Liberty and the activity:
1.345 pJ on each rise and fall of ``rclk`` and ``wclk``, 0.013 pJ per edge of
``ren_in`` and ``wen_in``, and 128.9 uW of leakage. On each of the 24 they add
up to the table's internal and leakage power within 1e-5, and the switching
column is the read data nets. The registers' clock pins are computed the same
way, from the ``CLK`` tables weighted by their ``when`` conditions at the
annotated duties and at a 20 ps clock slew. A trial in OpenROAD with every
other register pin set to zero activity gave 3.854 mW for the tags' clock
pins and 4.437 mW for the rest, against the script's 3.848 and 4.432.

The specification's 2.5 mW
--------------------------

The 2.5 mW per register file is not in ``instances.tsv``, whose rows hold
only the Liberty power (the check above). Sign-off's power check reads the
table and then adds ``power.macro_mw`` to each register file's instance power
in memory. ``power_mw``, ``macro_power_mw`` and the currents of the IR drop
check contain it, while ``internal_power_mw``, ``switching_power_mw`` and
``leakage_power_mw`` are sums of the table's columns and do not::

   power_breakdown: power_mw 237.2058 = table 177.2058 + specification 60.000 (24 x 2.500)

Breakdown
---------

.. list-table::
   :header-rows: 1
   :widths: 52 12 18 18

   * - Part
     - Cells
     - Power (mW)
     - Share
   * - Register files
     - 24
     - 200.250
     - 84.4%
   * - Register files, clock pins (``rclk``, ``wclk``)
     -
     - 136.925
     - 57.7%
   * - Register files, control pins (``ren_in``, ``wen_in``)
     -
     - 0.133
     - 0.1%
   * - Register files, read data nets
     -
     - 0.099
     - 0.0%
   * - Register files, leakage
     -
     - 3.094
     - 1.3%
   * - Register files, specification (figure only)
     -
     - 60.000
     - 25.3%
   * - Clock tree
     - 1,642
     - 9.452
     - 4.0%
   * - Clock tree, buffers and inverters
     - 976
     - 9.116
     - 3.8%
   * - Clock tree, clock gates (``ICGx1``)
     - 22
     - 0.010
     - 0.0%
   * - Clock tree, dummy loads
     - 644
     - 0.327
     - 0.1%
   * - Registers
     - 7,976
     - 12.266
     - 5.2%
   * - Tag registers, clock pins
     - 3,072
     - 3.848
     - 1.6%
   * - Tag registers, data, switching and leakage
     -
     - 0.017
     - 0.0%
   * - Other flops and latches, clock pins
     - 4,904
     - 4.432
     - 1.9%
   * - Other flops and latches, data, switching and leakage
     -
     - 3.969
     - 1.7%
   * - Hold buffers
     - 5,963
     - 1.979
     - 0.8%
   * - Other logic
     - 32,124
     - 13.259
     - 5.6%
   * - Tie cells
     - 1,554
     - 0.000
     - 0.0%
   * - Fill, tap and decap cells
     - 71,913
     - 0.000
     - 0.0%
   * - Block (``power_mw``)
     - 121,196
     - 237.206
     - 100%

The tag registers' internal power is 99.8% at their clock pins, since a tag
changes only on an update of its own index. Other logic is spread thinly. A
query of the netlist outside the script finds 9.4 mW of it in the buffers
that the flow added on long nets (``place``, ``wire``, ``input`` and
``output`` cells), 2.0 mW of which carry the outputs of the pass-through's
west stage across the die.

The flow counts fewer hold buffers than the netlist holds. Its logs report
``[INFO RSZ-0032] Inserted 5095 hold buffers.`` in the clock tree stage and
``[INFO RSZ-0032] Inserted 56 hold buffers.`` in the ECO stage, 5,151 in all,
while the global route stage's repair ended with ``[WARNING RSZ-0064] Unable
to repair all hold checks within margin.`` and no count. The stage databases
of run V hold 5,095 hold buffers after the clock tree, 5,666 after global
route and 5,963 after the ECO stage, and release 1.1's ECO added none. So the
two counts disagree by 812: the 571 of global route are not reported, and the
ECO stage's line gives only its last hold pass (its log's buffer column starts
again from zero twice), 56 of 297.

Access rates
------------

A register file is accessed in a cycle when ``ren_in`` (``wen_in``) is high
at the rising edge of ``clk_core``. Both come from registers and the activity
run has no delays, so they change only at edges and their duty is exactly
that fraction of cycles. Each entry below is read / write.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Bank
     - Pipe 0
     - Pipe 1
     - Pipe 2
     - Pipe 3
   * - 0
     - 0.249 / 0.252
     - 0.261 / 0.265
     - 0.261 / 0.266
     - 0.245 / 0.250
   * - 1
     - 0.082 / 0.087
     - 0.090 / 0.095
     - 0.096 / 0.101
     - 0.080 / 0.086
   * - 2
     - 0.089 / 0.095
     - 0.091 / 0.095
     - 0.089 / 0.092
     - 0.099 / 0.104
   * - 3
     - 0.279 / 0.272
     - 0.260 / 0.253
     - 0.269 / 0.263
     - 0.277 / 0.271
   * - 4
     - 0.110 / 0.105
     - 0.102 / 0.096
     - 0.099 / 0.092
     - 0.108 / 0.101
   * - 5
     - 0.104 / 0.097
     - 0.104 / 0.098
     - 0.098 / 0.093
     - 0.102 / 0.096
   * - All six
     - 0.913 / 0.908
     - 0.908 / 0.903
     - 0.912 / 0.907
     - 0.911 / 0.906

No pipe reads or writes more than one register file a cycle, as the design
requires. Banks 0 and 3 hold indices 0 to 63 of the two copies and take the
most traffic of this workload. Over all 24 register files the mean rate is
0.152 for reads and 0.151 for writes, or 3.64 reads and 3.62 writes a cycle.

Gating the register files' clocks
---------------------------------

Each register file's ``rclk`` and ``wclk`` would get its own ``ICGx1``,
enabled by ``ren_in`` and ``wen_in``. Its clock pins then toggle only in the
cycles it is accessed. Each gate is taken from the TT Liberty of
``ICGx1_ASAP7_75t_L`` at 1.0604 GHz, a 20 ps clock slew and the 25 fF of a
register file's clock pin. That is 0.41 uW disabled and 1.13 uW always
enabled (0.43 and 1.15 uW for an existing gate in the OpenROAD trial).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - Now (mW)
     - Gated (mW)
   * - Register file clock pins
     - 136.925
     - 20.730
   * - 48 clock gates
     -
     - 0.035
   * - Block
     - 237.2
     - 121.0

The block estimate falls by 116.2 mW (49%). It does not count the 0.77 mW of
the 24 leaf buffers that drive only the register files, whose load falls when
the gates take it. It leaves the specification's 60 mW as it is.

Tag registers
-------------

With the register files gated, the largest part that follows from the
design is the clock of the 3,072 tag registers: 3.85 mW at their clock pins,
and 2.32 mW in the drivers of the 217 leaf nets that feed only tags (and
dummy loads). Every tag is clocked each cycle, but an index is updated in
about one cycle of 200. One gate per index (768 ``ICGx1``), enabled
by an update of that index, a flip or the core reset, runs at 0.0059 of the
cycles (the update rate of ``r1_valid`` over 192 indices, 0.00046 flips and
0.00062 reset). The tags' clock pins fall to 0.02 mW and the gates add
0.33 mW, so 3.5 mW is saved and the block estimate is 117.6 mW with both
changes. Gates above the tag-only leaf buffers, one for a group of indices,
could save up to 2.3 mW more. The other flops' clock pins (4.43 mW) are spread
over pipeline and pass-through registers that change nearly every cycle.

Estimates and what was not checked
----------------------------------

The register file has a typical-only Liberty (``tt_1.0_25.0``, 0.7 V, 25 C)
whose energy tables are flat in slew. The 140.2 mW of the register files' rows,
the 60 mW that the specification adds, and so the whole gating saving are
estimates. The same Liberty also gives 0.013 pJ per edge on every bit of the
address, data and mask buses, but the timer charges no internal power to bus
pins, so the table holds none of it (7.6 mW at this activity, mostly write
data). Gating would not change that part.

Neither gating was built. The estimate keeps the activity of run V, takes the
clock pins at 20 ps where the table has no slews, and does not check timing of
the gates' enables, the register file's behaviour with a stopped ``rclk``, or
the clock tree that the builder would make around the new gates.

The script refuses a broken table. ``tests/cases/power`` holds two small
copies of ``instances.tsv``, one with a row whose total is not the sum of its
parts and one with a row that has a field missing. Both exit with status 1::

   power_breakdown: REFUSED: tests/cases/power/instances_total_off.tsv:3: internal, switching and leakage add up to 1.06066e-07 W, not to the total 2.06066e-07 W
   power_breakdown: REFUSED: tests/cases/power/instances_unparsed.tsv:3: cannot parse a row of 5 fields, 6 expected

Power goal of release 1.2
-------------------------

Release 1.2 gates the register files' clocks alone, so its goal follows from
the gated estimate above, 121.0 mW. The bound adds 4 mW to it: the other
logic, registers and clock tree (32.6 mW together in run V) are laid out
anew and may come out about 10% higher, and the register files' gates are
sized up to ``ICGx8DC`` and hang on 24 new clock buffers of their own, which
the estimate does not hold. The goal is therefore ``power_mw`` at most
125 mW, on the same workload and with the specification's 60 mW included.
The tag registers' gates are not part of release 1.2, so their 3.5 mW is
not counted in the bound.
