Stateful counter stage: specification
=====================================

The stage ``sra_stage`` is one of eight identical stateful stages in the
packet pipeline of a telemetry SmartNIC. It keeps 64-bit counters for four
update pipes, 192 indices per pipe, with two copies of every counter so that
one copy can be frozen as a snapshot while the other keeps counting. It is a
flat block on ASAP7, closed at 1.06 GHz (943 ps) at SS, 0.63 V and 100 C with
on-chip variation. Its memories are 24 two-port ``fakeregfile_64x64`` macros.
The memory release that withdrew the 128x64 two-port macro forced the
rebanking described below, at the same depth, width and latency as before.

The behaviour at the ports and registers is specified in Stateful counter
stage: interface.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Module
     - Clock
     - Contents
   * - ``sra_stage``
     - both
     - Top level, four pipes, scan engine, configuration, pass-through
   * - ``sra_pipe``
     - ``clk_core``
     - Stages R1 to R6, tag array, lookup, forwarding, functions, bank
       read and write, scan read slot
   * - ``sra_bank``
     - ``clk_core``
     - Wrapper of one ``fakeregfile_64x64``, the only macro in the RTL,
       with a clock gate on each of its clock pins
   * - ``sra_scan``
     - ``clk_core``
     - Scan index counters, per-pipe snapshot buffers, packer, stream
   * - ``sra_core_control``
     - ``clk_core``
     - Command receiver, epoch register, flip drain, sticky errors
   * - ``sra_config``
     - ``clk_cfg``
     - AXI4-Lite slave, register map, ``OP_SELECT``, command sender
   * - ``sra_passthrough``
     - ``clk_core``
     - Two register stages of the host-DMA completion bus
   * - ``sra_clock_gate``
     - either
     - Clock-gate wrapper, mapped to ``ICGx1`` at synthesis

Update pipeline
---------------

Each pipe has the stages below. Cycle 0 is the cycle in which the request is
on the port, and the response is on the port in cycle 6, exactly as in the
pre-release block.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Edge
     - Register
     - Work before the edge
   * - 1
     - R1 request
     - Port inputs, entry epoch stamp, range check
   * - 2
     - R2 lookup
     - Tag select by index (192 to 1), copy decision, tag update, op
       translation, bank read enable and address
   * - 3
     - macro read
     - R2 drives the macro read pins from registers placed beside the banks
   * - 4
     - R3 read data
     - Macro output (218 ps), bank select, copy select, zero for an invalid
       copy
   * - 5
     - R4 result
     - Forwarding, then the function
   * - 6
     - macro write, R5
     - R4 drives the macro write pins. R5 and its copy beside the north pins
       hold the response.

The read of a request misses the writes of the three requests ahead of it,
because the third writes at the same edge as the read. The forwarding
therefore compares the R3 index and copy against R4, R5 and R6 (a copy of R5
one cycle later) and takes the newest match. The compare, the select and the
function fit in one cycle, and the loop from R4 through the function back to
R4 is the critical recurrence. The design never depends on the value that a
macro returns when one address is read and written at the same edge.

An out-of-range index (at or above ``INDICES``) reads and writes nothing and
never matches in the forwarding.

Epoch tags
----------

Every index has four tag flops: a live-copy select, a current-epoch tag that
says that the live copy was written in the current epoch, and a valid tag for
each copy. A copy whose valid tag is clear reads as zero, so the macros need
no initialization. No tag holds an epoch number, so an index left untouched
for any number of epochs can never alias. The global epoch is one bit of
parity. That is enough because a request's stamp is compared with the epoch
only at its lookup, one edge after it is sampled, and two flips can't fall
within one cycle.

Every request carries its entry epoch, stamped at R1, and every copy decision
uses that stamp, never the epoch register of a later cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Update
     - Current-epoch tag
     - Reads
     - Writes
     - Tags after
   * - stamp is the current epoch
     - set
     - live copy
     - live copy
     - unchanged
   * - stamp is the current epoch
     - clear
     - live copy
     - other copy
     - live select toggles, current-epoch and valid tags set
   * - stamp is the previous epoch (in flight across the flip)
     - clear
     - live copy
     - live copy
     - valid tag of the live copy set

Every write sets the valid tag of the copy that it writes. The flip clears
every current-epoch tag at the edge at which the epoch toggles. Where that
clear and a lookup's set meet on one tag at one edge, the clear wins, while
the lookup's live-select toggle and valid set still apply. The frozen copy of
an index is the other copy when its current-epoch tag is set, and the live
copy otherwise.

