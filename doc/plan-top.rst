.. ============================================================================
.. plan-top.rst : Incheon-CTU top-level floorplan and power plan
.. ============================================================================

======================================
Incheon-CTU top-level floorplan
======================================

1. Design
=========

The top ``ctu`` places four copies of the hardened port partition
(``u_port0`` to ``u_port3``) and one scheduler partition (``u_sched``) as
abstracts, and holds the hub ``u_hub`` as flat logic between them. The
partitions enter the top as an abstract LEF and a Liberty view for each of
SS, TT and FF, written from their latest database. Signal routing at the top
ends on M7, and the supply mesh uses M8 and M9.

2. Die size
===========

The strip is sized from the partitions' LEF outlines, with 6 um channels
between partitions and at the die edges and 3 um between the scheduler and
the hub. Partition origins are snapped to 0.432 um, a multiple of the site
width and of the M4 and M5 track pitch. A mirrored port puts its PHY pins on
the top's M5 tracks only if its east edge lies on the same grid, so
``u_port2`` and ``u_port3`` move east by less than one M5 pitch (0.042 um
for the port outline). Before that shift the detailed router left over
2,000 violations under the mirrored ports. The table below gives the
figures read from the floorplan log and the partitions' abstracts of the
release 1.4 layouts.

=================================  ====================  ================================
Quantity                           Value (um)            Derivation
=================================  ====================  ================================
``ctu_port`` outline               103.950 x 98.280      its abstract LEF
``ctu_sched`` outline              83.538 x 51.030       its abstract LEF
Middle column width                83.808                scheduler width, snapped
Die width                          536.544               6 channels + 4 ports + middle
Die height                         110.700               port top + 6, on 0.54
Hub region                         83.808 x 44.520       under the scheduler, 3.0 below it
=================================  ====================  ================================

The channels between partitions come out between 6.21 and 6.31 um, those
at the die edges between 6.05 and 6.37 um, and 3.0 um between the
scheduler and the hub. The scheduler's origin is snapped up, so its north
edge stands 0.27 um above the ports'. The aspect ratio is 4.85:1. The
height follows the port core of 97.2 um (nine M4 strap pitches), which was
kept when both partitions narrowed to their target utilization, so the
strip is 3% short of 5:1. The target check allows 5% either way. The hub
cells, flops counted at the size of their scan twins, fill 33.6% of the hub
region at the floorplan and 35.3% once routed.

From west to east the strip holds ``u_port0`` and ``u_port1`` (R0), the
middle column with ``u_sched`` at the north edge and the hub region beneath
it, and ``u_port2`` and ``u_port3`` (MY). The mirrored ports face the middle
column with their inner edge.

3. Pins
=======

The PHY pins of each port stand beneath it in lane order, lanes 0 to 3 from
west to east. Each pin is placed at the offset that the port pin it feeds
has in the port's own outline, on the nearest M5 track, so all four ports
show the same bit order and the PHY row is not mirrored. Beneath
``u_port0`` and ``u_port1`` a PHY pin stands under its port pin. Beneath
the mirrored ports the pin order is reversed against the port's pins, and
each wire runs between 1.0 and 86.4 um along the edge (47.8 um on
average, section 4). The fabric lanes and domain enables take the north
edge over the scheduler (226.37 to 309.91 um), which lies inside the middle
third (178.85 to 357.70 um), in the order lane 0, lane 1, ``dom_en``, lane
2, lane 3. The pins alternate between M5 and M7, and M7 pins keep off the
M7 straps. All
other pins stand on the west edge on M4 and M6, off the M6 straps. The table
below compares the pin counts with the tracks on each edge.

========  =====  ==============  ===================  ===================
Edge      Pins   Span (um)       Layers               Tracks in the span
========  =====  ==============  ===================  ===================
South     1,040  4 x 103.95      M5                   4 x 2,165
North     1,044  83.54           M5 and M7            1,740 and 1,305
West      141    110.7           M4 and M6            2,306 and 1,729
========  =====  ==============  ===================  ===================

