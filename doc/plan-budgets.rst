.. ============================================================================
.. plan-budgets.rst : partition budgets and floorplans
.. ============================================================================

=====================================
Partition budgets and floorplans
=====================================

1. Timing budgets
=================

Both partitions are timed on ``core_clk`` alone, in two modes. The clock and
its margins are given in the table below. Units are ps, as in the ASAP7
Liberty files.

=====================  ==========  ==========
Item                   func        shift
=====================  ==========  ==========
``core_clk`` period    1000        10000
Uncertainty, setup     30          30
Uncertainty, hold      8           8
Derate, cells, nets    0.95/1.05   0.95/1.05
Derate, queue macros   0.90/1.10   0.90/1.10
=====================  ==========  ==========

The macros get the wider derate because their Liberty view is typical only.
Port delays count from the mean clock arrival at the partition's registers
(``at_mean_arrival core_clk``), so the same figures hold before and after the
clock tree.

1.1 Between partitions
----------------------

Every partition output is driven by a register through at most one buffer or
inverter, except the scheduler's pops, which leave the decision register
through the port select and have a budget of their own (below). A cycle between two partitions is shared as 20% in the launching
partition, 20% for the top-level wire and 60% in the capturing partition,
which also carries uncertainty, OCV and skew. An input therefore arrives 40%
into the cycle and an output leaves 80% of it to the outside, as the table
below shows. The configuration and status ports of the hub and the
synchronous reset ``rst_n`` follow the same rule. In shift the same shares
are taken of the 10 ns period.

=======================================  ==============  ==============
Ports                                    Input delay     Output delay
=======================================  ==============  ==============
Scheduler, hub, ``rst_n``, ``cfg_*``     400 (40%)       800 (80%)
Port ``holds``                           --              880
Scheduler ``port_holds``                 230             --
Port ``pop_valid``, ``pop_domain``       500             --
Scheduler ``port_pop_*``                 --              700
Scan ports                               400 (40%)       400 (40%)
=======================================  ==============  ==============

The release path from ``holds`` to the decision register has a budget of its
own, because the 20/20/60 rule leaves the scheduler 600 ps where the compare
and round-robin pick need 640. The port keeps 120 ps for the ``holds``
register and its output buffer, so ``holds`` has an output delay of
1000 - 120 = 880 ps. The wire from the farthest port takes 110 ps, so
``port_holds`` has an input delay of 120 + 110 = 230 ps in the scheduler.

The pops leave the scheduler's decision register through the port select,
one cycle ahead of ``dom_en``, so that the readout starts in the cycle after
the pick. The scheduler keeps 300 ps for the register and the select, which
gives an output delay of 700 ps, and with 200 ps of wire the port's
``pop_valid`` and ``pop_domain`` arrive at 500 ps. The port had 265 ps of
slack on them at 400 ps.

1.2 Die pins
------------

The PHY and fabric ports of the partitions are wired to die pins through
one buffer of the top at the die pin. The top-level budgets at the die pins
are 350 ps for the PHY, 450 ps for the fabric lanes and 550 ps for
``dom_en``. The partition adds that buffer and the wire between die pin
and partition pin, which gives the budgets below.

=====================  =================  ==================  ==================
Ports                  Die budget         Partition, input    Partition, output
=====================  =================  ==================  ==================
``phy_*`` (port)       350                440                 380
``fab_*`` (scheduler)  450                480                 480
``fab_out_ready``      450                540                 --
``dom_en``             550 (output)       --                  580
=====================  =================  ==================  ==================

The 30 ps of release 1.0 were sized on the longest fabric wire. The fabric
pins spread over the middle third of the north edge, while the scheduler
is narrower, so an outer lane runs up to 45 um sideways, which on M5
(19.3 ohm/um, 0.17 fF/um) adds an Elmore delay of about 5 ps, and the PHY
wires cross only the 6 um channel under a port and take under 5 ps. The
top's ``BUFx4_ASAP7_75t_R`` at the pin takes more than the rest: about
44 ps at SS into the short wire of an input and up to 55 ps into the
10 fF of a die output. A PHY input passes the hold buffer
``HB4xp67_ASAP7_75t_R`` at the die pin in place of the ``BUFx4``, whose
rising edge takes 85 ps at SS and its falling edge 113 ps, and so does a
PHY output. The partition budgets therefore fall short of the die budget
plus the top's cells by up to 29 ps (PHY inputs), 14 ps (fabric inputs),
25 ps (fabric outputs) and about 80 ps (PHY outputs). The
partitions' registers are clocked 4.5 to 15.8 ps after the top's
reference at SS, which takes part of it, and the top's sign-off and flat
timing measure the die budgets with the real cells. Section 1.4 gives the
reason for the hold buffers.

