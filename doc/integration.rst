Integration notes
=================

These notes are for the top-level team that places the eight stages of the
packet pipeline. The behaviour at the ports is specified in the interface
document (Stateful counter stage: interface), and the pins, clocks and
floorplan in the specification (Stateful counter stage: specification).

Clocks
------

Drive ``clk_cfg`` from ``clk_core`` through a divide-by-two register outside
the block, so that every rising edge of ``clk_cfg`` coincides with a rising
edge of ``clk_core``. The block has no synchronizer between the two domains,
and its paths between them are timed as synchronous. Keep the arrival
difference between the ``clk_core`` and ``clk_cfg`` pins within 25 ps at
every corner. The block's constraints time the crossings with ``clk_cfg``
25 ps early and 25 ps late, and the timing model of the block does not expose
those internal paths, so top-level timing can't find a larger difference.

Resets
------

Both resets are synchronous and active low. Hold ``rst_core_n`` low for at
least four ``clk_core`` edges and ``rst_cfg_n`` for at least two ``clk_cfg``
edges. You can reset either domain alone.

The snapshot receiver (the telemetry DMA) must be reset by ``rst_core_n``
too, and must drop a packet that is open when the reset comes. A core reset
ends an open packet without ``snap_tlast`` and withdraws a beat that may be
waiting for ``snap_tready``, which AXI4-Stream allows only during the
receiver's own reset.

The pass-through registers have no reset and keep passing the neighbor's
completions while the stage is in reset.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Side
     - Pins
   * - North
     - ``upd<p>_*`` and ``rsp<p>_*``, grouped by pipe, pipes 0 to 3 from west
       to east
   * - West
     - ``dma_in_*``
   * - East
     - ``dma_out_*``
   * - South
     - ``snap_*``, ``cfg_*``, ``clk_core``, ``clk_cfg``, ``rst_core_n``,
       ``rst_cfg_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``

Signals use M1 to M7, and M8 and M9 carry power only. The block's supply pins
are on M9.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers.
Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs see 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Delay outside the block in ``func``
   * - ``upd<p>_*``, ``rsp<p>_*``
     - ``clk_core``
     - 375 ps in, 375 ps out
   * - ``dma_in_*``, ``dma_out_*``
     - ``clk_core``
     - 515 ps in, 470 ps out
   * - ``snap_*``
     - ``clk_core``
     - 425 ps in and out
   * - ``cfg_*``
     - ``clk_cfg``
     - 945 ps in and out
   * - resets and scan
     - ``clk_core``
     - 375 ps

In ``shift`` every port has 4 ns at 100 MHz.
