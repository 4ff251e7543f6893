Runs
====

Each row is one flow run on the full-size design at 8 threads. Timing is at
the slow corner in ``func`` with scan flops, clock gates, 5% derates (10% on
the register files) and uncertainty in, and with ideal clocks before the
clock tree. Hold is at the fast corner. Overflow is from a global route of the
placed design. A record of each run that decided something follows the table.

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 10 10 12 8 6 10 12

   * - Run
     - Indices
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS / TNS (ps)
     - Overflow
     - DRC
     - Instances
     - Utilization
   * - A no fences
     - 128
     - placed
     - 0 (+56.0)
     - 0
     - -19.7 / -608
     - not run
     - not run
     - 32,626
     - 45.7%
   * - B fences
     - 128
     - detailed placement failed (DPL-0033)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - C fences
     - 128
     - placed
     - 0 (+27.7)
     - 0
     - -15.4 / -529
     - not run
     - not run
     - 33,180
     - 45.7%
   * - D size trial
     - 160
     - placed
     - 0 (+19.0)
     - 0
     - -23.6 / -481
     - not run
     - not run
     - 41,325
     - 38.8%
   * - D size trial
     - 192
     - placed
     - 0 (+28.8)
     - 0
     - -23.2 / -610
     - not run
     - not run
     - 44,938
     - 40.6%
   * - E stock tree
     - 128
     - clock tree
     - -100.7
     - -28,145
     - hold repair stopped at -324
     - not run
     - not run
     - 39,343
     - 
   * - F
     - 128
     - placed
     - 0 (+33.3)
     - 0
     - -15.4 / -532
     - 0
     - not run
     - 33,180
     - 45.7%
   * - G
     - 192
     - placed
     - 0 (+18.8)
     - 0
     - -24.8 / -396
     - 0
     - not run
     - 42,711
     - 51.8%

   * - H
     - 192
     - clock tree
     - 0
     - 0
     - met
     - not run
     - not run
     - 
     - 
   * - I
     - 192
     - GDS
     - -40.1
     - -9,062
     - +2.5 / 0
     - 0
     - 0
     - 49,934
     - 55.1%

   * - K
     - 192
     - GDS
     - -20.0
     - -403
     - +3.9 / 0
     - 0
     - 0
     - 47,852 placed cells
     - 56.7%

   * - M clean checkout
     - 192
     - GDS (``make signoff``)
     - -2.1
     - 1 endpoint
     - +5.6 / 0
     - 0
     - 14,419
     - 48,564 placed cells
     - 55.3%

   * - N ECO, no clock step
     - 192
     - GDS
     - 0 (+9.1)
     - 0
     - +1.0 / 0
     - 0
     - 0
     - 48,507 placed cells
     - 55.3%

   * - O ECO
     - 192
     - GDS
     - 0 (+13.2)
     - 0
     - +0.5 / 0
     - 0
     - 0
     - 48,507 placed cells
     - 55.3%

   * - P clean checkout
     - 192
     - GDS (``make signoff``)
     - 0 (+4.4)
     - 0
     - +8.6 / 0
     - 0
     - 0
     - 48,882 placed cells
     - 55.5%

   * - Q clean checkout
     - 192
     - GDS (``make signoff``), SIGNOFF PASS
     - 0 (+8.2)
     - 0
     - +5.1 / 0
     - 0
     - 0
     - 48,681 placed cells
     - 55.3%

   * - R clean checkout
     - 192
     - GDS (``make signoff``), SIGNOFF PASS
     - 0 (+7.3)
     - 0
     - +5.5 / 0
     - 0
     - 0
     - 49,177 placed cells
     - 55.6%

   * - S clean checkout, twin of R
     - 192
     - GDS (``make signoff``), SIGNOFF PASS
     - 0 (+7.3)
     - 0
     - +5.5 / 0
     - 0
     - 0
     - 49,177 placed cells
     - 55.6%

   * - T release run
     - 192
     - GDS (``make signoff``), SIGNOFF PASS with ``--release``
     - 0 (+7.3)
     - 0
     - +5.5 / 0
     - 0
     - 0
     - 49,177 placed cells
     - 55.6%

   * - U release 1.1 ECO on T
     - 192
     - ECO to GDS, SIGNOFF PASS (``sra_stage_eco1``)
     - 0 (+3.1)
     - 0
     - +5.4 / 0
     - not run
     - 0
     - 49,259 placed cells
     - 55.6%

   * - V release run of 1.1
     - 192
     - GDS and ECO (``make signoff``), SIGNOFF PASS with ``--release`` for both
     - 0 (+7.3), 0 (+3.1)
     - 0
     - +5.5, +5.4 / 0
     - 0
     - 0
     - 49,177 and 49,259 placed cells
     - 55.6%

   * - W release 1.2, gated register file clocks
     - 192
     - GDS (``make signoff``), SIGNOFF FAIL on ``rebuilt``, ``record`` and ``goals``
     - 0 (+13.1)
     - 0
     - +3.2 (SS), +6.1 (FF) / 0
     - 0
     - 0
     - 44,888 placed cells
     - 54.4%

   * - Z release 1.2, gates tapped three levels up
     - 192
     - GDS (``make signoff``), SIGNOFF FAIL on ``rebuilt`` alone
     - 0 (+11.6)
     - 0
     - +7.9 (FF), +11.4 (SS) / 0
     - 0
     - 0
     - 44,871 placed cells
     - 54.3%

   * - AA release 1.2, release run
     - 192
     - GDS (``make signoff SIGNOFF_FLAGS=--release``), SIGNOFF PASS
     - 0 (+11.6)
     - 0
     - +7.9 (FF), +11.4 (SS) / 0
     - 0
     - 0
     - 44,871 placed cells
     - 54.3%

A WNS of 0 means that no endpoint fails, and the worst slack is given in
parentheses. The utilization counts cells with taps and macros over the core.
Runs D used a provisional three-bank outline of 191.1 by 147.0 um, runs G to K
the outline derived at 50% starting utilization from an earlier netlist
(168.48 by 129.60 um), and runs M to T the one derived from the frozen
netlist (170.64 by 131.76 um). Runs I to V are timed by sign-off on the
extracted layout. Runs M, P, Q, R, S and T are whole ``make signoff`` runs
from clean checkouts, and runs N and O restart run M at the ECO stage
(``signoff_third``, ``signoff_fourth``, ``signoff_fifth``). Runs R and S
ran one commit side by side and gave equal layouts, and run T is the release
run (``release``). Run U is release 1.1's ECO on run T's final database
(``eco_1_1``), and run V is the release run of releases 1.0 and 1.1 together
(``release_1_1``). Run W is release 1.2's first whole sign-off, whose pins
were not yet release 1.1's, run Z the one that gave release 1.2's views, and run
AA release 1.2's release run, equal to run Z (``release_1_2``). DRC counts the kit deck's
findings.

.. toctree::

   size_trial
   place_fences
   stock_tree
   place_192
   route_192
   signoff_first
   signoff_second
   eco_k
   signoff_third
   signoff_fourth
   signoff_fifth
   release
   eco_1_1
   release_1_1
   power_1_1
   release_1_2
   bench_exact