Each pipe clears its tags from a register of ``rst_core_n``, one edge after
the port. The port's input budget could not cover the fan-out to all 768 tags
of a pipe (run K missed setup by 20 ps there). The delay cannot be seen at the
ports: the core reset lasts at least four edges, and at the first edge after
it neither an update nor a scan read looks up a tag and no command is
performed.

The last request of the closing epoch writes its copy five cycles after the
flip edge, so the scan engine makes no read before the sixth. After that
drain no write can reach a frozen copy.

Banks
-----

Bank *k* of copy *c* of pipe *p* holds indices 64\ *k* to 64\ *k* + 63 at
address ``index[5:0]``. At 192 indices each copy takes three banks, so a
pipe has six and the stage 24. The write masks are tied to all ones. The
pre-release block had one 128x64 macro per copy, and the bank select added by
the rebanking sits in the macro read cycle, under the fixed six-cycle
latency.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rebank plan
   * - Macro
     - ``fakeregfile_64x64``, 8.36 by 28 um, pins on its west edge on M4
   * - Per copy
     - bank 0 (indices 0 to 63), bank 1 (64 to 127) and bank 2 (128 to 191)
   * - Read
     - only the addressed bank of the copy is enabled, and none when the
       copy's valid tag is clear. ``index[7:6]`` selects the output between
       edges 3 and 4.
   * - Write
     - only the bank and copy chosen by R4 are enabled at edge 6
   * - Withdrawn shape
     - ``fakeregfile_128x64`` is removed from the kit view that the flow
       builds, so no step can find it

Scan engine and snapshot stream
-------------------------------

A ``SCAN`` command starts one index counter per pipe. In a cycle in which R1
of a pipe holds no request, that pipe's lookup stage serves the scan engine
instead. The read takes the frozen copy, bypasses the forwarding and the
function, and goes to a four-entry buffer for the pipe. A pipe issues a scan
read only while its buffered entries plus its reads in flight (at most three)
are below four, so a buffer can never overflow. When all four buffers hold
index *i*, the packer takes the four values into a 256-bit holding register
and sends its two beats.

The scan time follows from the idle slots. With one idle slot in 16, each
pipe reads its 192 indices in at most 192 x 16 = 3,072 cycles. The drain
(six cycles), the handshake to the core (one), the read latency (three) and
the two beats of the last index add about 12, so a scan ends within about
3,084 cycles, against the requirement of 2,100 cycles per 128 indices
(3,150 at 192).

An ``ABORT`` stops the index counters, cancels the reads in flight, empties
the buffers and clears scan busy in the same cycle. The holding register is
kept only when it holds the last index, so that the packet can finish with
its real beats.

Configuration and commands
--------------------------

The AXI4-Lite slave and the registers ``OP_SELECT`` and ``CTRL`` are on
``clk_cfg``. ``STATUS``, ``EPOCH`` and ``ERRORS`` are held on ``clk_core``
and read directly, since the clocks are synchronous.

A ``CTRL`` write or an ``ERRORS`` clear crosses to ``clk_core`` by a request
and acknowledge handshake. The ``clk_cfg`` side raises a request level with
the command. The ``clk_core`` side detects its rising edge, judges and
performs the command at that edge, and raises an acknowledge level that
carries the outcome. The ``clk_cfg`` side takes the outcome at its next edge,
raises ``cfg_bvalid`` and drops the request, and the core drops the
acknowledge when it sees the request fall. Each write therefore acts exactly
once, whichever ``clk_core`` edge a ``clk_cfg`` edge falls on, and no event
can fall between two ``clk_cfg`` edges. While the core is in reset, and in
its first cycle after, the ``clk_cfg`` side answers with SLVERR itself from a
registered copy of ``rst_core_n``, and keeps the request low, so the core
never sees a stale request when it leaves reset.

Protocol models
---------------

Two Murphi models check the command crossing and one update pipe cycle by
cycle (see Protocol models). They settled the following points, which the
RTL follows:

* The request, or the ``clk_cfg`` side's own SLVERR, is raised at the
  ``clk_cfg`` edge at which the later of the write address and the write data
  is accepted. Only then is a write accepted before a configuration reset
  still performed.