``fab_out_ready`` ends the delivery wait in the scheduler's pick, the
longest path that a die input starts. At the top the die budget counts from
the late arrival of the top's reference register (5% OCV), and the
scheduler's registers capture at their early arrival, so on an insertion
delay of about 0.6 ns at SS the two stand about 60 ps apart, which the 480
ps above do not hold. The first layout with this path missed at the top by
5.3 ps, with the input arriving 537 ps after the scheduler's registers. The
budget is therefore 450 + 30 + 60 = 540 ps, and the input takes a plain input buffer in place of the hold buffer, whose 118 ps at SS
sat on that path; hold repair pads only its short branches into the lane
buffers.

Every die pin keeps its buffer at the top. Sign-off wants a buffer or pad
between each die pin and the logic behind it, and it counts the
partitions' output inverters as logic: a top without buffers on the 1,036
die outputs that a partition inverter drives failed its ``port_buffers``
item on all of them.

1.3 Test mode
-------------

``test_mode`` and ``scan_en`` are held by case analysis: both at 0 in func,
which times the functional paths and MBIST, and both at 1 in shift, which
opens every clock gate and bypasses the synchronizers so that only the
chains are timed. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every
output drives 4 fF.

1.4 Minimum budgets
-------------------

Each partition input has a minimum input delay, and each output towards
the other partition a minimum output requirement, which follow from the
earliest arrival that the driver can give at FF. ``make
partition-budgets`` (``scripts/partition_budgets.py``) derives them from
the partitions' fast views and writes them into the partition SDCs between
two marker lines, with the derivation beside each figure. Every figure
counts from the receiving partition's mean clock arrival, and is the
minimum over the bits of a bus and the four port copies. The terms are
given in the table below, in ps.

==========================  ==================================  ============  ===========
Driver                      Earliest arrival                    Clock         Uncertainty
==========================  ==================================  ============  ===========
Other partition             view's clock-to-output arc, less    10 + 11       8
                            the driver's FF insertion
Hub register and buffer     fastest flop and buffer of the      20 + 11       8
                            kit at FF
Die pin                     0 at the die pin, plus 0.95 x the   35            8
                            hold buffer (33.8 ps at FF)
==========================  ==================================  ============  ===========

The clock term bounds how much later the receiving partition's registers
are clocked than the launch. On the routed top of release 1.1 the
partitions' mean register arrivals at FF lay within 4.2 ps of each other
and of the hub's, and the earliest hub register 11.9 ps before them, which
the bounds of 10 ps and 20 ps cover. The early derate also shortens the
top's own tree to the driving partition, 203 to 210 ps at FF, by up to
11 ps. A die pin's budget counts from the mean arrival at the top as the
early derate leaves it, and the partitions' means stood 26.0 to 30.9 ps
after it at FF, which the 35 ps cover. The hold uncertainty is taken off
as well. An output's requirement is the receiver's budget plus the same
clock terms, less the uncertainty.

Die inputs arrive up to 31 ps ahead of the partition's registers at FF,
so with the top's plain buffer at the die pin their budget is -26 ps. In a
build with that budget and plain input buffers in the partitions, the
scheduler needed 1,650 more hold buffers and filled its fixed outline to
54.8%, out of its band. The partition's own input buffer on a die input is
therefore the hold buffer ``HB4xp67_ASAP7_75t_R``, so that the delay is
spent once for every register behind the pin, and the top's buffer at a
PHY pin is one too, which lifts the port's budget to -11 ps. The fabric
inputs keep the top's ``BUFx4`` and the budget of -26 ps, because a second
hold buffer took their setup at SS below 0. A PHY output's buffer at the
die pin is a hold buffer too, since the port's outputs leave ahead of the
top's reference by the same spread. The hold buffers are
dont_touch, since the flow's repair does not use the kit's ``xp`` cells.
Repair sizes the top's plain buffers on the fabric inputs for setup, so
the budget rests there on the flat check below.

The budgets are derived and checked at FF. At SS and TT the fabric inputs
arrive earlier still against the scheduler's mean clock (by up to 17.7 ps
and 2.8 ps beyond the budget in the build of release 1.2), which the
scheduler's longer internal delays at those corners cover. Flat timing at
every corner and the top's sign-off are the proof there, and the top
repairs hold at TT as well as at SS and FF, since the partitions' timing
views are more pessimistic than flat timing at the die inputs.

