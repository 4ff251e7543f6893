Stateful counter stage: interface
=================================

The stage ``sra_stage`` holds 64-bit counters for four independent update
pipes. Each pipe has ``INDICES`` counters (192), and every counter has two
copies, so that one copy can be frozen as a snapshot while the other keeps
counting. You update counters on the four update ports, freeze a snapshot with
a ``FLIP`` command, and read the snapshot out on the snapshot stream with a
``SCAN`` command. Commands and settings arrive on an AXI4-Lite slave on
``clk_cfg``. A 577-bit bus from the host DMA passes through the block.

Cycle numbers count ``clk_core`` cycles, and edge *n* is the rising edge of
``clk_core`` that begins cycle *n*. An input is sampled at the edge that ends
the cycle in which it is on the port.

Ports
-----

All ports are synchronous to ``clk_core`` except the AXI4-Lite ports
(``cfg_*``), which are synchronous to ``clk_cfg``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``clk_core``
     - in
     - Core clock, 943 ps
   * - ``clk_cfg``
     - in
     - Configuration clock, ``clk_core`` divided by two outside the block.
       Its rising edges coincide with every second rising edge of
       ``clk_core``.
   * - ``rst_core_n``
     - in
     - Core reset, active low, synchronous to ``clk_core``
   * - ``rst_cfg_n``
     - in
     - Configuration reset, active low, synchronous to ``clk_cfg``
   * - ``upd<p>_valid``
     - in
     - Update request of pipe *p* (0 to 3)
   * - ``upd<p>_index[7:0]``
     - in
     - Counter index
   * - ``upd<p>_op[1:0]``
     - in
     - Op code, translated by ``OP_SELECT``
   * - ``upd<p>_operand[31:0]``
     - in
     - Operand, zero-extended to 64 bits by every function
   * - ``rsp<p>_valid``
     - out
     - Response of pipe *p*
   * - ``rsp<p>_result[63:0]``
     - out
     - New value of the counter. Zero while ``rsp<p>_valid`` is low.
   * - ``snap_tvalid``, ``snap_tready``
     - out, in
     - Snapshot stream handshake (AXI4-Stream)
   * - ``snap_tdata[127:0]``
     - out
     - Snapshot beat. Zero while ``snap_tvalid`` is low.
   * - ``snap_tlast``
     - out
     - Last beat of a snapshot packet
   * - ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr[7:0]``
     - in, out, in
     - AXI4-Lite write address
   * - ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``
     - in, out, in, in
     - AXI4-Lite write data
   * - ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp[1:0]``
     - out, in, out
     - AXI4-Lite write response
   * - ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr[7:0]``
     - in, out, in
     - AXI4-Lite read address
   * - ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata[31:0]``, ``cfg_rresp[1:0]``
     - out, in, out, out
     - AXI4-Lite read data
   * - ``dma_in_data[511:0]``, ``dma_in_side[63:0]``, ``dma_in_valid``
     - in
     - Host-DMA completion bus, west side
   * - ``dma_out_data[511:0]``, ``dma_out_side[63:0]``, ``dma_out_valid``
     - out
     - The same bus, east side, two cycles later
   * - ``scan_en``
     - in
     - Scan shift enable. Hold it low in functional operation.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Scan chain inputs and outputs. The RTL drives ``scan_out`` low, and
       the layout connects the chains.

Updates
-------

A request is on the update port in cycle 0, with ``upd<p>_valid`` high, and
is sampled at edge 1. Its response is
on ``rsp<p>_valid`` and ``rsp<p>_result`` in cycle 6, for exactly one cycle.
Every request gets exactly one response, in order, unless a core reset
intervenes. The port has no backpressure. The upstream pipeline leaves at
least one cycle idle in every 16 consecutive cycles on each pipe, and the
stage relies on those cycles to read snapshots. The stage keeps working with
fewer idle cycles, but a scan then makes no progress on that pipe.

The op code is translated into a function by pipe *p*'s byte of
``OP_SELECT``: bits 2\ *n*\ +1 to 2\ *n* of the byte give the function of op
code *n*. After a configuration reset, op code *n* selects function *n*.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Function
     - Code
     - New value
   * - COUNT
     - 0
     - Bits 63:40 plus one, wrapping within 24 bits (packets), and bits 39:0
       plus the operand, wrapping within 40 bits (bytes). No carry passes
       between the two fields.
   * - ADD
     - 1
     - Value plus the operand, modulo 2\ :sup:`64`
   * - MAX
     - 2
     - The larger of the value and the operand, unsigned
   * - READ
     - 3
     - Unchanged

