=================
Integration notes
=================

The trigger block is a hard macro with no macros inside, one instance per
channel: four ``trig_asap7`` on the 20 GS/s acquisition ASIC and two
``trig_ihp`` on the 3 GS/s one. Each instance sits between its channel's
capture block, which abuts it on the west, and the memory controller, which is
reached by a route leaving the east edge. The register port, clocks, resets and
scan come in on the south edge.

The figures below come from runs repair-asap7 (commit ebaf831) and repair-ihp
(commit 6e4b227), the signed-off databases of both levels (``eco.odb``), unless
a line says otherwise.

Outline and placement
=====================

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - cells
   * - ``trig_asap7``
     - 98.496 x 82.080
     - 94.176 x 77.760
     - 30,044
   * - ``trig_ihp``
     - 1,120.32 x 933.66
     - 1,100.16 x 910.98
     - 39,127

Instances are placed unrotated (R0). The lane order of both sample edges runs
from south to north, so an instance mirrored about its horizontal axis (MX)
reverses it, and needs its capture block and its east route mirrored too. A
mirror about the vertical axis swaps the west and east edges and is not usable.
The block has no ring and no halo requirement of its own: its outermost cells
sit 2.16 um (ASAP7) and about 10 um (IHP) inside the die edge.

Pins and abutment
=================

Every pin is on the die edge. The pin order files (``trig_asap7.pins`` and
``trig_ihp.pins`` among the views) list each edge's slots from south to north
(west and east) or from west to east (south), one slot a line and ``-`` for an
empty one. The slots are spread evenly along the core and each pin is moved to
its nearest routing track, so the LEF gives the exact positions.

.. list-table::
   :header-rows: 1

   * - edge
     - slots, in order
     - layer, ASAP7
     - pitch, ASAP7
     - layer, IHP
     - pitch, IHP
   * - west
     - 15 empty, lanes 0 to 7, ``smp_in_valid``, 10 empty, lanes 8 to 15
     - M4
     - 0.432 um (0.384 at a track step)
     - Metal3
     - 5.04 um (4.62 at a track step)
   * - east
     - 15 empty, lanes 0 to 7, ``smp_out_valid``, ``trg_valid``,
       ``trg_lane[3:0]``, ``trg_frac[4:0]``, lanes 8 to 15
     - M4
     - 0.432 um (0.384)
     - Metal3
     - 5.04 um (4.62)
   * - south
     - register port (75 pins) at the west end, ``rst_reg_n``, ``clk_reg``,
       ``clk_core``, ``rst_core_n`` at the centre, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]`` at the east end
     - M5
     - 0.48 um
     - Metal2
     - 5.76 um (5.28 at a track step)

Lane k of a sample bus is bits 10k to 10k+9, bit 10k at the south end of the
lane, and lane 0 is the earliest sample of the block. The west and east edges
put every lane bit at the same height, so the capture block presents its
outputs on its east edge in exactly the west order of this block (lane 0 at the
south, ``smp_in_valid`` between lanes 7 and 8), and the memory controller's
route takes the east order. A capture block built to the same pin heights abuts
with straight wires on M4 (Metal3). The ten empty west slots face the mark pins
on the east edge.

Clocks
======

``clk_core`` and ``clk_reg`` are asynchronous to each other. Each is a single
pin at the south centre and drives its own tree inside the block. The port
budgets count from the mean clock arrival at the block's registers, so the chip
balances its clock to that point: it launches the samples and captures the
outputs as if the block's registers were clocked at the clock pin plus the
insertion below. The Liberty views carry the insertion in their arcs, so a chip
that times them with propagated clocks sees it without further settings (section
Hand-off views says how close they come to the flat figures).

.. list-table::
   :header-rows: 1

   * - figure (sign-off, runs repair-asap7 and repair-ihp)
     - ASAP7 slow (SS)
     - ASAP7 fast (FF)
     - IHP slow
     - IHP fast
   * - ``clk_core`` insertion, mean at the registers
     - 0.238 ns
     - 0.149 ns
     - 1.874 ns
     - 0.774 ns
   * - ``clk_reg`` insertion, mean at the registers
     - 0.097 ns
     - 0.061 ns
     - 0.724 ns
     - 0.300 ns
   * - port registers, furthest from the ``clk_core`` mean
     - 12.3 ps
     -
     - 0.115 ns
     -