``make check-budgets`` holds every budget to flat timing across both
levels at FF: it fails where a partition input's budget is later than the
earliest arrival that the flat run finds at that pin, counted from the mean
clock arrival at that partition's registers. ``make check-budgets-bad``
shows it failing on a budget raised on purpose.

2. Floorplans
=============

2.1 Sizing
----------

Utilization is the area of the standard cells with taps, plus the macros,
over the core area, measured on the routed layout. The targets are 54% in
the port and 52% in the scheduler. The clock tree, hold repair and buffering
add area after placement, so the floorplan sizes the core from the
synthesized netlist at a lower utilization, which that growth takes to the
target:

    core width = (cells + taps + macros) / sizing utilization / core height

Cells are counted at the size of their scan twins, because the scan swap
follows the floorplan. The sizing utilization comes from the growth of the
previous routed layouts, as the table below shows for the layouts of
release 1.2.

=====================================  ==============  ==============
Figure                                 Port            Scheduler
=====================================  ==============  ==============
Cells, taps and macros, floorplan      5,047 um2       1,916 um2
Cells, taps and macros, routed         5,370 um2       2,193 um2
Growth after the floorplan             6.4%            14.5%
Core area at the routed target         9,944 um2       4,218 um2
Sizing utilization                     50.7%           45.4%
=====================================  ==============  ==============

The port's figures are those of release 1.2 and the scheduler's those of
release 1.4, whose core is fixed in width and sized in height (below). The
scheduler grows more because its insertion-delay chain and hold buffers
are large against its logic. Release 1.2 took away about a third of the
growth of both partitions (run record "Area recovery"), and each outline
shrank to its target utilization.

The heights follow from the 5:1 strip of four ports, the middle column and
six channels of 6 um, with a core margin of 0.54 um on every side. With a
port core height ``h``, a port area ``Ap`` of 10,150 um2, a middle column
``M`` as wide as the scheduler, a scheduler core height ``s`` and a hub
region of about 2,600 um2 under the scheduler and its 3 um channel, the
strip is

    W = 4 (Ap / h + 1.08) + M + 36,   H = h + 1.08 + 12,   W = 5 H

    (M - 1.08) s = 5,420 um2,   M (h - s - 3) = 2,600 um2

which gives ``h`` = 96.5 um and ``M`` = 86.5 um. The port core takes
97.2 um (360 rows), the nearest height that is a whole number of M4 strap
pitches (9 x 10.8 um), so that the grid is the same at both core edges. The
strip came out at 4.93:1, because the taller port is narrower than the
solution, and at the port outline of release 1.2 it is 4.85:1.

The scheduler's width is held at 83.538 um by the fabric pins on its north
edge, so its core is sized in height, from the routed area of its first
layout in this outline's width. Its cells and taps take 2,193 um2 after
routing, which at the target of 52% needs 2,193 / 0.52 / 83.538 = 50.48 um,
187 rows of 0.27 um (50.49 um). Placement fills 49% of that core, which the
floorplan check holds within 3 points. With one row of margin at the south and north edges the die is
51.03 um high. The scheduler's north edge is level with the ports', and the
hub region takes 98.28 - 51.03 - 3 = 44.25 um below it and its channel, or
44.52 um once the scheduler's origin is snapped up to the 0.432 um grid of
the strip. The table below gives the figures of the layouts of release 1.4.

=======================  ====================  ====================
Figure                   Port                  Scheduler
=======================  ====================  ====================
Core height              97.20 um (360 rows)   50.49 um (187 rows)
Core width               102.870 um            83.538 um
Die                      103.950 x 98.280 um   83.538 x 51.030 um
Core area                9,999 um2             4,218 um2
Utilization, floorplan   50.6%                 45.4%
Utilization, routed      53.9%                 52.0%
Target                   54%                   52%
=======================  ====================  ====================

