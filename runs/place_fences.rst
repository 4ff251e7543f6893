Pass-through fences
===================

The first placement at 128 indices (run A) met setup with a worst slack of
+56 ps, but it scattered the pass-through's stage 1 across the block, with a
median x of 42 um against a west flop column of 6 um. Every bit's two pins
stand at one height, so the wire is equally long wherever its flops sit, and
the placer had no reason to keep them at the edges. The plan puts stage 1 and
stage 2 in the west and east flop columns, where their clock arrivals can be
held within the port-register skew limit and the flops stay out of the pipe
columns.

The flow now finds the two stages by tracing from the ports, and fences each
into its flop column as an exclusive region. The first fences had edges off
the site grid, and detailed placement failed (run B):

::

   [ERROR DPL-0033] ... 61 cells across the edge

With the edges snapped to the site grid, run C placed cleanly. The worst
slack moved from +56 ps to +28 ps, and the worst path became a tag update
inside pipe 2, not a pass-through path.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - Worst slack (ps)
     - Hold WNS (ps)
     - Stage 1 flops
   * - A, no fences
     - +56.0
     - -19.7
     - scattered, median x 42 um
   * - C, fences
     - +27.7
     - -15.4
     - in the west column

Global placement does not repeat exactly between identical runs (run F gave
+33.3 ps on the same inputs as run C).
