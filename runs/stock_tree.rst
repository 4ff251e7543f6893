Trial clock tree
================

A trial with the flow's stock clock-tree step on the 128-index placement
(run E) showed what the tree stage must do differently. Setup fell from
+33 ps at placement to -100.7 ps (TNS -28,145 ps) on the ``dma_out`` paths,
and hold repair gave up with 324 ps left on ``upd3_operand``:

::

   cts final report_wns
   wns max -100.66
   cts final report_clock_skew
    108.66 setup skew
    196.40 setup skew

Two causes were found in the reports. The port budgets were still counted
from the ideal clock, because the stock step reads the constraints written
at the floorplan, so every port path was charged the full insertion delay.
The gated branches of the tree were also unbalanced, with latencies from 164
to 330 ps.

The tree stage therefore skips the stock repair, sources the constraints
again once the tree is built (so that ``at_mean_arrival`` sets the port
delays from the real arrivals), and repairs setup and hold after that. The
register files' clock pins are taken off the macro tree before the tree is
built and hung on the register tree afterwards, and the clock wires are
estimated on M5. The trial's database is not used further.
