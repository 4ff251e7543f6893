Sign-off after the ECO (runs N and O)
=====================================

Runs N and O restart run M (commit ``13cc2dd``, ``runs/signoff_third.rst``)
from the stage that changed: each copies run M's folder up to the routed
database ``5_2_route.odb`` and runs the fill stage, with the ECO of
``flow/scripts/eco.tcl``, and the final stage, with the threshold swaps of
``flow/scripts/eco_final.tcl``, at 8 threads. The stages before routing are
the same at every later commit, so these runs are what ``make final`` gives
at their commits. Each sign-off ran on the build folder, not from a clean
checkout.

- Run N: the ECO of commit ``37da270`` less its clock step (as with
  ``SRA_ECO_CLOCK_REACH`` set beyond the die).
- Run O: commit ``37da270`` as it stands. ``signoff run signoff/sra_stage.toml
  -D flow=build/flow_n3 -j 8 --record`` (``build/flow_n3`` is run O's folder)
  took 11 minutes:

::

   SIGNOFF FAIL sra_stage (not signed off): 27 passed; failed: routing;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO on run M's routed database, as the fill stage logged it (the flow's
own extraction, both corners, ``scan_en`` left free):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Step
     - Run N
     - Run O
   * - Routed (run M)
     - setup -7.8 ps, hold -0.7 ps, 25 slew misses
     - the same; 4 flops more than 60 um from their clock buffer
   * - Sizing, hold buffers, new route
     - 15 drivers sized for slew, 8 cells for setup, 5 hold buffers; then
       setup -10.1 ps, hold +3.5 ps, 3 slew misses
     - the same and the 4 flops moved; then setup -9.6 ps, hold +4.1 ps,
       0 slew misses
   * - Threshold swaps, fill stage
     - 67 cells; setup -1.2 ps, hold +1.0 ps
     - 84 cells; setup +13.2 ps, hold +0.5 ps
   * - Threshold swaps, final stage
     - 3 slew drivers; 0 slew misses
     - none needed
   * - Stage time
     - 51 minutes
     - 54 minutes

Sign-off's figures:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Run N
     - Run O
   * - Setup slack, worst corner (SS)
     - +9.1 ps
     - +13.2 ps
   * - Hold slack, worst corner (FF)
     - +1.0 ps
     - +0.5 ps
   * - Slew over the Liberty limits
     - none
     - none
   * - Clock slew (limit 60 ps at TT)
     - 184.7 ps at 10 flops: failed
     - 37.7 ps
   * - Port registers from the mean arrival (limit 47 ps)
     - not read
     - 30.9 ps
   * - Routing (LEF rules), DRC deck, LVS
     - clean, clean, clean
     - 1 corner-spacing marker on M2, clean, clean
   * - Power at TT, IR drop
     - 236.9 mW, 1.34%
     - 237.0 mW, 1.34% (9.4 mV)
   * - Placed cells, utilization
     - 48,507, 55.3%
     - 48,507, 55.3%

The one routing marker in run O lies between ``net10204`` and ``net11808`` at
34.011, 122.643 um, on M2. The ECO's detailed route ended with 0 violations of
its own count, and the kit's DRC deck finds nothing there; it is a pending row
in ``signoff/pending``.

The own checks on run O's final database all passed: scan shift through all
16 chains (498 or 499 flops, 1,126 cycles, 0 errors), the four-state reset
check on the netlist (0 unknown), SLVT share 4.0% of 48,507 cells, the outline
check (170.64 by 131.76 um, aspect 1.2951, 49.85% starting utilization, 55.30%
final), the kit and netlist check, and the latency match (33,397 responses, 0
differences). The flow's own report of run O: clock slew at most 55.9 ps (SS),
44.9 ps (TT) and 40.3 ps (FF), port registers within 30.9 ps of the mean at
SS.

The worst paths of run O in sign-off's reports (``func``):

.. list-table::
   :header-rows: 1
   :widths: 12 38 38 12

   * - Check
     - Startpoint
     - Endpoint
     - Slack
   * - setup, SS
     - ``pipes[0].update.r1_index[1]``
     - ``pipes[0].update.r2_read_copy``
     - +13.2 ps
   * - setup, SS
     - ``rst_core_n`` (port)
     - ``configuration.cfg_bresp[1]``
     - +16.9 ps
   * - setup, SS
     - ``passthrough.out_data[287]``
     - ``dma_out_data[287]`` (port)
     - +24.6 ps
   * - hold, FF
     - ``pipes[2].update.response_result[51]``
     - ``scan.snap_tdata[70]``
     - +0.5 ps
   * - hold, FF
     - ``pipes[3].update.r5_value[0]``
     - ``scan.pipes[3].fifo.entries[2].word[19]``
     - +2.1 ps
   * - hold, FF
     - ``pipes[2].update.response_result[43]``
     - ``scan.upper_half[86]``
     - +2.7 ps

Hold at FF is met by 0.5 ps only. The ECO's threshold swaps take back any swap
that makes hold negative, but leave no margin; a later round should keep 5 ps.

.. image:: route_192_o.png
   :width: 600
