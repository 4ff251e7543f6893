First whole sign-off run
========================

``signoff run signoff/sra_stage.toml -j 6`` ran on the routed database of run
I in 11 minutes, with every check in both modes at SS, TT and FF. It was run
on the flow's build folder as it stood after run I, not from a clean checkout.
The verdict was SIGNOFF FAIL:

::

   SIGNOFF FAIL sra_stage (not signed off): 10 passed; failed: gatesim, equiv,
   rtl, crossings, frozen, placement, macros, grid, routing, antenna, power,
   drc, lvs, corners, parasitics, clocks; open: structure, ir, slack,
   electrical, record; not applicable: rebuilt, levels, faults

Sixteen of the failures were only pending rows written before there was a
layout, under which nothing failed any more (``nothing fails under the
pending row ... remove the row``). Those checks passed on the layout: gate
simulation on both netlists from four starts, equivalence, the RTL match,
crossings, placement, register-file views, grid, routing (no marker), power,
DRC, LVS, corners, parasitics and clocks (port registers within the 5% bound,
clock slew within 60 ps). The real misses were:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Measured
     - Cause and next step
   * - slack
     - setup -40.1 ps at SS, 552 endpoints, hold met everywhere
     - R1's broadcast into the tag select (see the routing record). The RTL
       now takes the select off the tag write path.
   * - electrical
     - 118 pass-through stage-2 D pins at up to 426 ps against 320 ps
     - the routed west-to-east bus nets were longer than estimated; design
       repair now keeps a 25% slew margin
   * - ir
     - 3.26% on VDD, 3.29% on VSS at 235.9 mW, worst at the register files
     - M7, M8 and M9 straps too sparse over the macro band; their pitches
       are halved
   * - structure
     - ``cfg_bresp[0]`` and ``cfg_rresp[0]`` constant, ``cfg_awaddr[1:0]``
       and ``cfg_araddr[1:0]`` unread
     - by design: only OKAY and SLVERR are answered, and the registers are
       words. Listed under ``[[allow]]`` with those reasons.
   * - record
     - no ``runs/signoff.csv`` yet
     - written with ``--record`` once the figures settle

Figures of the run: 34,140 synthesized cells, core 21,835 um2, cell area
6,272 um2, wire length 526,140 um, power 235.85 mW at TT, setup slack
-40.1 ps, hold slack +2.5 ps, 37,728 timed endpoints, and the bench goals
(3.75 updates per cycle, latency 6, 2,054 snapshot cycles per 128 indices).

The project's own checks on the same layout: the scan shift simulation passed
on all 16 chains of the globally routed netlist, the four-state reset check
passed on the RTL and on that netlist, SLVT was 13.4% of the logic cells, and
the outline check passed (168.48 by 129.60 um, aspect 1.300, 49.83% starting
utilization).
