Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan later added the cases R1 to R5. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The first-ever ADD of an index, sampled at the flip edge with the old
       stamp, writes the live copy but leaves its valid tag clear, so the
       scan streams zero and a later ADD loses the first one.
     - high
     - Every write sets the valid tag of the copy that it writes.
     - ``test=flip_edge``, Murphi pipe model
   * - D2
     - A one-cycle core event between two ``clk_cfg`` edges is never seen,
       and a command level held for one ``clk_cfg`` cycle acts on two
       ``clk_core`` edges.
     - high
     - Request and acknowledge handshake with edge detection. Outcomes and
       core events are levels held until the ``clk_cfg`` side takes or
       clears them.
     - ``test=commands``, Murphi command model
   * - D3
     - With the core in reset, a ``CTRL`` write never gets its response, or
       runs stale after the reset. The pass-through dropped completions
       while the stage was in reset.
     - high
     - SLVERR from the ``clk_cfg`` side during the core reset and its first
       cycle after. A core reset clears a pending command. The pass-through
       has no reset.
     - ``test=reset_core``, ``test=reset_cfg``, ``test=reset_both``,
       Murphi command model
   * - D4
     - A first-of-epoch lookup in the cycle before the flip sets the
       current-epoch tag at the flip edge. If the set wins, the closed
       epoch's snapshot misses that update.
     - medium
     - The clear wins. The live-select toggle and the valid set still
       apply.
     - ``test=flip_edge``, Murphi pipe model
   * - D5
     - A stalled stream keeps a scan busy, so every ``FLIP`` and ``SCAN`` is
       refused until a core reset.
     - medium
     - ``ABORT`` stops the scan and clears scan busy at once. The packet
       closes with one all-zero beat, and ``ERRORS`` records the abort.
     - ``test=abort``
   * - D6
     - A lightly loaded pipe issues reads while three are in flight and
       overflows its buffer, so the pipes' indices pair wrongly.
     - high
     - Scan reads only while buffered entries plus reads in flight are
       below the depth.
     - ``test=scan_fifo``
   * - D7
     - Throughput counted from the first request to the last response
       gives 3.7478, under the 3.75 goal.
     - medium
     - ``updates_per_cycle`` counts whole 16-cycle periods in steady state.
     - ``test=workload``, bench goal in sign-off
   * - D8
     - The latency was stated in two frames, so a bench and an RTL written
       from different sentences disagree by a cycle.
     - medium
     - One frame: request in cycle 0, response in cycle 6.
     - every bench run, latency-match script
   * - D9
     - Four 38 um pipe columns and two flop columns make 164 um against a
       154 um core.
     - medium
     - 35.5 um pipe columns, the flop columns take the outer macros' halos.
     - floorplan check in CI
   * - D10
     - Over the macros only M6 is free for the 577-bit pass-through.
     - medium
     - Most pass-through pins at the heights of the north and south bands.
     - global route overflow and congestion of the first placement
   * - D11
     - The cell ceiling of 100,000 lets synthesis reach 150,000 cells
       against about 50,000 planned.
     - medium
     - None. The ceiling is twice the estimate because synthesis settings
       move the count by half. The instance count is tracked in the README.
     - trial synthesis and placement records
   * - D12
     - ``INDICES`` above 128 needs three banks per copy and a taller macro
       band than the floorplan has.
     - medium
     - ``INDICES`` is chosen at trial synthesis from 96, 128, 160 and 192,
       and above 128 the outline is derived again before RTL freeze. Trial
       synthesis chose 192, and the outline and bands were derived again
       for 24 macros.
     - trial synthesis record in ``runs/``, floorplan check in CI
   * - R1
     - ``ABORT`` while the first beat of the last index waits gives a
       full-length packet with false zeros, or one beat later a spurious
       one-beat packet.
     - medium
     - Once the last index is in the holding register, the packet finishes
       with its real beats and no closing beat.
     - ``test=abort``
   * - R2
     - A ``CTRL`` write with one allowed and one refused command had no
       defined result, and a retry could flip twice and lose a snapshot.
     - medium
     - Each ``CTRL`` write is all or nothing, judged on the state before it.
     - ``test=commands``, Murphi command model
   * - R3
     - Scan reads in flight at ``ABORT`` land in the emptied buffer and
       shift every later snapshot by one index on that pipe.
     - high
     - ``ABORT`` cancels the reads in flight.
     - ``test=abort``
   * - R4
     - The crossings between the clocks were timed with both clock pins
       arriving together, so a 30 ps late ``clk_cfg`` at top level breaks
       hold unseen.
     - medium
     - An integration limit of 25 ps between the two clock pins, and the
       crossings timed with ``clk_cfg`` 25 ps early and late.
     - constraints, integration notes
   * - R5
     - A core reset during a snapshot leaves a running receiver with an open
       packet that absorbs the next one.
     - medium
     - Integration rule: the snapshot receiver shares ``rst_core_n`` and
       drops its open packet.
     - interface specification, ``test=reset_core``

