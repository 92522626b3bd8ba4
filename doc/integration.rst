=================
Integration notes
=================

The trigger block is a hard macro with no macros inside. Each product places
one instance per channel: four ``trig_asap7`` on the 20 GS/s ASIC and two
``trig_ihp`` on the 3 GS/s ASIC.

Abutment and pins
=================

Samples enter on the west edge and leave on the east edge in the same lane
order, lane 0 at the south end, so the capture block abuts on the west and the
route to the memory controller leaves straight east. The pin order files
(``flow/asap7/trig_asap7.pins``, ``flow/ihp/trig_ihp.pins``) give each edge's
pins from south to north (west and east) or from west to east (south). The
register port, clocks, resets and scan pins are on the south edge.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layer, ASAP7
     - layer, IHP
   * - samples in
     - west
     - M4
     - Metal3
   * - samples and mark out
     - east
     - M4
     - Metal3
   * - register port, clocks, resets, scan
     - south
     - M5
     - Metal2

Clocks and resets
=================

``clk_core`` and ``clk_reg`` are asynchronous to each other. The port budgets
of the interface specification count from the mean clock arrival at the
block's registers, so the chip balances its clock to the block's clock pin and
takes the block's insertion delay from its timing views.

``rst_core_n`` and ``rst_reg_n`` may be asserted and released asynchronously,
but each must stay low for at least three cycles of its own clock with the clock
running, because the block's flops have synchronous resets. Channels that must
accept their first block at the same edge release ``rst_core_n`` synchronously
to ``clk_core`` and hold ``smp_in_valid`` low until the third ``clk_core`` edge
after the release.

Scan
====

``scan_en`` high shifts eight chains, ``scan_in[k]`` to ``scan_out[k]``: chains 0
to 6 on ``clk_core`` and chain 7 on ``clk_reg``. ``scan_en`` also opens every
clock gate. It must be low in functional operation.

Power
=====

The block's supply pins are its top straps: M7 on ASAP7, under the chip's M8 and
M9, and TopMetal1 on IHP, under the chip's TopMetal2, which the block leaves
empty. The static IR-drop limit of 3% per rail is this block's share. The chip
feeds the pins where its own straps cross them.
