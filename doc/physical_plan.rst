=============================
Ongole-TRIG physical plan
=============================

Both levels use the same relative floorplan, drawn from the data flow: samples
enter on the west edge, flow east through the lane array, the event logic in the
middle and the output register, and leave on the east edge in the same lane
order. The register port, clocks, resets and scan sit on the south edge.

Outline
=======

The die is 1.2 times as wide (west to east) as it is tall, and the core sits
inside it with an even margin: 2.16 um on ASAP7 (8 rows) and about 10 um on
IHP, where the block needs no ring. The core is sized so that the cells after
the first placement fill 58% of it. We start from the synthesized area and add
what the flow inserts before then: the extra area of the scan flops, one tie
cell for each tied pin, a buffer for each port, the taps, and an allowance for
the buffers that placement and repair add. The allowance was measured on the
first placement: 0% on ASAP7, where timing-driven placement removes about as
many synthesis buffers as repair puts back, and 3% on IHP. The sides are then
rounded to rows and sites (``flow/common/size_core.tcl``).

For example, in run trial-2 ASAP7 gave 3,807.8 (cells) + 369.6 (scan) + 1.5
(ties) + 31.1 (port buffers) + 42.0 (taps) = 4,252 um2, which at 58% needs
7,331 um2, a core of 94.176 x 77.760 um and a die of 98.496 x 82.080 um. IHP
gave a core of 1,100.16 x 910.98 um and a die of 1,120.32 x 933.66 um
(1,046,000 um2 of die, 1,002,000 um2 of core).

The project's floorplan check (``scripts/check_floorplan.py``) accepts 55 to
61% utilization, because buffering moves with timing by a few points, and 1%
on the aspect, which covers the rounding.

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
hierarchy (``flow/common/regions.tcl``). A guide names registers by instance
pattern and gives a box as a share of the core, and the lane bands are taken
from the west pins. One register in four is placed in its box as a seed. On
ASAP7 the global placer then runs incrementally, so it holds the seeds while it
places everything else and then frees them. We did not use placement regions,
because the placer treats them as fences whatever their type. The seeds are
kept under ``SEED_SHARE`` percent of all instances (5 on both levels), because
holding every register left the first pass no room to converge (GPL-0305). A
``SEED_SHARE`` of 0 turns the guides off.

A guide is a name pattern, an x range and a y range. A range is a pair of
shares of the core from its south-west corner (``0.20 0.28``) or one of these
keywords:

.. list-table::
   :header-rows: 1

   * - range
     - span
   * - ``lane K``
     - the y band of lane K, the span of its pins on the west edge
   * - ``lanes K L``
     - the bands of lanes K to L
   * - ``strip``
     - the register strip below lane 0
   * - ``stage S``
     - the x span of delay-line stage S, of 16 across the core
   * - ``tile T N A B``
     - the T-th of N equal spans from share A to share B

K, L, S and T are expressions over the pattern's groups (``\1``, ``\2``). The
first guide that matches a register is the one that places it.

On IHP the seeds are held ``FIRM`` through the whole global placement
(``HOLD_SEEDS``) and freed only for legalization: freed after the first pass,
as on ASAP7, they did not hold the columns on this kit, where the placer spread
the lanes along the north edge and pulled the sample delay line into the
south-west (run pass-3). IHP also reads guides of its own
(``flow/ihp/guides.tcl``, named by ``REGION_GUIDES``). That file sets
``kit_guides``, which are read ahead of the common guides, and
``cell_guides``, which place cells that are not registers (the clock gates) and
seed every cell that they match. The IHP guides place:

* the event file as its entries: 24 tiles of 4 columns by 6 rows, from 50 to
  68% of the width and 22 to 78% of the height, in snake order so that
  consecutive entries, which share the write ports' select terms, are
  neighbours. Each entry's stored word, its pointer and valid bits and its clock
  gate share a tile, and every gate is seeded there, so that a gate sits beside
  the flops that it gates;