The outlines of the RTL freeze (105.786 x 98.280 um and 85.914 x 64.800 um)
are limits of the specification and hold as ceilings. The scheduler's core
takes the whole die width and 50.49 um of height (187 rows), with one row of
margin at the south and north edges only. The supply rails end at the west
and east core edges, so they stay inside the outline there, whereas a rail
on the south or north die edge stands half its width outside it and blocks
the top's router at the scheduler's pins (run record "Scheduler core within
its fixed outline").

2.2 Port
--------

The four queue macros (8.36 x 33.6 um) stand 5.94 um above the south core
edge, which leaves a band of 22 rows for the PHY input and output registers
under them. Their M4 pins lie 0.144 um apart and are reached only on the M4
tracks (0.048 um pitch from the die origin), so the macros stand where that
grid meets a row edge, every 2.16 um. Each macro is also moved by less than
an M5 track, away from the core edge, so that its pins lie midway between
two M5 tracks. A via dropped onto such a pin comes too close to the macro's
own supply rails, so M5 is also blocked over a strip of 0.10 um along the
pin edge of every macro while the router runs, and the pins are reached on
M4 from the channel. Without the strip the router came down from M5 onto one
pin of the east macro of bank 1 and left three spacing violations to its
rail. The macros form two facing pairs, one per bank. The west macro of each
pair is placed MY and the east one R0, so that both pin edges face a bank
channel of 17.28 um for the bank datapath, ECC and MBIST data generator. The
west pair stands flush with the west core edge and the east pair flush with
the east core edge, because rows shorter than 14 um beside a macro get no
tap. Every macro has a keep-out of 1.08 um in which rows are cut. The
narrowest port that holds this arrangement is
4 x 8.36 + 2 x 17.28 + 14 + 2 x 1.08 = 84.2 um of core.

A cluster of 30 spare gates (8 NAND2, 6 NOR2, 6 INV, 4 XOR2, 4 AOI22 and
2 BUF, inputs tied low, dont_touch) stands in the middle of each bank
channel. The scheduler has one such cluster in the middle of its core.

The pins of the port are placed as follows.

==============================  =============  =========  ==================================
Pins                            Edge           Layer      Order
==============================  =============  =========  ==================================
``phy_*``                       south          M5         lane 0 west, receive bits first
All others                      east (inner)   M4         free, above the macro band
==============================  =============  =========  ==================================

The east macro stands flush with the inner edge and blocks M1 to M4, so no
inner pin stands beside it.

2.3 Scheduler
-------------

The scheduler has no macros. Port P of a ``port_*`` bus is the slice
``[P*W +: W]``, where W is a quarter of the bus width. Its pins are placed
as follows.

==============================  =============  =========  ==================================
Pins                            Edge           Layer      Order
==============================  =============  =========  ==================================
``fab_*``                       north          M3, M5     lanes 0 and 1 west, 2 and 3 east
``dom_en``                      north          M3, M5     between lanes 1 and 2
Port 1 slices                   west           M4         free
Port 2 slices                   east           M4         free
Port 0 slices                   south          M3, M5     west two fifths
Hub ports, clock, reset, test   south          M3, M5     middle fifth
Port 3 slices                   south          M3, M5     east two fifths
==============================  =============  =========  ==================================

No pin lies on a stretch of edge that a power strap reaches. Bits are
therefore not held in order inside a lane.

2.4 Power grid
--------------

Both partitions have M1 and M2 follow-pin rails, M3 straps of 0.09 um and
M4 straps of 0.12 um every 10.8 um, and M5 straps of 0.12 um every 5.4 um.
A via stack joins each rail to each M5 strap that it crosses, so that no
single cut carries the current of a whole 10.8 um square (a V3 cut has
17 ohm). The static drop inside a partition must stay within 0.5% of the
supply (3.5 mV). The M5 straps are the supply pins, which the top joins from
M6 and M7. The
macros block M1 to M4, so the M5 straps cross them and connect to their M4
supply pins. Vias inside a partition stop at V4, so the cut pitches that the
ASAP7 rules ask for above M6 are a matter of the top.

2.5 Scan
--------

Flops are swapped for their scan twins (``SDFHx1`` to ``SDFHx3``, with QN
only) after the floorplan, and every clock gate gets its test enable on
``scan_en``. After global placement the flops are cut into four horizontal
bands of equal count, one chain each, and snake through strips 5 um high.
Every stage inverts. No chain ends on the first stage of a synchronizer. The
chain order is written to ``build/LEVEL/scan_chains.txt`` for the shift
simulation.

2.6 Placement
-------------

The placement density is the share of the free rows that the cells fill,
plus 0.10, so that the logic spreads evenly and leaves room in the bank
channels. Placement is timing and routability driven. Setup is repaired
after placement against ideal clocks, because an output has only 20% of the
cycle inside its partition.
