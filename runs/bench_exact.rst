Exact register checks in the bench
==================================

The scoreboard let each bit of a ``STATUS``, ``EPOCH`` or ``ERRORS`` read
take any value of the four cycles before the read, let an out-of-range event
near an ``ERRORS`` clear survive the clear or not, and followed the design's
response where its own state was open. The interface specification fixes the
edge of every one of these changes (AXI4-Lite transfers, Updates, Epochs and
snapshots, Scans, Registers, Resets), so the model now judges them exactly,
and the ``commands`` and ``abort`` runs read the registers at the edges at
which their bits change (``tb/README.rst``, Timing that the model checks).

Two faults were written to show the gap: ``range_error_late`` delays the
out-of-range bits by two ``clk_core`` registers before ``ERRORS``, and
``status_late`` shows ``scan_busy``, ``flip_draining`` and ``packet_open``
two ``clk_core`` cycles late in the ``STATUS`` read. Both are now
``[[fault]]`` entries of the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Bench before (commit ``ad6da17``)
     - Bench after (commit ``65e0abb``)
   * - ``range_error_late``
     - 12 of 12 runs pass
     - fails ``test=commands``
   * - ``status_late``
     - 12 of 12 runs pass
     - fails ``test=abort`` and ``test=commands``

``make test`` on a fresh clone of ``65e0abb`` at 8 threads, as ``.ci/run``
calls it (the whole ``.ci/run`` passed in 20 minutes):

::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 61 s
   PASS  mutants      2 of 2 items passed, 456 s
           note: survivor 108 (control): rtl/sra_clock_gate.sv:19: pipes[2].banks[0].memory.read_gate.enable_latch stuck at 1 ...
   PASS  faults       8 of 8 items passed, 90 s

The twelve runs simulate 13.6 s together. Mutants: 30 of 30 drawn caught,
19 of 20 in control logic, the one survivor as before the change. The lock
check was not applicable in that clone, which has no locked folder beside
it. ``gatesim``, which runs the bench on the synthesized and final netlists,
has not run on the new bench, and no layout was built for this change.