* every register of the ten delay-line stages and of the output register in
  its stage's column and its lane's band (``seed_all``), not one in four, and
  the clock gate of each delay, front and output stage at its column's
  mid-height. Held one in four, three quarters of each stage drifted up to
  half the core east of its column, and its clock branch spread over the whole
  height with them. The whole groups are spread evenly over their boxes in name
  order, since held at random places they overlapped and global placement
  diverged (run record Release 1.2, section The delay line in its columns);
* the pair select and the qualifiers east of it, 66 to 80% of the width, on the
  read side;
* the status snapshot (``snap_status``, ``snap_overrun``, ``snap_marks``,
  ``snap_entry``) south of the event file, 50 to 68% of the width and 12 to 22%
  of the height, beside the entries that it reads. Its two crossings, the
  register side's ``event_index`` in and the status words out to
  ``reg_rdata``, are bounded by their max delay of one core period, so they take
  the long wires to the register strip, not the core's own paths. The register
  strip keeps the register port, the shadow registers, the handshake and the
  synchronizers.

The first guided IHP attempt (run pass-3) kept the snapshot in the register
strip, and the path from ``event_index`` through the event file's read mux and
back to the strip crossed half the die twice. That attempt read +0.014 ns at
global route and -0.89 ns once extracted: most of that gap was the flow's
estimate, not the floorplan (section Estimates and extraction). Release 1.0
placed IHP without guides, with the event file along the south edge under the
register strip and part of the mark logic at the west edge. The placements of
both, and of release 1.1's guided level, are measured in section Unit
placement.

The 160-bit sample delay line runs through the lane bands from west to east on
the horizontal layers, while the cross-lane logic uses the vertical ones.

Pins
====

The west and east edges carry the sample buses in lane order, lane 0 at the
south end, spread over the whole edge, so that the pass-through runs straight
and each neighbour abuts in its own lane order. ``trg_*`` sits on the east edge
beside ``smp_out_valid``. The south edge holds the register port at its west
end, clocks and resets at the centre, and scan at its east end. The pin order
files are ``flow/asap7/trig_asap7.pins`` and ``flow/ihp/trig_ihp.pins``,
written by ``flow/common/pin_order.py``. The west and east edges have identical
slots, so lane k sits at the same height on both sides. Fifteen empty slots at
the south end keep the lane pins clear of the register strip, and the valid bits
and the mark sit in a gap between lanes 7 and 8, beside the spine. Each pin
snaps to the nearest track of its layer (ASAP7 M4 and M5, IHP Metal3 and
Metal2).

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

On IHP the tree is built of ``sg13g2_buf_8`` alone, without dummy loads,
with leaf clusters of at most eight registers within 100 um. Left to its own
choice the tree builder took ``sg13g2_buf_16`` for every buffer and added
about 400 dummy inverters, and in release 1.1 the tree drew 57.3 mW of the
level's 115.4 mW on the workload. On release 1.1's placement the smaller
buffer halved the tree's power at the same arrivals, and kept the worst
clock-pin slew at 0.133 ns against sign-off's 0.15 ns at the typical corner
(run record Release 1.2, section The clock tree). ``sg13g2_buf_4`` broke that
slew.

Each delay-line stage's 160 registers hang on one clock gate. With the stage
held in its column, the branch runs up a column 70 um wide, and the gate sits
at its mid-height. The output register has a gate of its own at the east
edge. In release 1.1, with its stages spread, the tree left that branch early
(the port check read its 160 registers 0.134 ns before the mean, beyond its
bar of 0.107 ns) and six mark registers on ungated leaves up to 0.123 ns late.
With the columns held and the smaller buffer, every sample and mark register
lay within 0.036 ns of the mean at global route. The tree builder cannot be
told a target for one branch, so the ECO, which reads sign-off's extraction,
keeps a port balance as a fallback (section Timing ECO).