The response is the counter's new value. A request uses the ``OP_SELECT``
contents that are in force in its cycle 1.

An index at or above ``INDICES`` (192 to 255) is out of range.
It changes no counter and no tag, and it still gets its response in cycle 6,
with a result of zero. It sets the pipe's bit in ``ERRORS`` at edge 2.

After a core reset every counter reads zero.

Requests that meet on one counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests to one index of one pipe may arrive in consecutive cycles, or at any
other distance. The results are always those of executing the requests one at
a time in the order in which they were sampled. A request at distance 1, 2,
3 or 4 or more behind another request to the same index sees that request's
result. Pipes are independent, so the same index on two pipes names two
different counters.

Epochs and snapshots
--------------------

The stage counts in epochs. A ``FLIP`` command closes the current epoch. The
snapshot of an epoch holds, for every index, the counter's value after
exactly the requests that were sampled before the flip. Requests sampled
after the flip count on top of those values in the next epoch, so the
counters never lose or repeat a request. The ``EPOCH`` register counts the
flips since the core reset. Before the first flip the snapshot is all zero.

A command that is accepted is performed at the ``clk_core`` edge one cycle
before the edge at which ``cfg_bvalid`` rises for its write. Call the edge at
which ``cfg_bvalid`` rises *B*. For a ``FLIP``:

* A request sampled at edge *B* - 1 or earlier belongs to the closing epoch,
  and its update is in the snapshot.
* A request sampled at edge *B* or later belongs to the new epoch, and its
  update is not in the snapshot.

A request in flight across the flip never reaches the frozen snapshot after
the flip's drain. For a flip performed at edge *F*, ``STATUS.flip_draining``
rises at edge *F* and falls at edge *F* + 6, and a ``FLIP`` that would be
performed at edge *F* + 1 to *F* + 6 is refused. A scan started during the
drain waits for its end, and issues its first read at edge *F* + 7 at the
earliest.

Scans and the snapshot stream
-----------------------------

A ``SCAN`` command reads the snapshot of every index of every pipe and sends
it on the snapshot stream as one packet of 2 x ``INDICES`` beats of 128 bits:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Beat
     - ``snap_tdata[127:64]``
     - ``snap_tdata[63:0]``
   * - 2\ *i*
     - pipe 1, index *i*
     - pipe 0, index *i*
   * - 2\ *i* + 1
     - pipe 3, index *i*
     - pipe 2, index *i*

``snap_tlast`` is high on beat 2 x ``INDICES`` - 1 alone. The stream follows
AXI4-Stream: once ``snap_tvalid`` is high, it and ``snap_tdata`` and
``snap_tlast`` hold until ``snap_tready`` is high at a ``clk_core`` edge. You
may hold ``snap_tready`` low for any time. The stage reads snapshots only in
the idle cycles of each pipe, so scans never delay an update. With
``snap_tready`` held high and one idle cycle in 16 on every pipe, the
accepted ``snap_tlast`` beat comes at most 2,100 cycles per 128 indices
after the ``SCAN`` write's edge *B*, that is 3,150 cycles at 192 indices.

A scan may run while updates continue, and the snapshot it reads does not
change. ``snap_tlast`` is low while ``snap_tvalid`` is low.

``STATUS.scan_busy`` rises at the edge at which the ``SCAN`` is performed
(*B* - 1), and falls at the edge at which the last index enters the stream
register, whose first beat is then presented. ``STATUS.packet_open`` rises at
the edge at which the first beat of the packet is presented, and falls at the
edge at which the beat with ``snap_tlast`` is accepted.

An ``ABORT`` command stops a scan at the edge at which it is performed. A
beat counts as presented if ``snap_tvalid`` was high before that edge, and no
new index enters the stream register at that edge.

* No further snapshot reads are made, reads in flight are discarded, the
  buffered values are dropped, and ``STATUS.scan_busy`` clears.