Release 1.1
-----------

The ``SCAN_PROGRESS`` register of release 1.1 was reviewed the same way
before any RTL was written, by reading its specification text against the
request and the rest of the interface specification and working the cases
through. A short simulation of release 1.0's scan engine settled the timing
of scan reads and the credit limit. The fixes are in the interface
specification, Registers and Scan progress.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A scan read was said to count at the edge that ends the idle port
       cycle, one edge early. An idle cycle *n* gives a read at edge
       *n* + 2, so a read of the register at that edge was off by one.
     - high
     - The read of cycle *n* is issued, and counts, at edge *n* + 2.
     - ``test=axi,progress``
   * - E2
     - A pipe without idle cycles was said to stop while the others
       advance. The others stop 4 above it, since the buffers empty only
       when every pipe has delivered an index, and no value during a scan
       could be predicted.
     - high
     - The other bytes stop at most 4 above a stalled one. During a scan
       each byte lies between the indices presented and 4 more, and any
       two bytes differ by at most 4.
     - ``test=axi,progress``
   * - E3
     - After a ``FLIP`` and ``SCAN`` in one write the drain holds the reads
       off, and the first count after it was not given.
     - medium
     - Reads at edges *B* to *B* + 6 of such a write return zero.
     - ``test=axi,progress``
   * - E4
     - "Like every other register" was false for ``OP_SELECT`` and for the
       first edge of a core reset.
     - low
     - A read at edge *E* returns the count after edge *E* - 1.
     - ``test=axi,progress``
   * - E5
     - The register was said to count reads made, while the rules count
       reads issued, discarded ones included.
     - low
     - The register row counts scan reads issued.
     - ``test=axi,progress``
   * - E6
     - ``STATUS.core_in_reset`` at the first edge after a core reset was
       stated only beside the new register, and the reset row assumed a
       ``clk_cfg`` edge.
     - low
     - The Resets table gives both registers during a core reset.
     - ``test=reset_core``, ``test=axi,progress``
   * - E7
     - A write with ``cfg_wstrb`` of zero to a read-only register could be
       read as OKAY, like such a ``CTRL`` write.
     - low
     - SLVERR with any ``cfg_wstrb``.
     - ``test=axi,progress``
   * - E8
     - ``ABORT`` combined with ``FLIP`` or ``SCAN`` during a scan, and
       ``FLIP`` alone, were left to inference.
     - low
     - Only an ``ABORT`` written alone stops a scan, and ``FLIP`` does not
       change the register.
     - ``test=axi,progress``
   * - E9
     - Repeated statements, an impossible table row and facts strung with
       colons.
     - low
     - Rewritten.
     - none needed

Findings after release 1.1's sign-off
-------------------------------------

A draw of mutants with another seed left a case that the bench could not
catch without going against the interface specification, which showed that
the specification contradicted itself. The fix is in the interface
specification, Resets.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Resets said that outputs show their loaded values until the first
       edge that samples a reset low, while its table, the integration
       guide and AXI4 require the ready and valid outputs to be low
       whenever ``rst_cfg_n`` is low. A slave whose ``cfg_rvalid`` stayed
       high in that cycle passed the bench.
     - low
     - The five handshake outputs are named as gated by ``rst_cfg_n``, low
       from the moment it falls. The RTL already did so.
     - ``test=reset_cfg``, ``test=axi``
