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

Hand-off views
==============

The views of a level are written from its signed-off database, ``eco.odb`` and
``eco.gds``, by ``make views LEVEL=trig_asap7`` or ``make views
LEVEL=trig_ihp`` into ``build/LEVEL/views``. The block's cell is ``trig_top``
in every view. The target fails if any of the files below is missing or empty.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout, a copy of the signed-off GDS
   * - ``LEVEL.lef``
     - abstract with the signal and supply pins, and every occupied layer
       obstructed over the block
   * - ``LEVEL.slow.lib``, ``LEVEL.fast.lib``
     - timing models in functional mode at the slow and the fast corner
   * - ``LEVEL.v``
     - netlist without supplies
   * - ``LEVEL.pg.v``
     - netlist with the supply pins of every cell
   * - ``LEVEL.slow.spef``, ``LEVEL.fast.spef``
     - parasitics from sign-off's extraction at each corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - block constraints in functional and scan-shift mode
   * - ``LEVEL.pins``
     - pin order of each edge

The slow corner is SS on ASAP7 and ``slow_1p08V_125C`` on IHP, and the fast
corner is FF and ``fast_1p32V_m40C``. The SPEF files divide hierarchical names
with ``|``. On ASAP7 the two SPEF files are the same, because sign-off's
extraction rules for that kit have one RC corner (pass-3: 28.53 pF of wire
capacitance at SS, TT and FF alike). On IHP the rules are nominal, and sign-off
takes the slow and fast RC as their capacitance times 1.12 and 0.88.

Each timing model is written in an OpenROAD session with only its own corner's
libraries loaded. With both corners in one session, the fast model would carry
the slow clock-to-output delays and hide hold misses at the top. The models
include the block's clock tree, which is propagated, but not the driving cells
of the SDC files, because the model generator would add a driver's delay to
every arc from the clock port. The chip times its own drivers into the block's
pins.