* If the first beat of the last index has already been presented, the packet
  finishes normally with its real beats, and the abort is not recorded.
* Otherwise, if a beat is presented, it stays until it is accepted. The next
  beat is all zero with ``snap_tlast`` high, is presented at the edge at
  which the held beat is accepted, and closes the packet. If no beat is
  presented but the packet is open, that closing beat is presented at the
  edge at which the ``ABORT`` is performed. ``ERRORS.aborted`` sets.
* If the scan has not yet presented any beat, nothing is sent and
  ``ERRORS.aborted`` sets.

An aborted packet is therefore always shorter than 2 x ``INDICES`` beats.
A new ``SCAN`` is refused until the packet has closed.

The snapshot receiver must be reset by ``rst_core_n`` as well, and must drop
a packet that is open when the reset comes, because a core reset ends the
packet without ``snap_tlast``.

Registers
---------

The registers are 32 bits wide at the byte offsets below, on
``cfg_awaddr[7:0]`` and ``cfg_araddr[7:0]``. Address bits 1:0 are ignored.
Responses are OKAY (``2'b00``) or SLVERR (``2'b10``).

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 68

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00
     - ``CTRL``
     - W
     - Bit 0 ``FLIP``, bit 1 ``SCAN``, bit 2 ``ABORT``. Other bits are
       ignored. Reads as zero, with OKAY.
   * - 0x04
     - ``STATUS``
     - R
     - Bit 0 ``scan_busy``, bit 1 ``flip_draining``, bit 2
       ``core_in_reset``, bit 3 ``packet_open``
   * - 0x08
     - ``OP_SELECT``
     - RW
     - Byte *p* is pipe *p*'s op table. Reset value 0xE4E4E4E4.
   * - 0x0C
     - ``EPOCH``
     - R
     - Flips performed since the core reset, modulo 2\ :sup:`32`
   * - 0x10
     - ``ERRORS``
     - R, W1C
     - Bits 3:0 out-of-range index on pipe 0 to 3, bit 4 refused command,
       bit 5 aborted scan
   * - 0x14
     - ``CONFIG``
     - R
     - Bits 15:0 ``INDICES`` (192), bits 19:16 pipes (4), bits 23:20 latency
       in cycles (6), bits 27:24 snapshot buffer depth per pipe (4)
   * - 0x18
     - ``SCAN_PROGRESS``
     - R
     - Added in release 1.1. Byte *p* (bits 8\ *p*\ +7 to 8\ *p*) is the
       number of scan reads issued to pipe *p*'s frozen copy since the last
       ``SCAN`` was performed, 0 to ``INDICES`` (192). See Scan progress.

An access to an offset from 0x1C to 0xFC gets SLVERR, and a read returns
zero. In release 1.0, offset 0x18 is unmapped in the same way. A write to
``STATUS``, ``EPOCH``, ``CONFIG`` or ``SCAN_PROGRESS`` gets SLVERR with any
``cfg_wstrb`` and changes nothing. ``cfg_wstrb`` selects the bytes that a
write changes. A ``CTRL`` or ``ERRORS`` write acts only on byte 0, so with
``cfg_wstrb[0]`` low it does nothing and gets OKAY, unless the core is in
reset (see Resets).

The ``ERRORS`` bits are sticky. An event sets its bit, and only a write of
one to the bit clears it. If an event comes in the same cycle as the clear,
the bit stays set. ``ERRORS.refused`` sets only for a ``CTRL`` write refused
under the rules below, at the edge at which it would have been performed, and
``ERRORS.aborted`` at the edge at which the ``ABORT`` is performed. A SLVERR
for an unmapped offset or a read-only register sets no bit.

Scan progress
~~~~~~~~~~~~~

``SCAN_PROGRESS`` lets software tell a stalled scan from a slow one. Each
byte counts the scan reads issued to its pipe's frozen copy since the last
``SCAN`` was performed. A pipe's scan reads are made only in cycles in which
its ``upd<p>_valid`` is low (see Updates), so a pipe whose upstream leaves no
idle cycle gets no scan read, and its byte stops. The other bytes then stop
at most 4 above it, because a pipe's snapshot buffer (4 entries, see
``CONFIG``) empties only when every pipe has delivered the same index.