Each layer on the north edge carries 522 pins, 30% of its tracks on M5
and 40% on M7, which is under half of the M7 tracks that the straps leave
free. Every pin stands on a track of the platform's grid. The track counts
are the span over the pitch (0.048 um on M4 and M5, 0.064 um on M6 and M7).

3.1 Buffers at the die pins
---------------------------

Every switching die pin has a buffer of the top. Sign-off asks for a buffer
between every die pin and the logic behind it, and it counts a partition's
output inverter as logic: a build that left the 1,036 die outputs on the
partitions' inverters without a top buffer failed its ``port_buffers``
item on all of them.

Die inputs arrive up to 31 ps before a partition's registers at FF,
because the partitions' mean clock arrival stands after the top's
reference, and die outputs leave their partition ahead of the top's
reference by the same spread. With plain buffers at the pins the hold
repair padded every register behind a die input and both ends of every
die output. Each PHY pin (``phyN_rx_data``, ``phyN_rx_lock`` and
``phyN_tx_data``) therefore has the hold buffer ``HB4xp67_ASAP7_75t_R`` at
the die pin, and the port's own input buffer on a PHY input is a second
one, so that the delay is spent once for each pin. The port's minimum
budgets count it ("Partition budgets and floorplans", section 1.4). The
fabric pins keep a plain ``BUFx4_ASAP7_75t_R``, which repair sizes for
setup, because their setup budget leaves no room for a hold buffer: with
one on the fabric outputs, setup missed by 114.7 ps on ``fab_out_data``.
The scan pins of chains 0 to 15, which are wired to port pins as well, get
the same hold buffer where they stand within reach of their port pin (see
below). The hold buffers are dont_touch.

A die pin that stands more than 20 um along the edge from its port pin
keeps the plain buffer instead, and the buffer stands where it drives the
long wire: an input's at its die pin, an output's beside its port pin.
These are 96 of the 128 ``rx_data`` bits, 3 of the 4 ``rx_lock`` bits and
96 of the 128 ``tx_data`` bits of ``u_port2`` and of ``u_port3``, whose
wires cross the port, and the 16 ``scan_in`` pins of the port chains on
the west edge. The hold buffer drives no such wire: with it on the
crossing inputs, repair put a second buffer behind it on 156 of the 198,
and with the output's buffer at the die pin the port's own driver drove
the crossing, and repair added a second buffer on 72 of the 192. In the
routed top of release 1.4 repair still adds one on 98 crossing inputs and
38 crossing outputs, mostly a slew buffer midway on the input's wire. On
the crossing
outputs the hold buffer also made them the top's worst setup paths, 20.0
ps after the clock tree (65.4 ps in release 1.3) and 7.7 ps at global
route, where setup repair then added 1,242 buffers across the top. The
wire's own delay takes part of the hold buffer's place. In that routed top
on the flow's timer the crossing inputs meet hold by 29.6 ps and setup by
147.1 ps, the PHY outputs of the two ports hold by 55.0 ps and setup by
114.9 ps, and the ``scan_in`` pins hold by 27.5 ps, so hold repair pads
none of them.

4. Routing over the ports
=========================

A port's interface to the scheduler is about 290 wires (``holds``, pop,
receive and transmit beats, credits), and to the hub about 40. The far
ports' wires cross the near ports on M6, together with the 141 west-edge
wires that lead to the hub over ``u_port0`` and ``u_port1``. Over a port
M6 offers 98.28 / 0.064 = 1,535 tracks. The top's M6 supply straps (two of
0.288 um every 5.4 um) take about 240 of them, which leaves about 1,295
tracks for about 470 wires, a use of 36%. No top-level cell can stand over
a partition, so repeaters on these wires stand in the channels.

The 520 PHY wires of ``u_port2`` and ``u_port3`` run along the south edge
between their die pin and port pin, and every one of them passes the
port's centre line. Of their 28,609 um of wire, 817 um run over the ports
on M6 and M7 and the rest in the south channel, mostly on M2, M4 and M6.
At the two centre lines global routing exceeds the adjusted capacity on 3
gcell edges by up to 2 tracks, with free tracks on each, and the detailed
route is clean. The top's wire grows by about 28,000 um (283,041 um
against 255,176 um in release 1.3).

