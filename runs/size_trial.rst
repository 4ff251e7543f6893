Size trial
==========

The plan estimated 30,000 to 40,000 synthesized cells and about 45,000
placed instances at 128 indices, and the requirements ask for about 50,000.
Synthesis was run at every allowed size with the flow's own settings
(``CORNER = WC``, LVT and SLVT, an empty adder map, ``-noabc``), and three
sizes were placed.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 10 18 16 18

   * - Indices
     - Cells
     - Flops
     - Macros
     - Standard area (um2)
     - Placed instances
     - Worst slack placed (ps)
   * - 96
     - 23,671
     - 6,383
     - 16
     - 3,414.5
     - not placed
     - 
   * - 128
     - 26,604
     - 6,895
     - 16
     - 3,794.7
     - 33,180
     - +33.3
   * - 160
     - 29,407
     - 7,460
     - 24
     - 4,143.0
     - 41,325
     - +19.0
   * - 192
     - 34,164
     - 7,972
     - 24
     - 4,681.2
     - 44,938
     - +28.8

The counts came out well under the plan's estimate, because the plan's flop
count was high (6,895 flops at 128 against about 8,000) and synthesis maps the
tag lookup compactly. A trial clock tree at 128 (run E) grew the design from
33,180 to 39,343 instances with hold repair unfinished, so the final count at
128 would be about 41,000. With the taps of an outline derived at 50%, the
same growth gives about 46,000 at 160 and 50,000 to 52,000 at 192.

192 is therefore nearest to 50,000, and ``INDICES`` was set to 192. Each copy
then takes three banks, for 24 macros, and the outline was derived again
(run G). The snapshot of 192 indices takes 3,081 cycles in the bench's
workload, which is 2,054 cycles per 128 indices against the limit of 2,100.

The 160 and 192 placements used a provisional outline of 191.1 by 147.0 um
at about 40% utilization, so their tap counts (7,006) are higher than on the
derived outline. The final instance count at 192 is not known until the
clock tree and hold repair have run.