* The ``clk_cfg`` side must see a core reset from a copy of ``rst_core_n``
  clocked by ``clk_core`` together with the live input. A copy clocked by
  ``clk_cfg`` alone leaves a request unanswered when the core reset starts one
  ``clk_core`` cycle after the request.
* While the ``clk_cfg`` side waits, an outcome from the core wins over a core
  reset seen at the same edge, so a ``FLIP`` performed just before a reset is
  answered OKAY.
* The drain is needed by the scan alone. A first scan read at *F* + 5 reads a
  word that the last request of the closing epoch writes at the same edge, so
  the bound is exact.
* The copy compare in the forwarding is not needed for correctness, because
  the pipe model passes without it. It is kept as a guard.
* The handshake needs a core reset of at least two ``clk_core`` edges and a
  configuration reset of one ``clk_cfg`` edge, so the specified minimum
  lengths of four and two edges hold with margin.

Each error trace that the models gave on a planted fault is kept under
``tests/cases/model/`` and is the source of a directed case in the testbench.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk_core``
     - 943 ps
     - 10 ns
     - pipes, scan engine, stream, pass-through, macros
   * - ``clk_cfg``
     - 1,886 ps, ``clk_core`` divided by two outside the block
     - 10 ns
     - AXI4-Lite slave and registers

The constraints make ``clk_cfg`` a generated clock of ``clk_core``, and every
path between the two is timed as synchronous. The block has no synchronizer.
The integration limit on the arrival difference between the two clock pins
is 25 ps, and the crossings are timed with ``clk_cfg`` that much early and
late. Both resets are synchronous, because the kit's scan flops have no
asynchronous reset.

All flops are scan flops on 16 chains whose lengths differ by at most one.
Clock gates are ``ICGx1`` cells behind ``sra_clock_gate``, and ``scan_en``
drives every gate's test enable so that every flop shifts. A chain that
passes from ``clk_cfg`` flops to ``clk_core`` flops does so through a lockup
latch.

The clock trees must place the port registers within 47 ps (5% of the
period) of their clock's mean arrival at every corner. The port registers
are R1 and the response copy of R5, both pass-through stages, the stream
registers and the AXI4-Lite registers.

Register file clocks
~~~~~~~~~~~~~~~~~~~~

The register files' Liberty charges 1.345 pJ on every edge of ``rclk`` and of
``wclk``, whether the port is enabled or not. In release 1.1 every one of the
48 clock pins saw every edge, about 137 mW of the block's 237 mW. The
pipeline enables at most one of a pipe's six read ports and one of its six
write ports in a cycle, so from release 1.2 each clock pin has its own clock
gate in ``sra_bank``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Gate
     - Enable
     - Test enable
   * - Read
     - ``bank_read_enable`` of the bank, the R2 register that drives
       ``ren_in``
     - ``scan_en``
   * - Write
     - ``bank_write_enable`` of the bank, the R4 register that drives
       ``wen_in``
     - ``scan_en``

Each gate is an ``ICGx1`` behind ``sra_clock_gate``, which the flow sizes up
to ``ICGx8DC`` because a clock pin loads 25 fF. ``ICGx1`` would drive it with
195 ps of slew at TT, against the clock slew limit of 60 ps, and ``ICGx8DC``
gives 27 ps. Its latch is open while
the clock is low, so the enable that passes an edge is the value that the
enable register launched at the edge before. That is the value that the
register file samples on ``ren_in`` or ``wen_in`` at the edge, so a register
file now sees a rising edge on a clock pin exactly in the cycles in which it
samples that port's enable high, and no edge otherwise.

Read data and contents are unchanged by the gates. A register file updates
``rdata_out`` only at an edge with ``ren_in`` high and writes only at an edge
with ``wen_in`` high, so an edge that the gate removes is one at which the
register file would have done nothing. The design never reads ``rdata_out``
of a bank whose read was not enabled at the edge before, because the bank
select is the registered ``bank_read_enable``.

While ``scan_en`` is high both gates are open and the register files see
every edge, as in release 1.1. The register files are not on the scan chains,
and their enables then carry shifted data, so their contents are undefined
after shifting. A ``clk_core`` reset clears every valid tag, after which
every counter reads as zero, so the function does not depend on them.