Every flop is replaced by its scan twin after the floorplan by an odb script
(``flow/common/scan_flops.tcl``): SDFH on ASAP7, where DFFHQx4 is barred from
synthesis because it has no twin, and sdfrbp(q) on IHP, before the grid is
built. The scan enable goes to ``scan_en`` and the scan input to the flop's own
D net, so the function is unchanged until the chains are stitched. Eight chains, seven
on ``clk_core`` and one on ``clk_reg``, are stitched by location after
placement, and no chain ends on a synchronizer's first stage.

The ``clk_core`` flops are cut into seven stripes of equal count from west to
east. Within a stripe the chain takes one clock group after another (the flops
of one clock gate, or the ungated ones), each walked up its west half and down
its east half. A scan link has no logic on it, so its hold slack is small, and
a link between two gated groups also sees the skew between their branches. In
pass-2 the chains crossed between groups at most links, and most hold buffers
sat on scan inputs. Kept in groups, the ASAP7 chains cross 161 times in all.

Constraints
===========

The SDC files are arranged by clock and interface, one for each mode and kit
(``constraints/``). The two clocks are asynchronous. Every crossing is bounded
by the faster period with ``set_max_delay -ignore_clock_latency`` and has no
hold check: with that bound, data held by a handshake settles a cycle before
the synchronized request that qualifies it arrives. The register reset pin is
bounded by the period of ``clk_reg``. The ASAP7 flow SDC also sets a fanout
limit of 48 for the flow's repair, since the flow's wire estimates put 80 ps
of slew where sign-off read 352 ps on a 108-pin scan-enable net (run record
Register reset during a load, core reset release). The release of ``rst_core_n`` is a
``clk_core`` input with the sample interface's budget and a hold check, so that
instances released at one edge leave reset at one edge, and its synchronizer's
first flop is a port register. The flow reads a third SDC that
leaves ``scan_en`` free, so that hold repair also covers the shift paths. It
times ``scan_en`` as an input of each clock, into that clock's flops only. Sign-off
holds ``scan_en`` at 0 by case analysis in ``func`` and leaves it free in
``shift``, where it is timed on both clocks (specification, section Clocking and
test).

Repair margins and routing
==========================

The flow repairs setup and hold at both corners after the tree and again after
global routing, with margins over the sign-off bars.

.. list-table::
   :header-rows: 1

   * - setting
     - ASAP7
     - IHP
   * - setup margin
     - 10 ps
     - 0.2 ns
   * - hold margin
     - 6 ps
     - 0.05 ns
   * - global-route capacity (share removed)
     - M2 0.5, M3 0.4, M4 0.25, M5 to M7 0.15
     - Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15

On IHP, the enables of the event file's clock gates are the paths that the
estimates judge worst: a gate is clocked at the root side of its own branch,
about 1 ns ahead of its flops, and its enable wire is long. With a setup margin
of 0.05 ns these paths read +0.056 ns after repair at global route and
-0.258 ns once extracted (run pass-1), hence 0.2 ns. With the fitted
parasitics of section Estimates and extraction, the same 0.2 ns covers the
global-route estimate's 95th percentile of optimism over the critical
endpoints.

On ASAP7, neighbouring SDFH flops in a chain have about 17 ps of hold slack on
the scan link with an ideal clock, so with chains that crossed between clock
groups a hold margin of 10 ps turned every 7 ps of skew into a buffer. That
gave 4,618 hold buffers (pass-1), which crowded M1 and M2, and 3 ps still gave
2,361 (pass-2). With 3 ps, sign-off then found one scan link 0.025 ps short,
so the estimate after global routing had been at least 3 ps optimistic there.
We now repair with twice that, 6 ps. With the chains kept in clock groups this
costs 1,112 hold buffers at the tree, most of them on the sample inputs, whose
hold the input budget sets, and 163 after global routing (run pass-3). The
capacity settings push long wires off the pin layers M2 and M3, where the
detailed router spends its time.