Repair places repeaters along the wire, and those that fall over a
partition are legalized into a channel, up to 110 um away. The placement
step therefore repairs setup a second time on the legal placement, which
took the first placed top from -57.9 ps to +89.2 ps.

5. Power
========

5.1 Grid
--------

A partition's M5 straps are its supply pins. The top's M6 straps cross them
and a via stack drops at every crossing. M6 joins M7, M8 and M9 above, and in
the channels and the hub region M1 and M2 rails are joined by M3 straps to
M6. The straps are given in the table below.

=======  ===========  ===============  ==========  ======================
Layer    Width (um)   Pitch (um)       Direction   Cut pitch to next (um)
=======  ===========  ===============  ==========  ======================
M3       0.090        5.4 (pair)       vertical    stacked to M6
M6       0.288        5.4 (pair)       horizontal  0.078 to M7
M7       0.544        10.8 (pair)      vertical    default to M8
M8       1.600        8.1 (pair)       horizontal  0.114 to M9
M9       4.000        40 each rail     vertical    --
=======  ===========  ===============  ==========  ======================

The M3 straps are kept off the partitions while the grid is built, because
the grid does not cut its straps at a block's outline. M6 is twice as dense
as M7, so that each M5 strap of a partition, which is one of its supply
pins, is fed every 5.4 um.

5.2 Static drop
---------------

The limit of 3% of the 0.7 V supply for each rail is shared out as 0.5% inside
each partition and 2.5% (17.5 mV) at the top, because the drops of the levels
add. The currents below come from the sign-off power run of the top in the
clean run of release 1.2 (build of commit 25eb4b9, ``runs/signoff-ctu.txt``),
with the workload's activity. The table below gives them by level.

==========================  ==========  ============  ==========
Consumer                    Power (mW)  Current (mA)  Share
==========================  ==========  ============  ==========
One port                    25.8        36.9          22.6%
Four ports                  103.3       147.6         90.5%
Scheduler                   6.2         8.9           5.4%
Top cells (hub, buffers)    4.6         6.6           4.1%
Whole top                   114.2       163.1         100%
==========================  ==========  ============  ==========

Each rail carries 163.1 mA. In the strip of release 1.2 a VDD bump feeds
6.8 mA and a VSS bump 6.3 mA on average (24 and 26 bumps). Release 1.0 drew
261.9 mA (183.7 mW), 10.1 mA a bump, before the macro clocks were gated.
The ports draw most of their current in the macro band along the south
edge, which the lowest bump row of each rail (12 VDD and 13 VSS bumps)
covers.

The drops measured at this power are given in the table below against
their shares. A static drop scales with the current, so the margin of each
share is also given as the power that would use it up.

================  ==========  ==========  ==========  =====================
Level             VDD         VSS         Share       Power at the share
================  ==========  ==========  ==========  =====================
Port              0.31%       0.31%       0.50%       41.4 mW a port
Scheduler         0.25%       0.22%       0.50%       12.2 mW
Top               0.85%       0.74%       2.50%       about 335 mW in all
Port and top      1.16%       1.05%       3.00%       --
================  ==========  ==========  ==========  =====================

The port's share is the tight one. The top's grid has room for nearly
three times the measured current.

The top's drop analysis feeds each partition at its supply pin shapes. It
puts a share of the partition's current, from the partition's own power
run, on one node at the centre of each shape, and the shape itself is an
ideal node of the abstract with no resistance along it. In the layout a
port's M5 strap is one continuous wire, crossed every 5.4 um by an M6 strap
of the top with a via stack at the crossing (360 for each rail in each
port). The port's cells draw their current from the M1 and M2 rails, which
reach the M5 strap through the M3 and M4 straps at every crossing along its
whole length, so the current enters the top's grid at the via nearest to
where it is drawn and flows along the M5 strap for at most half a period.
With each strap written as one shape of the full height, the analysis put
each strap's 3 mA into the top's grid at mid-height, through the one or two
vias nearest the middle, and read 4.2% on VDD and 4.1% on VSS. That
current path does not exist in the metal.