* If ``upd<p>_valid`` is low in cycle *n*, a scan read of pipe *p* can be
  issued at edge *n* + 2, and it counts at that edge. A read counts when it
  is issued, even if an ``ABORT`` later discards it. A request with an
  out-of-range index takes the cycle like any other.
* While a scan runs, each byte is at least the number of indices whose first
  beat has been presented, and at most that number plus 4. Any two bytes
  differ by at most 4. A byte counts reads, not beats, so a byte of 192 does
  not show that the packet was completed. ``ERRORS.aborted`` shows an abort.
* A ``SCAN`` clears all four bytes at the edge at which it is performed
  (*B* - 1). A ``SCAN`` that is refused clears nothing, and a ``FLIP`` does
  not change the register.
* Each byte stops at ``INDICES`` when the scan has read every index of its
  pipe, and holds that value after the scan ends, until the next ``SCAN`` is
  performed or a core reset.
* An ``ABORT`` stops the scan reads from the edge at which it is performed
  (*B* - 1). A read issued at that edge still counts. From then on each byte
  holds its value until the next ``SCAN`` or a core reset. An ``ABORT``
  written with a ``FLIP`` or a ``SCAN`` while a scan is busy is refused, so
  only an ``ABORT`` written alone stops a scan.
* A core reset clears all four bytes. The register reads zero at every edge
  that samples ``rst_core_n`` low, the first one included, and counts from
  zero after the reset. A ``clk_cfg`` reset does not change it.

A read accepted at ``clk_cfg`` edge *E* returns the count as it stands after
``clk_core`` edge *E* - 1. It includes every read issued up to edge *E* - 1
and none issued at *E*. No read can be accepted at the edge at which a
command is performed, because that edge (*B* - 1) is never a ``clk_cfg``
edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Read accepted at
     - Returns
   * - edge *B* of a ``SCAN`` write
     - Zero for every pipe. The count was cleared at *B* - 1, and a read
       issued at *B* counts after the edge.
   * - edges *B* to *B* + 6 of a write of ``FLIP`` and ``SCAN`` together
     - Zero for every pipe. The flip's drain holds the reads off, and the
       first one can be issued at *B* + 6.
   * - edge *B* of an ``ABORT`` written alone that stops a scan
     - The final count, which includes a read issued at *B* - 1. Every later
       read returns the same until the next ``SCAN`` or core reset.
   * - an edge that samples ``rst_core_n`` low, the first one included
     - Zero
   * - the first edge that samples ``rst_core_n`` high after a reset, if it
       is a ``clk_cfg`` edge
     - Zero. The reset cleared the count, and no ``SCAN`` can be performed
       before the second ``clk_core`` edge after this one.

Commands
~~~~~~~~

A ``CTRL`` write with one or more command bits set is judged as a whole, on
the state before the write. If any command in it is refused, none is
performed, the response is SLVERR, and ``ERRORS.refused`` sets. Otherwise all
are performed in the order ``ABORT``, ``FLIP``, ``SCAN``, and the response is
OKAY. So a write of ``FLIP`` and ``SCAN`` together flips and then scans the
new snapshot.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Command
     - Refused while
   * - ``FLIP``
     - a scan is busy, or the previous flip drains
   * - ``SCAN``
     - a scan is busy, or a packet is open
   * - ``ABORT``
     - Never. With no scan running it does nothing.

A ``CTRL`` write with no command bit set gets OKAY and does nothing.

OKAY means that the command was performed, and SLVERR that it was not.

AXI4-Lite transfers
~~~~~~~~~~~~~~~~~~~

The slave takes one write and one read at a time. It accepts the write
address and the write data independently, in either order, and performs the
write once it holds both. A write counts as written at the ``clk_cfg`` edge
*W* at which the later of its address and data is accepted. ``cfg_bvalid``
then rises and holds until ``cfg_bready`` is high. ``cfg_rvalid`` holds until
``cfg_rready`` is high.

* ``OP_SELECT`` is written at the ``clk_cfg`` edge at which ``cfg_bvalid``
  rises. A request sampled at that edge or later uses the new table, and one
  sampled earlier uses the old one.
* ``CTRL`` commands and ``ERRORS`` clears are performed one ``clk_core`` cycle
  before that edge, as described under epochs. A ``CTRL`` or ``ERRORS`` write
  that no core reset refuses (see Resets) is judged and performed at
  ``clk_core`` edge *W* + 1, also when a configuration reset loses its
  response.