Estimates and extraction
========================

The flow judges and repairs timing with estimated parasitics: from placement
(one resistance and capacitance per micron of Steiner length) up to global
routing, and from the global route's layers after it. Sign-off extracts the
routed wires with the kit's rules. ``make rc-correlation`` times one routed
database three ways, with either estimate and with sign-off's SPEF, and
compares them endpoint by endpoint, net by net (by routed length and by
longest layer) and stage by stage along sign-off's worst paths
(``flow/common/rc_correlation.tcl``, ``scripts/rc_correlation.py``).

Each run times the database in functional mode at the slow corner, with the
source of parasitics that ``CORR_MODE`` names, and writes its files to
``CORR_OUT``. Both estimates start from the kit's layer and wire values, and
``CORR_RC``, where set, is read after them. That is how a fitted setting is
judged against the kit's, since the level's ``LAYER_PARASITICS_FILE`` is not
read.

.. list-table::
   :header-rows: 1

   * - ``CORR_MODE``
     - parasitics
     - files
   * - ``placement``
     - the flow's placement estimate (``set_wire_rc``)
     - endpoints and nets, and pins where ``CORR_PINS`` is set
   * - ``grt``
     - global routing on the database, then the flow's global-route estimate
       (``set_layer_rc`` per layer)
     - endpoints and nets, and pins where ``CORR_PINS`` is set
   * - ``spef``
     - sign-off's own extraction (``CORR_SPEF``)
     - endpoints, nets and paths

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``MODE.endpoints``
     - the pin and setup slack of every ``clk_core`` endpoint
   * - ``MODE.nets``
     - for every signal net with one driver and at least one load, its name,
       wire and total capacitance (F), driver pin and load count, then for
       rise and fall the driver's arrival and the latest load arrival (s)
   * - ``MODE.paths``
     - the pins of the worst path to each of the ``CORR_PATHS`` worst endpoints
       (200 unless set), with their arrivals
   * - ``MODE.pins``
     - the estimate's arrivals at the pins of sign-off's worst paths, read from
       the ``spef`` run's paths file (``CORR_PINS``)

The endpoint and net files each end with a line ``end N``, where N is the
number of lines before it. The routed length of every net on each layer comes
from ``scripts/wire_layers.py``.

On IHP the kit's layer values put the capacitance of long nets too low, most of
all on Metal5 (0.086 fF/um, against about 0.19 fF/um extracted). They give the
layers up to 2.5 ohm/um where the extraction rules give 0.44 ohm/um on Metal2
to Metal5, and the vias 2 ohm where the rules give 20. On the routed guided
database of run pass-3 (commit 185e36b), a weak gate driving a 450 um net read
0.82 ns at global route and 1.27 ns extracted, and over sign-off's 784
endpoints within 1 ns of failing the global-route slack was a median 0.255 ns
and at worst 0.954 ns better than extracted (run record Release 1.1, section
Estimate against extraction). Almost all of it was in cell arcs (the drivers'
delay into their load), not in the wires' own delay.

``flow/ihp/layer_rc.tcl``, the level's ``LAYER_PARASITICS_FILE``, now sets
each layer's capacitance by a least-squares fit of each routed net's extracted
wire capacitance to its routed length on each layer (26,385 nets), and each
layer's and cut's resistance from the extraction rules. Placement has no
layers, so its one signal wire value keeps the kit's resistance, and its
capacitance is raised by 1.19, the ratio of extracted to estimated wire
capacitance over the nets of 100 um and more. Metal1, the top vias and the
clock wire keep the kit's values.