The abstract LEF therefore writes each supply strap as abutting pieces, so
that each piece holds M6 crossings of both rails and the current enters the
top's grid along the strap, as it does in the layout. The pieces cover the
same metal. An M6 strap across a cut would get no via, so each strap is cut
halfway between successive pairs of the top's M6 VDD and VSS straps that
lie wholly inside it. The cut positions are worked out when the abstract is
written, from the top's strap rule (width, spacing, pitch and offset of the
M6 straps and the core margin, set once for the top) and from the
partition's row in the strip, so the views do not depend on the top's
database. The scheduler's row follows the port's height, which the writer
reads from the port's abstract. After the top's power grid, a check
(``make check-supply-pieces``) places every partition instance's pieces in
the top's coordinates and fails any piece that no M6 strap of its own net
crosses completely. In release 1.2, whose pieces were cut at every multiple
of 5.4 um from the partition's origin, it finds 16 such pieces, the bottom
VDD piece of each of the scheduler's straps. Sign-off read 1.11% on VDD and
0.97% on VSS at the layouts of commit d42eb53, 0.78% and 0.83% in release
1.1, and 0.85% and 0.74% in release 1.2, worst on VDD at a repeater of the
top in the channel between ``u_port0`` and ``u_port1`` (111.3, 40.2 um).