* A read returns the register's contents at the ``clk_cfg`` edge *E* at which
  the read address is accepted. ``STATUS``, ``EPOCH`` and ``ERRORS`` read as
  they stand after ``clk_core`` edge *E* - 1, so a read at the first edge of
  a core reset still shows their values before it, apart from
  ``core_in_reset``. A read and a write may be accepted in the same
  cycle. A read accepted at or after the edge at which a write's
  ``cfg_bvalid`` rises sees that write, and one accepted earlier does not.

Resets
------

Both resets are synchronous and active low. Hold ``rst_core_n`` low for at
least 4 ``clk_core`` edges and ``rst_cfg_n`` low for at least 2 ``clk_cfg``
edges. These lengths let the configuration side see a core reset and clear
the command handshake between the two clocks. You may assert either reset
alone, at any time, or both together.

A reset acts from the first edge at which its clock samples it low, and ends
at the first edge that samples it high. No port accepts a transfer while the
logic behind it is in reset, and every port accepts one in the first cycle
after its reset ends. Outputs come from flops, so in the cycle before the
first edge that samples a reset low they still show the values loaded
before. The register interface's five handshake outputs are the exception:
``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid`` and
``cfg_rvalid`` are gated by ``rst_cfg_n`` and are low whenever it is low,
as AXI4 requires of a slave in reset, from the moment it falls.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Effect on
     - ``rst_core_n`` low
     - ``rst_cfg_n`` low
   * - Update ports
     - Requests are ignored. Requests in flight give no response.
       ``rsp<p>_valid`` is low. A request sampled at the first edge with
       ``rst_core_n`` high is served.
     - No effect. Updates continue with the reset value of ``OP_SELECT``.
   * - Counters and tags
     - Every counter reads zero afterwards. ``EPOCH`` is zero.
     - No effect
   * - Snapshot stream
     - ``snap_tvalid`` is low and ``snap_tready`` is ignored. A scan or an
       open packet ends without ``snap_tlast``.
     - No effect
   * - AXI4-Lite
     - Reads are served. ``STATUS.core_in_reset`` reads one at every edge
       that samples ``rst_core_n`` low and at the first edge that samples it
       high.
       ``SCAN_PROGRESS`` reads zero. A ``CTRL`` or
       ``ERRORS`` write gets SLVERR and does nothing, and so does one whose
       response comes in the first ``clk_core`` cycle after the reset.
       ``ERRORS.refused`` does not set for these. A write performed at the
       edge before the reset's first edge keeps its response (OKAY, or
       SLVERR if refused), and the reset then clears what it did.
     - No transfer is accepted. All ready and valid outputs are low.
       ``OP_SELECT`` returns to 0xE4E4E4E4. A ``CTRL``, ``ERRORS`` or
       ``OP_SELECT`` write whose address and data were both accepted before
       the reset is still performed, but its response is lost.
   * - ``ERRORS``
     - Cleared
     - No effect
   * - Pass-through
     - No effect. The bus keeps passing.
     - No effect

A command written before or during a core reset is never performed after it.

Pass-through
------------

In every cycle, ``dma_out_data``, ``dma_out_side`` and ``dma_out_valid`` equal
``dma_in_data``, ``dma_in_side`` and ``dma_in_valid`` as sampled two edges
earlier. The two register stages belong to the neighboring stage, so they
have no reset, ignore both resets, and pass every cycle.

Scan test
---------

With ``scan_en`` high, every flop of the stage shifts on 16 chains from
``scan_in[k]`` to ``scan_out[k]``, and every clock gate passes the clock. The
chains' lengths differ by at most one. Each chain shifts at 100 MHz on both
clocks. A chain that passes from ``clk_cfg`` flops to ``clk_core`` flops
does so through a lockup latch. The scan flops of the kit have only an
inverted output, so a chain may invert the shifted data.

Clocks at integration
---------------------

``clk_cfg`` must be ``clk_core`` divided by two, with rising edges aligned.
The arrival difference between the two clock pins must stay within 25 ps at
every corner, because the paths between the two domains are timed with
``clk_cfg`` 25 ps early and 25 ps late.
