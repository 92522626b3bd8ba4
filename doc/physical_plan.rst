=============================
Ongole-TRIG physical plan
=============================

Both levels use the same relative floorplan, drawn from the data flow: samples
enter on the west edge, flow east through the lane array, the event logic in the
middle and the output register, and leave on the east edge in the same lane
order. The register port, clocks, resets and scan sit on the south edge.

Outline
=======

The core is a rectangle 1.2 times as wide (west to east) as it is tall, sized
for 58% utilization of the synthesized standard-cell area. For a synthesized
cell area A the core area is A / 0.58, so::

    height = sqrt(A / (0.58 * 1.2))
    width  = 1.2 * height

The flow computes this from the synthesized netlist (``flow/common/size_core.tcl``)
and rounds the sides to the placement grid. The figures of each run are in the
run records.

Regions
=======

.. list-table::
   :header-rows: 1

   * - share of the core width, from west
     - contents
   * - 0 to 20%
     - input register, history, differentiator and comparator lanes; lane k in
       the k-th of 16 horizontal bands
   * - 20 to 50%
     - window prefix and carry on a vertical spine at mid-height, packer, the
       four interpolators along the lane array
   * - 50 to 80%
     - event file, qualifiers, holdoff and mark
   * - 80 to 100%
     - mark stage and output register
   * - south strip, full width
     - register port, shadow and status registers, synchronizers

The guides are soft and are found by instance query on the synthesized
hierarchy. The 160-bit sample delay line runs through the lane bands from west
to east on the horizontal layers, while the cross-lane logic uses the vertical
ones.

Pins
====

The west and east edges carry the sample buses in lane order, lane 0 at the
south end, spread over the whole edge, so that the pass-through runs straight
and each neighbour abuts in its own lane order. ``trg_*`` sits on the east edge
beside ``smp_out_valid``. The south edge holds the register port at its west
end, clocks and resets at the centre, and scan at its east end. The pin order
files are ``flow/asap7/trig_asap7.pins`` and ``flow/ihp/trig_ihp.pins``.

Power grid
==========

ASAP7: M1 and M2 rails, M5 and M6 straps, and M7 straps as the block's supply
pins. M8 and M9 belong to the chip. IHP: Metal1 rails, Metal5 straps and
TopMetal1 straps as the supply pins, within the technology LEF's current-density
limits, and TopMetal2 left empty for the chip.

Static IR drop is at most 3% per rail, the share that the requirements give this
block. It is analysed with the supply fed only where the chip's straps (ASAP7 M8,
IHP TopMetal2) cross the block's pins.

Clocks and scan
===============

``clk_core`` enters at the south centre and is built as a trunk up the centre
spine with balanced branches east and west. Port budgets count from the mean
clock arrival at the registers, so the input and output registers hang on
branches balanced to that mean (within 30 ps on ASAP7). ``clk_reg`` serves only
the south strip.

Every flop is replaced by a scan flop after the floorplan. Eight chains, seven
on ``clk_core`` and one on ``clk_reg``, are stitched by location after
placement, and no chain ends on a synchronizer's first stage.
