Stateful counter stage: rebank plan
===================================

Each of the four update pipes of ``sra_stage`` keeps two copies of its 192
counters of 64 bits. Before the memory release, each copy was to be held in
one two-port ``fakeregfile_128x64`` macro. The release withdrew that macro,
so every copy is now split into banks of the two-port ``fakeregfile_64x64``
register file. The banks keep the depth (every index of the copy), the width
(64 bits) and the latency (six cycles from request to response) of the plan
before the release. At 192 indices a copy takes three banks, so a pipe has
six and the stage has 24.

The ports, their timing budgets and the register map are unchanged. You can
use the tables below to relate the macro instances in the netlist and the
layout to the counters that they hold.

Banks and indices
-----------------

Bank *k* of a copy holds the indices 64\ *k* to 64\ *k* + 63 at the address
``index[5:0]``, and ``index[7:6]`` chooses the bank.

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 44

   * - Bank
     - ``index[7:6]``
     - Indices
     - Address
   * - 0
     - 0
     - 0 to 63
     - ``index[5:0]``
   * - 1
     - 1
     - 64 to 127
     - ``index[5:0]``
   * - 2
     - 2
     - 128 to 191
     - ``index[5:0]``

An index from 192 to 255 is out of range. It enables no bank, for reads and
writes alike.

Instance names
--------------

Every register file is the instance ``pipes[p].banks[b].memory.macro``, where
*p* is the pipe (0 to 3) and *b* counts the banks of both copies. The banks
with *b* from 0 to 2 hold copy A, and those with *b* from 3 to 5 hold copy B.
The flat netlist writes each name as an escaped identifier, for example
``\pipes[2].banks[4].memory.macro``. The database and the DEF escape the
brackets instead (``pipes\[2\].banks\[4\].memory.macro``), so a script that
finds the instances by name must strip the backslashes first.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 22 32

   * - *b*
     - Copy
     - Bank
     - Indices
     - Placement in the pipe column
   * - 0
     - A
     - 0
     - 0 to 63
     - west side, top, ``MY``
   * - 1
     - A
     - 1
     - 64 to 127
     - west side, middle, ``MY``
   * - 2
     - A
     - 2
     - 128 to 191
     - west side, bottom, ``MY``
   * - 3
     - B
     - 0
     - 0 to 63
     - east side, top, ``R0``
   * - 4
     - B
     - 1
     - 64 to 127
     - east side, middle, ``R0``
   * - 5
     - B
     - 2
     - 128 to 191
     - east side, bottom, ``R0``

The four pipe columns stand in pipe order from west to east, so the 24
instances form eight columns of three in the macro band. Copy A is mirrored so
that its pins face the channel between the copies, where the pipe's datapath
is placed. Which copy is live for an index is held in the tag flops, not in
the bank numbering (see Stateful counter stage: specification, section Epoch
tags).

Bank select in the read cycle
-----------------------------

Edge *n* is the rising edge of ``clk_core`` that begins cycle *n*, and the
request is on the port in cycle 0. The bank select that the rebanking adds
sits in the macro read cycle, between edges 3 and 4, so no stage is added.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Banks
   * - 2
     - R2 registers one read enable for each of the six banks. Only the bank
       that ``index[7:6]`` addresses in the copy to be read is enabled, and
       none when that copy's valid tag is clear. All six banks share the read
       address ``index[5:0]``.
   * - 3
     - The enabled bank reads. A registered copy of the six enables is taken
       at the same edge.
   * - 3 to 4
     - The banks' outputs (218 ps after the edge) are selected by that copy of
       the enables. A bank that was not enabled, or a forwarding match, gives
       zero, so the copy select and the zero for an invalid copy come with
       the bank select.
   * - 4
     - R3 takes the read data.
   * - 6
     - R4 writes the result to the one bank of the copy that the update
       writes, at the address ``index[5:0]``. The write masks are tied to all
       ones.

Latency
-------

The six-cycle latency is kept because the bank select shares the macro read
cycle with the copy select instead of taking a register stage of its own.
The select is an OR of the six banks' words, each gated by its registered
enable, so it adds only a few gate levels to that cycle. The write goes to
one bank at edge 6, where the single macro was written, and the forwarding
from R4, R5 and R6 covers the three writes that a read can miss, whichever
bank they go to.

The latency match replays a sustained workload of 9,400 cycles on the stage
and compares every response, register access and snapshot beat with the
reference model (``scripts/latency_match.py``). Both views below match, cycle
for cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 22 30 22

   * - View
     - Command
     - Result
     - Run time
   * - RTL
     - ``make latency``
     - 33,397 responses, 30 writes, 24 reads, 3 packets, 737 beats,
       0 differences
     - 6 s
   * - Final netlist of run T, the release run (``6_final.v``)
     - ``make latency-netlist``
     - 33,397 responses, 30 writes, 24 reads, 3 packets, 737 beats,
       0 differences
     - 148 s

The RTL was run at its frozen state, and the netlist is run T's final one,
with the scan chains in and ``scan_en`` held low.
``make latency-netlist`` takes the netlist of ``build/flow`` unless you set
``LATENCY_NETLIST``. It runs Icarus Verilog on the kit's cell models with
their timing sections dropped, because those sections declare signals after
their first use and drive them twice, which Icarus Verilog refuses. The
simulation has no delays, so it shows the function and latency of the
netlist, not its timing.

The register file's output delay comes from its typical-only view, so
sign-off times it with a 10% derate, and figures that rest on it are
estimates.

Withdrawn macro
---------------

``fakeregfile_128x64`` is removed from the kit view that the flow builds, so
no step can find it. ``scripts/check_kit.sh`` fails if the kit view defines
it, or if the netlist instantiates anything other than standard cells and
``fakeregfile_64x64``. If you check a hand-off netlist yourself, you should
find exactly 24 instances of ``fakeregfile_64x64`` and none of any other
macro.
