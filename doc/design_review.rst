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

Review of the gated register file clocks
----------------------------------------

The register file clock gates of release 1.2 (specification, Clocks, resets
and modes) were reviewed by working each case edge by edge through the plan,
the pipe's RTL and the register file's model and views, with the enable
counts below taken from the twelve bench runs on a copy of the model that
counts them.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A request reads its word at the edge at which the request three
       ahead writes it (edge 6 of the earlier one). Both gates pass that
       edge, because both enables were launched at edge 5, and the model
       returns the inverted word.
     - none
     - None needed. The compare against R6 clears every bank select in
       that cycle, so R3 takes the R6 value and no bank data. The gates
       pass the same edges as before. The workload has 1,193 such reads.
     - ``test=hazards``, ``test=workload``
   * - G2
     - Updates of one index at distances 1 to 4. At distances 1 to 3 the
       later read misses the earlier writes, and at distance 4 it reads at
       the edge after the write.
     - none
     - None needed. The compares against R4, R5 and R6 clear the selects at
       distances 1 to 3, and the newest match wins. At distance 4 the write
       gate passed the write edge one cycle before the read. A first-ever
       read has a clear valid tag, so its read gate stays shut and its
       select low.
     - ``test=hazards``, ``test=random``
   * - G3
     - A scan read in an idle cycle *n*. ``scan_issue`` in cycle *n* + 1
       sets ``bank_read_enable`` at edge *n* + 2, the read gate passes edge
       *n* + 3, and ``macro_select`` is set at that edge.
     - none
     - None needed. The frozen copy's valid tag qualifies the enable, so an
       invalid copy gets no edge and reads zero. The gate loads only the
       register's output, so the worst setup path of run V at SS (+4.0 ps,
       ``scan.pipes[1].issued[0]`` to ``bank_read_enable[2]``) keeps its
       slack.
     - ``test=scan_fifo``, ``test=workload``, ``test=abort``
   * - G4
     - ``FLIP`` and ``SCAN`` performed together at edge *F*, with the last
       write of the closing epoch at *F* + 5.
     - none
     - None needed. The drain holds ``scan_issue`` low until cycle *F* + 6,
       so the first scan enable is set at *F* + 7 and the first scan read
       edge is *F* + 8. The gates pass the same edges as the enables.
     - ``test=flip_edge``, ``test=axi,progress``
   * - G5
     - A core reset in traffic, first sampled low at edge *R* and released
       at edge *E*, and the first cycle after it.
     - none
     - None needed. At *R* the gates still pass the read and write launched
       at *R* - 1, as the ungated clocks did, and the write holds a correct
       value of a request that gets no response. ``macro_select`` clears at
       *R*. Both enables are low after edges *R* to *E*, because the cycle
       before *E* has R1 and the scan engine empty, so no gate passes an
       edge from *R* + 1 to *E* + 1. The tags clear at *R* + 1 to *E*, so
       each read after the reset stays disabled until a write has set its
       valid tag, and no stale read data is used.
     - ``test=reset_core``, ``test=reset_both``, ``test=random``
   * - G6
     - Scan shift with ``scan_en`` high, and capture cycles with it low
       between shifts.
     - none
     - None needed. With ``SE`` high the gates pass every edge, as the
       ungated clocks of release 1.1 did, and the register files take
       shifted enables, addresses and data. Their contents are undefined
       after shifting in both releases, and a core reset clears the tags.
       In a capture cycle a gate passes the edge only when the shifted
       enable that the register file samples is high. Sign-off holds
       ``scan_en`` at one in ``shift`` and times the gated pins, and the
       flow leaves it free.
     - sign-off ``slack`` in ``shift`` at FF, scan shift check on the final
       netlist
   * - G7
     - The gate's enable against the gated edge, with the gate's clock pin
       ahead of the register file pin by the gate's own delay (96 ps at TT,
       146 ps at SS and 68 ps at FF for an ``ICGx1`` on 26 fF).
     - none
     - None needed. At SS the enable has the period less the 30 ps
       uncertainty, the gate's delay, the offset, a clock to output and
       40 to 50 ps of gate setup, about 660 ps less the offset. At FF it
       changes at least a clock to output, the offset and 68 ps after the
       gate's edge, against a hold constraint of -9 to -25 ps.
     - sign-off ``slack`` (gating) at SS and FF
   * - G8
     - The saving comes from the view alone, which charges 1.345 pJ on
       every rising and falling clock edge with no enable condition. The
       workload enables 23,538 reads and 23,411 writes in 6,461 cycles
       (7.27 of 48 clock pins a cycle), which cuts the clock pins from
       136.9 mW to 20.7 mW. A real register file that charged 10% of that
       energy for a disabled edge would save 11.6 mW, not 116 mW.
     - medium
     - State the saving as the view's, and ask the memory release for the
       energy of a disabled edge. The workload matters little, since at
       most one read and one write port of a pipe are enabled in a cycle,
       which caps the gated pins at 22.8 mW for any traffic. Read data
       while ``ren_in`` is low does not matter, because no select takes a
       bank that was not read.
     - sign-off ``power`` on ``test=workload``, a figure with no limit
   * - G9
     - A read of ``rdata_out`` from a bank whose read was not enabled, and
       the claim that read data and contents are unchanged.
     - none
     - None needed. ``macro_select`` is ``bank_read_enable`` registered at
       the read edge, and ``read_data`` takes only selected banks, so
       neither the forwarding nor ``scan_data`` sees another bank. The model
       changes ``rdata_out`` and its words only at an edge with the port's
       enable high. With the gates, all twelve runs pass with the same
       enable counts as without them, and each clock pin rises once per
       enabled access.
     - every bench run
   * - G10
     - An enable or ``scan_en`` that changes while the gate's clock is
       high.
     - none
     - None needed. The latch is shut while the clock is high, and the
       gate's output is low while the clock is low. With the gate's clock
       early, the enables change in its high phase.
     - sign-off ``slack`` (gating), ``gatesim``
   * - G11
     - A gate that only adds or removes edges on an idle register file
       changes no port, because the register file ignores an edge with its
       enable low. A copy with every bank gate held open passes all twelve
       runs. A drawn mutant that opens one bank's gate cannot be caught, so
       sign-off must prove it equivalent or set it aside as a change of a
       register file's pins while idle, or it stays a survivor.
     - low
     - Check that each register file clock pin rises as often as its
       enable is sampled high in the workload's activity (23,538 read and
       23,411 write edges in all). A read gate one cycle late fails
       ``test=workload`` at cycle 31, so a shut or late gate needs no new
       test.
     - new own check on the power run's activity, ``test=workload``
   * - G12
     - An ``ICGx1`` cannot drive a register file clock pin (25 fF). At
       26 fF its output rises in about 195 ps at TT, 302 ps at SS and
       138 ps at FF, against the 60 ps clock slew at TT and the register
       file's 227 ps limit, which is also the end of its tables.
       ``electrical`` fails at SS on all 48 pins. Sign-off's clock slew
       counts only register sinks (7,976 of 8,000 clock pins in run V,
       whose register file pins at 36.0 ps stood above the reported
       33.5 ps), so the 195 ps at TT would pass there.
     - high
     - The flow sizes these 48 gates up to ``ICGx8DC``, whose table gives
       27 ps of slew and 22 ps of delay at TT into 26 fF, and places each
       beside its pin. The gate's delay is counted in the offset, and an
       own check measures the slew at the 48 pins at every corner.
     - sign-off ``electrical`` at SS, ``make gate-clock-check`` (run W:
       23.0 ps at TT at most)
   * - G13
     - The offset is not given. The plan points to a derivation under Sizes
       and margins that is not there and leaves out the gate's delay, so no
       flow setting or check can hold the arrival.
     - medium
     - Derived there, with the offset measured on run W's final layout (11.3
       to 34.2 ps at FF, 18.7 to 47.4 ps at SS). At FF the lower bound is the 50 ps input
       hold, 8 ps of uncertainty and the 5 ps that the flow keeps, less the
       shortest clock-to-pin delay from R2 and R4 without delay cells (about
       50 ps), plus the spread of those registers around their mean and the
       derate on the clock path below the tap. The upper bound is the read
       data hold into R3, whose 196 ps derated clock to output must cover
       the offset, about 180 ps. Record the measured arrival at each corner.
     - sign-off ``slack`` (hold) at FF in ``func`` and ``shift``, run record
   * - G14
     - Setup from R2 and R4 into the register file, the read data path
       into R3, hold in ``shift`` and the 47 ps port-register window, with
       the register file clocked ahead of its registers.
     - none
     - None within the range of G13. In run V setup into a register file
       had at least +419 ps at SS (``wdata_in[22]`` of
       ``pipes[2].banks[0]``), with its pins about 50 ps after their
       registers (0.199 ns against 0.148 ns at FF). The read data path
       gains the offset, and hold in ``shift`` takes the same paths as at
       FF in ``func``. The mean arrival leaves out macros and clock gates,
       so the port budgets do not move, and only the new taps can move port
       registers, against 17 ps of margin at SS (30.2 ps of 47.15 ps).
     - sign-off ``slack`` at SS and FF in both modes, sign-off ``clocks``
