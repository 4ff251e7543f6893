Second whole sign-off run
=========================

Run K rebuilt the layout from commit ``6ef09bc`` with the three fixes that the
first sign-off run called for: each index decides its own copy from its own
tag flops, the M7, M8 and M9 straps are at half the pitch, and design repair
keeps a 25% slew margin. Detailed route again converged to 0 markers.
``signoff run signoff/sra_stage.toml -D flow=build/flow_k -j 12 --record``
took 9 minutes, on the build folder rather than from a clean checkout:

::

   SIGNOFF FAIL sra_stage (not signed off): 25 passed; failed: ir, record;
   open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults

The two failures were pending rows under which nothing failed any more, so
IR drop and the record are met and the rows are gone.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Run I
     - Run K
   * - Setup slack at SS
     - -40.1 ps, 552 endpoints
     - -20.0 ps, 45 endpoints
   * - Hold slack
     - +2.5 ps
     - +3.9 ps
   * - Slew over the limit at SS
     - 118 pins, worst 426 ps
     - 26 pins, worst 400 ps
   * - IR drop
     - 3.26% VDD, 3.29% VSS
     - 1.33%
   * - Power at TT
     - 235.9 mW
     - 236.2 mW
   * - Placed cells
     - 
     - 47,852
   * - Utilization
     - 55.1%
     - 56.7%

The tag write path no longer fails. The worst path is now the ``rst_core_n``
port, whose 375 ps budget leaves little for the synchronous reset of every
tag in a pipe, and a few tag paths behind it. The remaining slew misses are
on repeaters of the long pass-through nets, and on one input buffer at TT and
FF. The next step for both is a scripted ECO on the routed database: a
registered copy of the core reset per pipe is an RTL change and needs the
interface's reset timing kept, so it was not made here.

.. image:: route_192_k.png
   :width: 600
