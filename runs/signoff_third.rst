Whole sign-off from a clean checkout (run M)
============================================

Run M is one whole ``make signoff`` on a fresh clone of commit ``13cc2dd``
(registered tag reset, outline fixed from the frozen netlist, first ECO
stage), with ``build/`` linked to an empty folder, at 8 threads. It rebuilt
the kit copy, synthesis, floorplan, placement, clock tree, routing, the ECO
stage, fill and GDS, wrote the hand-off views, ran ``signoff run
signoff/sra_stage.toml`` in full (``func`` and ``shift`` at SS, TT and FF) and
then the project's own checks. It took 2 hours 57 minutes (10:56 to 13:53).

::

   SIGNOFF FAIL sra_stage (not signed off): 22 passed; failed: routing, drc,
   lvs, clocks, record; open: slack, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Figure
     - Run M
     - Note
   * - Setup slack at SS
     - -2.1 ps, 1 endpoint
     - ``scan.pipes[1].issued[0]`` to ``pipes[1].update.bank_read_enable[2]``;
       the ``rst_core_n`` paths of run K are gone with the registered tag
       reset
   * - Hold slack
     - +5.6 ps (FF)
     -
   * - Slew over the limit at SS
     - 16 pins, worst 390 ps (``place11288/A``)
     - pass-through nets, as in run K
   * - Clock slew at TT
     - 184 ps at 9 flops (limit 60 ps)
     - three FIFO flops of pipe 0 about 100 um from their leaf buffer
   * - Port registers
     - within 28 ps of the mean
     - limit 47 ps
   * - Power at TT, IR drop
     - 236.8 mW, 1.34%
     -
   * - Router and DRC
     - 24,009 router markers; 14,419 deck findings (12,958 ``V1.M2.EN.2``,
       1,276 ``M3.S.6``)
     - minimum-area patches lost, see below
   * - Cells, utilization
     - 48,564 placed cells, 55.3%
     - core 170.64 by 131.76 um
   * - Record
     - core area, die area and wire length differ from run K's record
     - the outline changed at RTL freeze

The own checks all passed on run M's final netlist: latency match (33,397
responses, 0 differences), scan shift through all 16 chains (498 or 499
flops, 1,126 shift cycles, 0 errors), the four-state reset check on the RTL
and on the netlist (0 unknown), SLVT share 3.9%, the outline check (170.64 by
131.76 um, aspect 1.2951, 49.85% starting utilization, final 55.32%) and the
kit and netlist check for the withdrawn macro.

Causes, each fixed in the ECO stage after this run (commits ``032acff``,
``fb7ea68`` and ``37da270``; records in ``eco_k.rst`` and the table):

- Routing, DRC and LVS: the first ECO stage extracted the wires in the same
  session that then wrote the database, and ``extract_parasitics`` drops the
  router's patches. Every minimum-area patch was gone. Extraction now runs in
  a session of its own.
- Clock slew: the tree put three FIFO flops of pipe 0 (``entries[1].word[29]``,
  ``word[34]``, ``entries[3].word[29]``) on leaf buffers about 100 um away, in
  the routed database before the ECO already. The ECO now moves flops that a
  clock buffer reaches from more than 60 um next to its other sinks.
- Slew: the first ECO's buffers were judged on the resizer's estimate of the
  new nets and left 16 pins over. The stage now sizes drivers on the extracted
  parasitics and ends with threshold swaps.
