Clock tree and routing at 192 indices
=====================================

Run I took the 192-index placement through the clock tree, repair, global and
detailed routing, fill and GDS at 8 threads. The tree stage uses the fixes
found in the stock-tree trial: the constraints are sourced again once the tree
is built, and repair follows at both corners. The register files' clock pins
are taken off the tree before it is built.

Run H hung each register file on the nearest register leaf. Setup and hold
were met, but the clock slew at the typical corner read 60.8 ps at
``passthrough.west_data[288]/CLK`` against 60 ps, and the 15 worst clock pins
sat on the 17 leaves that had taken a macro (25 fF per clock pin on top of 12
flops). In run I each register file gets its own ``BUFx12``, a sibling of the
nearest leaf buffer, placed in the channel in front of its clock pins, and the
typical clock slew fell to 55.3 ps.

Repair after the tree read setup -112.9 ps and hold -158.7 ps over 2,738
endpoints, and fixed both with about 90 setup moves and 5,081 hold buffers,
most at the register-file inputs. Global route had no overflow (M3 busiest at
42.8%), and detailed route converged in 8 iterations to 0 markers in 34
minutes.

.. list-table::
   :header-rows: 1
   :widths: 16 24 18 22 20

   * - Corner
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - clk_core mean, spread (ps)
     - Worst port register (ps)
   * - slow
     - -40.1 / -9,062
     - +10.3
     - 258.0, 235.1 to 277.3
     - -23.0
   * - typical
     - +111.1 / 0
     - +7.8
     - 191.9, 170.7 to 209.3
     - -21.2
   * - fast
     - +166.5 / 0
     - +2.5
     - 154.6, 134.5 to 171.3
     - -20.1

All 552 failing endpoints are tag registers, 385 of them in pipe 1. The worst
path starts at ``pipes[1].update.r1_valid``, whose broadcast (a ``BUFx5``
with 74 loads and 88 ps of wire) feeds the 192-way tag select, and from there
the copy decision fans out again to every tag's update:

::

   pipes[1].update.r1_valid$_SDFF_PN0_/QN   124.5  394.0
   place10392/Y (BUFx5_ASAP7_75t_L)   74 loads  57.7  490.7
   _41107_/C (OA211x2_ASAP7_75t_L)  wire   88.2  578.9
   ...   12 gates of the select and the copy decision
   pipes[1].update.valid_b[147]$_SDFFE_PN0P_/D      1184.7
   slack (VIOLATED)                                  -40.1

The same path had +1.4 ps at global route, so the routed wire of the wide R1
fanout cost about 40 ps. The RTL change that followed lets each index decide
its own copy from its own tag flops, which are the ones the select returns
when the index matches, so the select leaves the tag write path.

The routed design has 49,934 instances (45,258 logic cells, 4,652 taps and 24
macros, fill and decap not counted), 55.1% utilization and 13.4% SLVT. Clock
slew at the typical corner is 47.7 ps.

.. image:: route_192.png
   :width: 600