The piece model has two limits. The drop along the M5 strap between a cell
and its via belongs to the partition and is counted in the partition's own
0.5%, which feeds the same pins as ideal sources. The pieces also share a
partition's current evenly, while a port draws most of it in the macro
band, so the top's drop under the macro band is read low by an amount that
was not measured. In release 1.1 the macros are 66% of a port's power
(17.2 of 26.2 mW, of which 12.0 mW are the specification's fixed 3.0 mW a
macro), against 79% in release 1.0 (34.1 of 43.1 mW), so the current is
less gathered in the macro band than before, and the error is smaller in
proportion but still not measured. A run with one port analysed flat inside the top was
planned as a cross-check and not made (run record "Static drop with one
port flat in the top").

5.3 Bumps
---------

Bump columns stand every 20 um, centred on the die, from x = 28.272 um, and
every column carries one M9 strap. The rails alternate from column to
column, and each column takes the rail of the strap that the grid builder
put under it (VSS in the first column). VDD rows stand at y = 20 and 60 um
and VSS rows at 40 and 80 um, so the lowest row of each rail lies over the
macro band of the ports (y = 12.5 to 46.1 um). The strip of release 1.2
holds 12 VDD columns with 24 bumps and 13 VSS columns with 26 bumps. The
package pads (12 um) are not drawn, because an M9 shape wider
than the 4 um strap breaks the maximum width rule (M9.W.5). The floorplan
step writes the feed points, one on the strap at the centre of each bump,
straight into the sign-off power configuration, so that sign-off reads the
points of the layout it judges.

6. Scan pipeline stages
=======================

The scan ports stand on the west edge and are timed in the functional mode
against 40% of the 1 ns period outside the die. A partition's scan output
leaves its last flop about 315 ps after the clock at the slow corner, so a
wire of more than about 200 um to the west edge cannot meet the remaining
570 ps. Each partition scan pin that lies more than 200 um from its die pin
(measured along x and y) therefore gets a plain flop on ``core_clk`` at the
top (``DFFHQNx1``), placed just outside the partition edge next to the pin.
The long wire then has a cycle of its own, and the chain grows by one
inverting stage at each pipelined end. Scan inputs are treated the same
way, because a partition's own setup at ``scan_in`` is about 260 ps, which
leaves no room for 400 um of wire after the 400 ps input delay. Pipeline
flops are inserted scan elements, clocked like the chains they extend, and
never the last stage of a chain on a synchronizer.

The distances and the resulting stages are given in the table below. They
were measured on the layouts of release 1.1 and not again. In release 1.2
the ports and the scheduler stand 1.7 to 7.3 um further west, which
changes no stage, and the routed top holds the same 32 pipeline flops.

===========  ============  ==============  =============================
Partition    Chains        Distance (um)   Pipeline flops
===========  ============  ==============  =============================
``u_port0``  0 to 3        112             none
``u_port1``  4 to 7        224             one at each end, 8 in all
``u_sched``  16 to 19      265 to 282      one at each end, 8 in all
``u_port2``  8 to 11       322             one at each end, 8 in all
``u_port3``  12 to 15      434             one at each end, 8 in all
===========  ============  ==============  =============================

The chain order, pipeline flops and partition flops included, is written to
``build/ctu/scan_chains.txt`` for the scan shift simulation. Partition flops
carry their instance name, and every stage inverts.

7. Clock tree
=============

``core_clk`` enters on the west edge and runs as a trunk to a root buffer
(``BUFx16f``) at the top of the hub region, midway along the strip and
under the scheduler's clock pin. No cell can stand over a partition, so the
trunk has one repeater (``BUFx12``) in the channel west of each partition
that it crosses, two in all. The
tree below the root is built by the tree builder on the root's net, with
each partition clock pin as a sink that carries the insertion delay of its
view. ``apb_pclk`` gets its own tree, which reaches only the hub.

The tree builder balances a partition's latest register against the hub's
registers, while paths between the levels see the partition's mean latency.
After the tree each partition pin is therefore delayed by buffers until its
arrival plus the partition's mean latency, as the partition's own report
gives it, comes closest to the mean arrival at the hub's registers at the
slow corner. One buffer into a port's clock pin adds 25 to 50 ps, depending
on its size, so every size is tried at each step and the best one kept.

The partitions' abstracts block every layer that a partition uses over its
whole outline. Abstracts with grown shapes covered the pins of the routed
partitions and left the top's route with shorts at them.

8. Results
==========

The figures below are for the top of release 1.2 (commit 25eb4b9), routed
on views written from the partitions' routed databases with their extracted
parasitics (``routed.rpt`` and ``route.log`` of the top). The top's own
wires are extracted, and the queue macros inside the ports are typical
only, so the figures are estimates until sign-off. Setup is at SS, hold at
SS and FF. The clock tree stage repairs the top's hold at TT as well,
because the scheduler's TT view is the more pessimistic one on the fabric
inputs, and the later stages repair at SS and FF.

===============================  ===============
Figure                           Value
===============================  ===============
Cells at the top                 14,598
Hub cells (in its region)        9,727
Top-level buffers                4,871
Cells over all levels            127,160
Hub region utilization           50.9%
Global route congestion          three gcells, one track over
Detailed route violations        0
Setup WNS, SS                    +16.2 ps
Hold WNS, SS / FF                +25.2 / +11.3 ps
===============================  ===============

The cell count over all levels is the top's count plus four times the
port's (23,724) and the scheduler's (17,666) routed counts, which include
their clock trees and hold buffers. With the 16 macros and the five
partition instances it is the 127,181 that the project's count gives, 13.6%
over the specification's estimate of about 112,000 and under the 128,000
that release 1.2 is held to.

The clock latencies after extraction are given in the table below, as the
top's arrival at each partition pin plus that partition's own mean latency
(the ``routed:`` lines of ``route.log``). The hub's figure is the mean
clock arrival at its registers, which flat timing reads the same at both
corners. The partitions' own latencies match within 2.5 ps at SS and
1.6 ps at FF.

=============  ==================  ==================
Sink           SS (ps)             FF (ps)
=============  ==================  ==================
Hub, mean      618.8               349.9
``u_port0``    419.9 + 215.2       242.2 + 115.0
``u_port1``    415.7 + 215.2       244.6 + 115.0
``u_port2``    415.8 + 215.2       240.7 + 115.0
``u_port3``    415.5 + 215.2       236.7 + 115.0
``u_sched``    424.2 + 212.7       244.0 + 113.4
=============  ==================  ==================

Between the partitions the totals spread by 6.2 ps at SS and 7.9 ps at FF.
With the hub's mean the spread is 18.0 ps at SS and 9.6 ps at FF. The
balance step put eight buffers before the five clock pins on estimated
wires (``BUFx2`` and ``BUFx16f`` before ``u_port0``, ``BUFx4`` before
``u_port1``, ``BUFx2`` and ``BUFx6f`` before ``u_port2``, ``BUFx2`` and
``BUFx3`` before ``u_port3``, ``BUFx6f`` before ``u_sched``), which left a
spread of 9.8 ps at SS. The extracted tree is faster than the estimate of
the tree stage (``cts.rpt`` against ``routed.rpt``), and not evenly so: by
145.3 ps at the hub (764.1 ps estimated, 618.8 ps extracted) and by 129.8
to 137.0 ps at the partition pins. The flat timing below includes this
skew.

9. Flat timing
==============

Flat timing reads the routed netlists of both levels, links the top and
reads each level's extracted parasitics, a partition's once for every copy
(``make -f flow/top.mk flat-timing``, ``scripts/flat_timing.tcl``). Each
session holds one corner and one mode. It fails on a missing file, a net
with a load but no parasitics, or a negative slack. The results for the
release 1.2 layouts (commit 25eb4b9, ``build/ctu/flat/*.log``) are given in
the table below.

==========  ===========  ===========  ==========================
Corner      Mode         Setup WNS    Hold WNS
==========  ===========  ===========  ==========================
SS          func         +11.8 ps     +18.7 ps
TT          func         +176.8 ps    +13.3 ps
FF          func         +262.0 ps    +8.2 ps
SS          shift        +4,477 ps    +18.7 ps
TT          shift        +4,643 ps    +13.3 ps
FF          shift        +4,733 ps    +8.2 ps
==========  ===========  ===========  ==========================

Every net with a load is annotated, and no TNS is negative. The worst
setup path at SS ends at the scheduler's ``u_release.outstanding[13]``,
from the die input ``fab_out_ready[3]`` (below). The release decision path
(``holds`` register in a port to the scheduler's ``u_release.decision_q``)
has the slack below, worst over the four ports.

==========  ====================================================  ===========
Check       Worst path                                            Slack
==========  ====================================================  ===========
SS, setup   ``u_port3`` ``holds[1]`` to ``decision_q[2]``         +188.5 ps
FF, hold    ``u_port2`` ``holds[0]`` to ``decision_q[0]``         +77.7 ps
==========  ====================================================  ===========

The report in ``build/ctu/flat/`` also gives the worst setup and hold slack
through every bus between the levels. The buses between the scheduler and
the ports are given in the table below for func at SS, with the fabric pins
of the scheduler for comparison.

=============================  ===========  ===========
Bus                            Setup (ps)   Hold (ps)
=============================  ===========  ===========
``pop_domain``                 +156.0       +126.2
``pop_valid``                  +143.1       +161.4
``credit_take_valid``          +144.3       +167.4
``holds``                      +188.5       +147.9
``rx_beat_data``               +313.5       +89.4
``credit_avail``               +497.1       +97.1
``fab_out_valid`` (die pins)   +102.0       +155.4
``fab_out_ready`` (die pins)   +11.8        +28.3
=============================  ===========  ===========

The fabric ready inputs (``fab_out_ready``) feed the scheduler's
``u_rx_xbar`` lane registers, which are clocked late on the scheduler's
tree, and the setup paths to ``u_release.outstanding``, registers early on
it. The worst of these starts at ``fab_out_ready[3]``, passes the top's die
buffer, which repair sized to ``BUFx6f``, and the scheduler's own
``HB4xp67_ASAP7_75t_R`` (105.8 ps at SS), and ends at
``u_release.outstanding[13]``. Its capture clock arrives at 592.6 ps,
69.0 ps before the 661.6 ps from which the input delay counts, and the path
meets setup by 11.8 ps at SS, the least of any bus between the levels. The
worst setup path at TT (+176.8 ps) also runs from a fabric ready input to
``u_release.outstanding``. The hold of these pins rests on the scheduler's
hold buffers and the derived minimum budget ("Partition budgets and
floorplans", section 1.4), and the top adds no hold buffer to their nets.
Their flat hold is +28.3 ps at SS and +13.9 ps at FF.