The gates move the register files' clock arrival away from the registers'
tree. Each gate is placed beside its register file's clock pins, and its
clock input is taken from the ``clk_core`` tree at a point chosen so that the
clock pin arrives ahead of the mean arrival of the registers that launch into
it. The offset is derived from the slack on both sides of the register file.
The inputs (read address and enable from R2, write address, data and enable
from R4) need 50 ps of hold. An early clock pin turns that hold into clock
arrival rather than delay cells, and costs setup time on these short paths.
The read data path from ``rdata_out`` through the bank and copy select to R3
gains the same time. The gate's enable is launched after the gate's own
clock edge, so its hold is met by the offset too, and its setup has most of a
cycle. The derivation and the measured arrival are below, under Sizes and
margins.

Floorplan
---------

The core is a rectangle of 1.3 to 1 at 50% starting utilization, divided into
three horizontal bands, two flop columns at the west and east edges, and four
pipe columns in pipe order from west to east under their north pins.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Region
     - Size
     - Contents
   * - North band
     - 23.76 um high
     - Each pipe's R1, R5 and tag array with its lookup, under its pins
   * - Macro band
     - 88 um high
     - Each pipe's banks in a 2 by 3 block, with the datapath channel
   * - South band
     - 20 um high
     - Snapshot buffers, packer, stream registers, AXI4-Lite registers and
       the command transfer
   * - West and east columns
     - 6 um wide
     - Pass-through stages 1 and 2, and the outer macros' halos
   * - Pipe columns
     - 39.66 um wide
     - One pipe each

In each pipe column, copy A stands on the west side mirrored (``MY``, pins
facing east) and copy B on the east side unmirrored (``R0``, pins facing
west), with bank 0 at the top, then banks 1 and 2. The channel between them,
20.94 um wide, holds R2, R3, the forwarding, the function, R4, R5 and R6, and
each register file's two clock gates, fixed in the rows beside its clock pins
before placement. From release 1.2 the register files are clocked ahead of
their registers, so their inputs need few hold buffers (see Register file
clocks).
Neighboring pipes' banks stand back to back. Macros are placed ``R0`` or
``MY`` only, because their pins are on one vertical M4 edge.

The macros block M1 to M4 over their area, so over the macro band the
pass-through can use only M6 between the power straps. Most of its pins
therefore stand at the heights of the north and south bands, where it runs on
M4 and M6, and only the rest crosses the macro band on M6.

Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps (M5
over the macros to reach their M4 supply pins), and M8 and M9 straps for
power only, with the block's supply pins on M9.

Sizes and margins
-----------------

The plan estimated 45,000 placed instances at 128 indices. Trial synthesis
at each allowed size (see ``runs/``) gave far fewer cells than estimated, so
the size was set to the value whose placed instance count, with the clock
tree, hold buffers and repair, comes nearest 50,000.

.. list-table::
   :header-rows: 1
   :widths: 16 20 14 20 30

   * - ``INDICES``
     - Synthesized cells
     - Flops
     - Placed instances
     - Expected with tree and repair
   * - 96
     - 23,671
     - 6,383
     - not placed
     - under 40,000
   * - 128
     - 26,604
     - 6,895
     - 33,180
     - about 41,000
   * - 160
     - 29,407
     - 7,460
     - 41,325 (large outline)
     - about 46,000
   * - 192
     - 34,164
     - 7,972
     - 42,711
     - about 50,000 to 52,000

At 192 the outline is derived from the frozen RTL's synthesized netlist by
``flow/scripts/outline.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - Value
   * - Standard-cell area
     - 5,008 um2 synthesized, 5,590 um2 after the scan-flop swap
   * - Macro area
     - 24 x 8.36 x 28 um = 5,618 um2
   * - Core at 50% starting utilization
     - (5,590 + 5,618) / 0.5 = 22,415 um2
   * - Core outline at 1.3 to 1
     - 170.70 by 131.31 um, snapped to the 2.16 um grid as 170.64 by
       131.76 um (aspect 1.295, 49.8%)
   * - Pipe columns
     - 4 x 39.66 + 2 x 6.0 = 170.64 um
   * - Bands
     - 20.0 + 88.0 + 23.76 = 131.76 um

The north band is about half of the 39 um that the first plan gave it at
128 indices, because the three-bank macro band takes 88 um of a height fixed
by the utilization and the aspect ratio. The tag flops that don't fit there
are placed at the top of the channels, next to the lookup that reads them.
The outline was fixed at RTL freeze from the frozen netlist. The runs before it
used 168.48 by 129.60 um, derived from an earlier netlist.

