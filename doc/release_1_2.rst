Stateful counter stage: release 1.2
===================================

Release 1.2 of ``sra_stage`` is a new layout of release 1.1's function for
lower power, with release 1.1's ports, pins, pin order and outline, so that
a top level swaps the views and times again. Each register file's ``rclk``
and ``wclk`` has its own clock gate, enabled by the registered enable that
the register file samples at that edge, and the register files are clocked
ahead of the registers that launch into them, so that their 50 ps input hold
is met by clock arrival rather than by delay cells (Stateful counter stage:
specification, Register file clocks, and Sizes and margins).

Release 1.2 is signed off. Its release run, run AA, is a whole ``make
signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit ``a04261d``
at 8 threads, with ``build/`` linked to an empty folder and an empty
``HOME`` (see the run record Release 1.2: gated register file clocks, Release
run). It ended:

::

   SIGNOFF PASS sra_stage: 31 passed; not applicable: frozen, antenna, levels

Run AA repeated run Z, the development run that gave the committed views:
its final netlist and DEF and every view that it built are byte-equal, and
its sign-off figures are the same, so the figures below are both runs'.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit or goal
     - Runs Z and AA
   * - Power at TT on the bench's workload
     - at most 125 mW (release 1.1: 237.2 mW)
     - 118.8 mW
   * - Setup at SS
     - 0 ps
     - +11.6 ps
   * - Hold at FF, ``func`` and ``shift``
     - 5 ps
     - +7.9 ps
   * - Hold at SS and TT
     - 0 ps
     - +11.4 ps, +9.9 ps
   * - Hold-fix cells in the netlist
     - at most half of release 1.0's 5,963
     - 2,533, none into a register file (release 1.0: 309)
   * - Register file clocks ahead of their registers, SS / TT / FF
     - ahead at every corner
     - 20.6 to 65.2 / 16.3 to 50.6 / 13.1 to 42.3 ps
   * - Register file clock pin slew at TT
     - 60 ps
     - 22.0 to 23.6 ps
   * - Port registers from the mean arrival
     - 47 ps
     - 29.6 ps
   * - Clock slew at register clock pins, TT
     - 60 ps
     - 40.8 ps
   * - Static IR drop
     - 2%
     - 0.99%
   * - Abstract and pin order against release 1.1's
     - equal
     - byte-equal
   * - Timing models against flat timing
     - 1 ps or 1%
     - within 0.53 ps on 3,702 arcs a corner

The power figures rest on the register files' typical-only Liberty, which
charges 1.345 pJ on every clock edge alike. A real register file that drew
little on an edge without its enable would gain much less from the gates.

What changes
------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Part
     - Change
   * - ``rtl/sra_bank.sv``
     - A read gate on ``rclk`` enabled by the bank's read enable register,
       a write gate on ``wclk`` enabled by its write enable register, both
       open while ``scan_en`` is high
   * - ``flow/scripts/gate_place.tcl``
     - The 48 gates sized to ``ICGx8DC`` and fixed beside their register
       file's clock pins before placement
   * - ``flow/scripts/cts_prepare.tcl``, ``cts_repair.tcl``
     - The gates taken off the tree builder's macro tree and hung on copies
       of the register tree buffer three levels above the nearest leaf, one
       copy for at most three register files; hold repair may use the kit's
       delay cells
   * - ``flow/scripts/pin_regions.tcl``
     - Every signal pin drawn as ``views/1.1/sra_stage_pins.csv`` gives it
   * - ``flow/scripts/eco.tcl``, ``eco_route.tcl``
     - The ECO stage routes only the nets it touches, and the neighbours that
       the router must move, in a session of its own
   * - ``views/1.2/``
     - Abstract, timing models at SS, TT and FF, and pin order of release 1.2

Releases 1.0 and 1.1 are rebuilt from their release commit ``153d4f1`` by
``make release-1.1``; their views stay in ``views/`` and ``views/1.1/``.

For a top level
---------------

* Ports, their behaviour, registers, pins, pin order, outline and abstract
  are release 1.1's.
* The timing models are new: take ``views/1.2`` with the release 1.2 GDS and
  time the top level again.
* After ``scan_en`` has been high, the register files' contents are
  undefined, as before; a ``clk_core`` reset clears every valid tag.

Known weaknesses
----------------

* The gates' clock inputs see up to 101.2 ps of slew at TT, at the far end
  of the wire from their buffer; 28 of the 48 are over 60 ps. No check of
  sign-off judges them, and timing includes them.
* Two outputs have a slow transition in the slow timing model at 10 fF:
  ``dma_out_data[117]`` 332.9 ps and ``dma_out_data[254]`` 310.6 ps (release
  1.1's worst: 275.3 ps). A top level cell with a 320 ps input limit would
  see the first over it.
* The tag registers' clocks (3.85 mW) are not gated.
* The whole saving is the register files' view's (see above).