.. list-table::
   :header-rows: 1

   * - IHP estimate
     - resistance
     - capacitance
   * - Metal2
     - 0.44 ohm/um
     - 0.149 fF/um
   * - Metal3
     - 0.44 ohm/um
     - 0.175 fF/um
   * - Metal4
     - 0.44 ohm/um
     - 0.196 fF/um
   * - Metal5
     - 0.44 ohm/um
     - 0.193 fF/um
   * - Via1 to Via4
     - 20 ohm a cut
     -
   * - placement signal wire
     - 2.07259 ohm/um (the kit's)
     - 0.206 fF/um

With these values the global-route estimate's long-net wire delay is within
3 ps (median) of the extracted one. The same 784 endpoints then read a median
0.067 ns and at worst 0.351 ns optimistic at global route, and 0.200 ns at the
95th percentile, which the 0.2 ns setup margin covers. On the release-1.0
database, placed without guides, the fitted values leave global route a median
0.148 ns pessimistic and at worst 0.297 ns optimistic (same record). The ECO
and ``make timing`` use the same file.

ASAP7 keeps the kit's values. Measured the same way on its release-1.0
database, over the 63 endpoints within 150 ps of failing at sign-off, its
global-route estimate is a median 8.8 ps pessimistic and at worst 8.3 ps
optimistic, within its 10 ps setup margin, and its placement estimate a median
10.2 ps and at worst 29.7 ps optimistic (run record Release 1.1).

Timing ECO
==========

Each level signs off the database of a scripted ECO (``flow/common/eco.tcl``,
``make eco``). It reads sign-off's own extraction of the routed database, one
SPEF a corner, repairs the remaining setup misses by sizing and pin swaps and
the hold misses by delay cells, moves only new and resized cells, and reroutes
only the nets whose pins changed. The nets that it changes are estimated from
placement, which was 70 ps optimistic on one resized net in pass-1, so its
setup margin is 0.1 ns on IHP and 5 ps on ASAP7. On IHP it first balances the
port registers to the mean clock arrival (below). Where a level sets
``ECO_DRIVER_BUFFER`` (IHP: 0.5 ns and ``sg13g2_buf_4``), each driver on a
failing slow-corner setup path whose output slew is above that figure then
gets the buffer beside it, driving all its loads, since sizing cannot mend a
gate that has no larger size and drives a long wire. An ECO that finds nothing
to repair leaves the database as it was, apart from fill, and starts no
detailed routing.

On ASAP7 the ECO's detailed routing re-checks the whole die in every pass, 7
to 8 minutes each on 7 threads, and in its second or third pass it can rip up
a net that it was not asked to route and then find a pin of that net without
access point (DRT-1231). The nets of the pins listed in ``ECO_REROUTE_PINS`` are therefore
rerouted from the start, and ``ECO_NEIGHBOUR_HALO`` can add the nets of every
cell near a changed one (run pass-2). Both are empty for the current placement,
whose pins differ from pass-2's.

Port balance
------------

The project's port check holds the sample and mark registers near the mean
clock arrival at the ``clk_core`` registers, and on IHP the tree leaves some of
them early or late (section Clocks and scan). The ECO balances them (``flow/common/port_balance.tcl``) where
``PORT_REGISTER_SKEW`` is set, after it has read sign-off's SPEF, applied the
flow's SDC to the built tree and started incremental global routing, and
before its own repair. The balance measures late arrivals at the slow corner,
and every ``clk_core`` register counts in the mean. It works in three steps:

#. Late registers. A buffer cannot speed a register, so where
   ``PORT_REGISTER_LATE`` is set the ECO first clocks each later port register
   from one level higher up its branch, through a new buffer of the tree's kind
   on the net that feeds its leaf buffer's driver. That buffer heads a branch
   of port registers only, which the next step then delays back towards the
   mean, at most eight registers a buffer (the kit's fanout limit). On the
   recorded level this moved 11 output-side registers.
#. Early branches. For every sample or mark register clocked more than
   ``PORT_REGISTER_SKEW`` before the mean, the ECO finds the clock gate that
   its branch starts from. Where every port register below that gate is early,
   it puts a buffer of the tree's kind between the gate and its whole branch.
   This is repeated for up to three rounds, until no such gate is left.
#. Early leaves. A port register that is still early after the rounds, on a
   leaf that it shares with registers that are not early (the ungated tree),
   gets a buffer of its own before its clock pin, one for each leaf net. A
   buffer higher up would move the other registers too.

One ``sg13g2_buf_16``, the tree's kind in release 1.1, delayed a short branch
by about 0.11 ns on IHP, as much as the port check allows (run
record-ihp-1.1b). Each new delay buffer of
the last two steps is therefore tried as each cell of ``PORT_BALANCE_BUFFERS``
and scored by the largest distance from the mean among the port registers below
it. A cell that gives any of them a clock slew above the worst ``clk_core``
register clock slew before the balance is not taken. Of the others, the one
that lands its registers nearest the mean is kept where it gains at least
``PORT_BALANCE_GAIN`` over the tree's kind. We ask for that gain because on the
first try a weak cell at the head of a large branch gained 4 ps.

.. list-table::
   :header-rows: 1

   * - setting
     - IHP
     - use
   * - ``PORT_REGISTER_SKEW``
     - 0.05 ns
     - runs the balance, and marks a port register early when it is clocked
       more than this before the mean
   * - ``PORT_REGISTER_LATE``
     - 0.05 ns
     - moves a port register one level up when it is clocked more than this
       after the mean
   * - ``PORT_BALANCE_BUFFER``
     - ``sg13g2_buf_8``
     - the tree's kind of buffer (``sg13g2_buf_16`` unless set)
   * - ``PORT_BALANCE_BUFFERS``
     - ``sg13g2_buf_16``, ``_8``, ``_4``, ``_2``, ``_1``
     - the cells tried for each new delay buffer, or the tree's kind alone
       where empty
   * - ``PORT_BALANCE_GAIN``
     - 0.01 ns (default)
     - the gain over the tree's kind that another cell needs to be kept

Both thresholds are 0.05 ns, half the port check's bar, which leaves the
other half to the difference between the ECO's measure and the port check's
own extraction. Since release 1.2 the tree itself puts the port registers
within 0.036 ns of the mean at global route, so the balance is a fallback. In
release 1.1, whose tree left the output register's branch early, the ECO's own
measure put every port register within -0.042 to +0.034 ns of the mean after
the balance, and the port check within 0.054 ns (run record Release 1.1,
section A finer balance). The port check times with its own
extraction and judges the result. Its earlier IHP figures were read with the
clock nets behind the gates unannotated (same record, section The port check's
own extraction).

Unit placement
==============

Where each unit's cells lie on each level's signed-off database, against the
plan's column, as shares of the core from its south-west corner: the centroid
is area-weighted, and the extent gives the 5th to 95th percentile of the cell
centres, so that a few strays do not widen it. Repair buffers count with the
unit whose name they carry, clock-tree buffers, fill and taps with none. The
tables are written by ``make unit-placement`` (``scripts/unit_placement.py``),
and ``make signoff`` writes them for its run.

ASAP7, whose placement release 1.1 does not change (its release run built the
same clock-tree database as release 1.0, byte for byte; run record Release 1.1):

.. include:: unit_placement_trig_asap7_release-1.0.rst

IHP in release 1.0, placed without guides:

.. include:: unit_placement_trig_ihp_release-1.0.rst

IHP in release 1.1, placed by the plan's columns with the kit's guides (the
signed-off ECO database of run release-1.1, commit a071279):

.. include:: unit_placement_trig_ihp.rst

Against release 1.0, the event file moved from the south strip (centroid at
0.17 of the height) into the middle (0.72, 0.46), the pair select and
qualifiers from the south-west to its east side, the mark merge from the west
(0.22) to the east (0.79), and the status snapshot registers to the south of
the event file (0.57, 0.13). The event file spreads east of its 50 to 68%
seeds, to 0.96 at the 95th percentile: only one register in four is seeded,
and its read and write logic follows the pair select and the spine.