The port budgets leave the following time inside the block, after the 30 ps
setup uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Interface
     - Budget outside
     - Time left inside the block
   * - Update request
     - 375 ps
     - 538 ps from pin to R1
   * - Response
     - 375 ps
     - 538 ps from the R5 copy to the pin
   * - Pass-through in
     - 515 ps
     - 398 ps from the west pin to stage 1
   * - Pass-through out
     - 470 ps
     - 443 ps from stage 2 to the east pin
   * - Snapshot stream
     - 425 ps
     - 488 ps each way
   * - AXI4-Lite
     - 945 ps
     - 912 ps of the 1,886 ps period

The macro read cycle holds 218 ps of macro output delay, 240 ps with the 10%
derate of its typical-only timing view, ahead of the bank and copy select.

The register files' clock offset (see Register file clocks) is bounded on
both sides. Below, at FF, an input holds without delay cells when the
offset plus the launching path (clock to output of R2 or R4 and the buffers
that drive the six banks of a pipe) covers the 50 ps hold, the 8 ps
uncertainty and the 5 ps that the flow keeps. The read address and data
paths have about 40 to 60 ps at FF, so an offset of 10 to 20 ps is enough.
Above, the read data must hold at R3, where the register file's 196 ps of
early clock to output (218 ps less 10%) must cover the offset, the
uncertainty and R3's hold, so the offset must stay under about 180 ps. The
inputs' setup had at least 419 ps of slack at SS in release 1.1, and the
read data path gains what the inputs lose.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - SS
     - TT
     - FF
   * - ``ICGx8DC`` clock to output into a clock pin (26 fF)
     - 32 ps
     - 22 ps
     - 17 ps
   * - Offset at the clock tree stage, two levels (run W)
     - 21 to 44 ps
     - 15 to 35 ps
     - 11 to 29 ps
   * - Offset, measured on run W's final layout
     - 18.7 to 47.4 ps
     - 14.4 to 38.9 ps
     - 11.3 to 34.2 ps
   * - Offset, measured on run X's final layout (two levels, buffers beside
       their tree twins)
     - -5.8 to 39.4 ps
     -
     -
   * - Offset at the clock tree stage, three levels, three register files a
       buffer (run X's placement)
     - 31.6 to 58.9 ps
     - 19.9 to 46.8 ps
     - 12.1 to 39.7 ps
   * - Offset, measured on run Z's final layout
     - 20.6 to 65.2 ps
     - 16.3 to 50.6 ps
     - 13.1 to 42.3 ps
   * - Clock pin slew, run W
     - 32 to 34 ps
     - 22 to 23 ps
     - 16 to 17 ps

The gates hang on a copy of a register tree buffer, on the same input net,
three levels above the leaf nearest each register file, so that the three
buffer stages below that point in the registers' path give the offset less
the gate's own delay. The copy stands beside the tree buffer that it copies,
so that the long wire to the gates is its own output and not the tree's.
Register files that share that tree buffer share its copy, three at most, the
nearest together.

Two levels were measured first. Their copy beside the gates put a long wire
on the tree's net (61.8 ps of slew at TT at a copy's input in run W); beside
its twin the offset shrank, and routing took up to 21 ps more of it, which
left one register file 5.8 ps behind its registers at SS in run X. Four
levels took the gates to the tree's first level, from where their long
branches moved the registers' skew and needed more hold buffers than two
levels did (4,693 against 4,234 at the clock tree stage, before delay cells
were allowed). At three levels, one copy for each register file gave 42 to
76 ps at SS but put 12 more loads on each first-level net, which made every
register 11 ps later and the worst setup path 8 ps worse at the clock tree
stage (from ``snap_tready`` to a scan clock gate near the root, whose
latency does not move). One copy for all the register files of a tree
buffer left the furthest of five 19 ps ahead at SS. Three at most gave
31.6 to 58.9 ps at SS, the registers 4 ps later, setup as at two levels
(-9.8 ps against -9.2 before global route) and 2,174 hold buffers against
2,191. ``make gate-clock-check`` measures the
offset and slew of all 48 clock pins on the final layout at each corner.

The static IR drop budget is 2% of the supply on VDD and on VSS, with 2.5 mW
for each macro (60 mW for the 24). SLVT cells are at most 32% of the
cells, and LVT is the main flavor.