The specification's bar for the port registers is 30 ps on ASAP7 and 0.3 ns on
IHP. In ``shift`` mode both pins carry the shift clock (100 MHz on ASAP7, 25 MHz
on IHP).

Resets and alignment
====================

``rst_core_n`` and ``rst_reg_n`` may be asserted and released asynchronously,
but each must stay low for at least three cycles of its own clock with the clock
running, because the block's flops have synchronous resets behind a two-flop
synchronizer. After the release of ``rst_core_n`` the block accepts its first
block at the third ``clk_core`` edge. Channels that must mark the same edge
(for example the four channels of one acquisition) release ``rst_core_n``
synchronously to ``clk_core``, at the same edge in every instance, and hold
``smp_in_valid`` low until the third ``clk_core`` edge after the release. Their
marks then leave on the same edge, 15 cycles after the samples they belong to.
The release has the sample inputs' budget: at most 0.32 ns (ASAP7) or 2.1 ns
(IHP) after the mean ``clk_core`` arrival at the block's registers, and not
before it. The hand-off constraints and timing models time it that way, at the
first flop of the reset synchronizer, and the port tables give its slack. A
chip that releases ``rst_core_n`` from an unrelated source gives up the
alignment, and its own constraints then bound the pin as an asynchronous input.
The block's register port treats the end of a core reset as a commit of its
settings, and answers no core-domain read or ``COMMIT`` until that load is
complete (the interface specification, section Requests that meet).

Scan
====

``scan_en`` high shifts eight chains, ``scan_in[k]`` to ``scan_out[k]``, and opens
every clock gate. It must be low in functional operation, where the scan ports
are timed with the sample interface's budgets (chains 0 to 6) and the register
port's (chain 7). The chains are stitched by location after placement, one
clock group after another in each horizontal stripe of the core.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0, 2, 4
     - ``clk_core``
     - 699 each
     - inverted on ASAP7, not on IHP
   * - 1, 3, 5, 6
     - ``clk_core``
     - 698 each
     - not inverted
   * - 7
     - ``clk_reg``
     - 180
     - not inverted

The ASAP7 scan flop has an inverting output only, so a chain with an odd number
of inversions gives the complement. Each flop's position and parity are in the
chain list that the flow writes (``scan_chains.txt``). In ``shift`` mode the scan
ports have 30% of the shift period as input and output delay on each side.

``scan_en`` is timed in ``shift`` like ``scan_in``: the chip's test controller
must drive it from a register on the shift clock, and it may arrive up to 30%
of the shift period after the block's mean clock arrival (3 ns on ASAP7,
12 ns on IHP), and not before it. The block times it from the port to every
scan flop's scan enable and every clock gate's test enable, on both clocks, so
the step from the last shift to a capture at the shift clock is covered. Its
slack is in the port tables (section Port timing), row ``scan_en``, mode
``shift``. A capture at the functional clock is not timed, because ``func``
holds ``scan_en`` at 0: it must have settled low before the functional clock
starts.

Power
=====

The supply pins are the block's top straps, all running north to south over the
full core height:

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - straps
     - width
     - pitch, one net
   * - ``trig_asap7``
     - M7
     - 9 ``VDD``, 9 ``VSS``
     - 0.544 um
     - 10.8 um
   * - ``trig_ihp``
     - TopMetal1
     - 15 ``VDD``, 15 ``VSS``
     - 4.0 um
     - 75.6 um

