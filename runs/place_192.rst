Placement at 192 indices
========================

After the size trial set ``INDICES`` to 192, the outline was derived again
from the synthesized netlist (``make outline``):

::

   standard cells 4,681.2 um2 synthesized, 5,262.3 um2 with the scan swap
   24 macros 5,617.9 um2
   50% at 1.3:1 exact: 168.19 x 129.38 um (21,761 um2)
   snapped to 2.16 um: core 168.48 x 129.60 um (aspect 1.300), 49.8%

The macro band is three banks high (88 um), so the north band is 21.6 um,
about half of the 128-index plan, and the pipe columns widen to 39.12 um
with a channel of 20.36 um. The placer puts the tag flops in the north band
and at the top of the channels.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run F (128)
     - Run G (192)
   * - Worst setup slack, slow corner
     - +33.3 ps
     - +18.8 ps
   * - Hold WNS / TNS, fast corner, before the tree
     - -15.4 / -532 ps
     - -24.8 / -396 ps
   * - Instances (standard cells, taps, macros)
     - 33,180
     - 42,711 (38,035, 4,652, 24)
   * - Utilization
     - 45.7%
     - 51.8%
   * - SLVT share
     - 9.3%
     - 15.0%
   * - Global route overflow, usage
     - 0, 24.9%
     - 0, 30.5%

The worst path of run G is the port path ``snap_tready`` to ``scan.busy``
(+18.8 ps), and the worst path between registers is a tag update in pipe 3,
``r1_valid`` to ``live[87]`` (+38.9 ps). Global route of the placed design
without a clock tree had no overflow, with M3 the busiest layer at 40.6%.
The pass-through has 175 pins at the north band's heights, 240 across the
macro band on M6 and 162 at the south band's heights.

Not checked at this stage: clock skew at the port registers, timing with
the real clock tree, detailed routing, DRC and IR drop.

.. image:: place_192.png
   :width: 600