The block leaves M8 and M9 (ASAP7) and TopMetal2 (IHP) free for the chip's own
grid. The static drop was analysed with the supply fed only where the chip's
straps cross the block's pins: horizontal M8 straps every 16 um for each net on
ASAP7 and TopMetal2 straps every 151.2 um for each net on IHP, VDD and VSS in
turn, the first VDD strap a quarter pitch above the die's south edge. A chip
with a coarser strap pitch must repeat the analysis. The limit of 3% per rail
is this block's share of the chip's drop.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, runs repair-asap7 and repair-ihp, workload run)
     - ``trig_asap7``
     - ``trig_ihp``
   * - power of one instance
     - 26.8 mW
     - 85.9 mW
   * - of which clock
     - 11.3 mW
     - 28.0 mW
   * - instances on the product
     - 4
     - 2
   * - power of the instances together
     - 107.3 mW
     - 171.8 mW
   * - static drop, worst rail
     - 1.07% (7.5 mV)
     - 0.100% (1.2 mV)

Power is sign-off's figure at its default (typical) corner, with the activity
of the bench's ``workload`` run: a valid block every cycle at the specification's
clock, every trigger mode committed in turn. It is the figure for one channel
in sustained acquisition.

Port timing
===========

The tables give the worst slack at each port, or at each lane of a sample bus,
with the budget it was timed against. Setup is timed in ``func`` at the slow
corner, hold at the fast corner, both with sign-off's extraction of the
signed-off layout, uncertainty and 5% derates, and the scan ports also in
``shift``. The tables are written by ``make port-table``.

.. include:: port_slack_trig_asap7.rst

.. include:: port_slack_trig_ihp.rst

Hand-off views
==============

The views of a level are written from its signed-off database, ``eco.odb`` and
``eco.gds``, by ``make views LEVEL=trig_asap7`` or ``make views
LEVEL=trig_ihp`` into ``build/LEVEL/views``. ``make signoff`` writes them for
both levels after their sign-off. The block's cell is ``trig_top`` in every
view. The target fails if any of the files below is missing or empty.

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
include the block's clock tree, which is propagated. They leave out the driving
cells and loads of the SDC files, because the model generator would add a
driver's delay to every arc from the clock port and count the port load into
the output tables. The slew that each driver gives at its pin is measured first
and kept, so the arcs hold the specification's input slews, and the output
tables are indexed by the chip's own load. The chip times its own drivers into
the block's pins.

The models carry each corner's delays without on-chip variation, and each arc
holds one table, written from the late path. ``make views-check`` times a
wrapper around the model (one instance, ports straight through, the
specification's drivers and loads, budgets moved by the insertion) and compares
every port with a flat run of the netlist and sign-off's parasitics timed the
same way, without derates. It also holds the LEF to the pin order files, the
edge layers above, the routing limits and the die of the GDS.

.. list-table:: Views check in runs repair-asap7 and repair-ihp (wrapper minus flat, worst port)
   :header-rows: 1

   * - check
     - ``trig_asap7``
     - ``trig_ihp``
   * - setup, inputs
     - +2.0 to +4.5 ps
     - -0.034 to +0.020 ns
   * - setup, outputs
     - -2.0 to -0.3 ps
     - -0.020 to -0.002 ns
   * - hold, inputs
     - -2.0 to -0.4 ps
     - -0.015 to +0.022 ns, over the check's 0.016 ns at eight register-port
       inputs (failed)
   * - hold, outputs
     - +5.8 to +13.5 ps
     - +0.001 to +0.015 ns
   * - LEF against the pin plan, layers and die
     - pass
     - pass

The small shifts come from the clock pin's driver, which sees the model's pin
capacitance instead of the block's clock net. The larger one, hold at the
outputs, is the single late table: through the model a hold path at an output
reads up to 13.5 ps (ASAP7) or 0.015 ns (IHP) better than it is, and at
``trig_ihp``'s register-port inputs up to 0.022 ns, which fails the check there.

The per-port tables above are sign-off's view, with the block's 5% derates and
budgets counted from a register clock pin whose arrival is derated too. Against
them, a wrapper on the models reads hold up to 20.2 ps (ASAP7) and 0.078 ns
(IHP) better at the inputs and up to 15.4 ps and 0.036 ns better at the
outputs, and setup up to 44.0 ps and 0.324 ns better at the inputs. A chip that
applies its own derates to the block's instance does not recover the block's
internal share. It should time hold at the block's ports flat, with the netlist
and SPEF of the views, or keep 22 ps (ASAP7) and 0.09 ns (IHP) of extra hold
margin at those ports.
