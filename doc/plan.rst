.. ============================================================================
.. plan.rst : Incheon-CTU implementation plan
.. ============================================================================

================================
Incheon-CTU implementation plan
================================

1. Design
=========

Incheon-CTU is built in ASAP7 at 1.0 GHz as a hierarchy of three levels. The
port partition ``ctu_port`` is hardened once and placed four times
(``u_port0`` to ``u_port3``), the scheduler partition ``ctu_sched`` once
(``u_sched``), and the top ``ctu`` holds the hub (``u_hub``) as flat logic
between them. The behaviour at the pins is given in the Incheon-CTU interface
specification. This document gives the structure, the floorplan, the clock
and power plans and the budgets that the constraints use.

2. Units
========

The units of each level are listed in the table below. Every unit is one
module in one file.

==============  ====================  ============================================================
Level           Module                Function
==============  ====================  ============================================================
``ctu_port``    ``ctu_phy_rx``        PHY input register, deskew FIFO of 8 words a lane
``ctu_port``    ``ctu_link``          link state machine, training
``ctu_port``    ``ctu_rx_packet``     packet staging, CRC-32 check, header decode, sequence check
``ctu_port``    ``ctu_queue``         two banks of two ``ctu_sram_128x64``, SEC-DED, tag check
``ctu_port``    ``ctu_queue_ctrl``    slot lists, ``holds``, pops, readout, beat FIFO
``ctu_port``    ``ctu_tx``            transmit staging, header, CRC-32, credit and training flits
``ctu_port``    ``ctu_credit``        credit counters, credit returns
``ctu_port``    ``ctu_mbist``         March C- engine
``ctu_port``    ``ctu_mbist_bank``    data generator and comparator of one bank
``ctu_sched``   ``ctu_release``       ready vector, round robin, decision, pops, delivery wait
``ctu_sched``   ``ctu_rx_xbar``       port to ``fab_out`` lane permutation
``ctu_sched``   ``ctu_tx_xbar``       ``fab_in`` lane to port in arrival order, credit take
``ctu``         ``ctu_hub``           APB4 slave, crossing, registers, counters, resets, test
==============  ====================  ============================================================

The transmit crossbar grants each port one whole packet at a time and takes
the credit at the grant. Packets for one port and domain are granted in the
order in which their beat 0 arrived on ``fab_in``, across lanes, and
round robin serves the rest. A packet whose domain is at or above
``NUM_DOMAINS`` is dropped whole and counted as a fabric error of its port.
The crossbar also counts the four beats of each granted packet, passes each
beat to the port with its place as its index and flags the fourth beat of a
packet whose indices were out of place. The port drops a flagged packet,
keeps the stamp used and gives its credit back, and the crossbar counts it
as a fabric error. A flush stops every domain of which the queue discards a
slot, through the sequence check's own stop. The macros' clock gates stay
closed while ``scan_en`` is high. The hub holds the register map of the
interface specification, with eight event counters per port, ``IRQ_STATUS``
bit 10 for fabric errors and version 3 in ``ID``.

SRAMs, clock gates and synchronizers stand behind the wrappers
``ctu_sram_128x64``, ``ctu_clock_gate``, ``ctu_sync`` and ``ctu_reset_sync``.
``fakeregfile_128x64`` has a simulation model of its own in
``rtl/macros``, because the platform's model has other ports.

3. Latency
==========

The receive path is planned as follows, in cycles after the last flit of a
packet stands at the PHY pins.

=====  =============================================================
Cycle  Stage
=====  =============================================================
1      PHY input register
2      deskew FIFO output, lanes aligned
3      CRC check of the staged packet, sequence check
4      queue write of entries 0 and 1, one in each bank, ECC encoded
5      queue write of entries 2 and 3, slot complete
6      ``holds`` register in the port
7      release decision register in the scheduler, pop at the port
8      ``dom_en`` output register
=====  =============================================================

The enable reaches the fabric pins after 8 cycles, against the limit of 13.
The pop leaves the decision register through logic, so the popped slot is
read two entries a cycle in cycles 7 and 8, its credit is queued in cycle 9,
taken into a credit flit or a header in cycle 10 and driven by the PHY
output register in cycle 11. The credit therefore reaches the PHY pins 3
cycles after the enable with the transmitter idle, and at most 6 while a
packet is leaving, against the limit of 10. No stage may be added between
``holds``, the decision and the pop, because these latencies size the
credit pools of the whole prototyping system.

The beats of a popped slot leave on ``fab_out`` from 3 edges after the
enable: the read register after the macros, the port's beat register and
the scheduler's lane buffer. The delivery wait of a domain ends at the edge
that accepts its last beat 3, and the pick of that edge sees it, so one
domain is released every 8 cycles and two domains on a port fill its lane.

The units are described in documents of their own: "Incheon-CTU receive
front end", "Receive queue and MBIST units", "Incheon-CTU transmit, credits
and port top", "Scheduler partition units" and "Incheon-CTU hub and top".

4. Sizing
=========

``NUM_DOMAINS`` is 4. It was chosen after the first synthesis and
placement of both partitions at 4, 6 and 8 domains as the value whose placed
count over all levels comes nearest 112,000 (run record "Sizing run: choice
of NUM_DOMAINS"). Each port then keeps 16 slots of four entries for each
domain.

4.1 Planned size
----------------

The count of about 112,000 placed cells is an estimate, not a target of
the specification. Each level grows after synthesis by its clock tree,
hold and setup repair and port buffers. The planned size of each level is
its synthesized count times the growth measured on the routed layouts of
release 1.2 (commit 25eb4b9, ``make cell-classes``), as the table below
gives it.

=============  ===========  ======  =======  ======  ===========
Level          Synthesized  Growth  Planned  Copies  All copies
=============  ===========  ======  =======  ======  ===========
``ctu_port``   20,596       1.152   23,728   4       94,912
``ctu_sched``  13,505       1.308   17,666   1       17,666
``ctu``        9,201        1.587   14,603   1       14,603
Total                                                127,181
=============  ===========  ======  =======  ======  ===========

The counts leave out taps and fill, and count the 16 macros and the five
partition instances, as the project's target check does (127,160 without
them). The total is below the 128,000 that release 1.2 is held to, against
133,577 in release 1.1 (24,899, 18,701 and 15,280). The port and the
scheduler lost hold buffers and tie cells, and the top its hold buffers
behind the die pins, which now have hold buffers at the PHY pins (run
record "Area recovery"). The growth is buffers and
repair cells, since logic changes by less than 1% at every level. The
plan of release 1.0 gave 24,759, 18,702 and 16,293, 134,031 in all. The
macro clock gates of release 1.1 took the port 136 cells above its line:
the eight gates, and the hold and repair cells that follow the macros' new
clock arrivals (1,276 hold buffers at the tree against 1,142). The top came
out 1,018 cells under its line, since its hold repair met the partitions'
new views with 918 hold buffers against 1,767. At the first freeze (commit
d42eb53) the levels grew by 1.256, 1.424 and 1.847. Stitching the scan
chains per clock gate took the port's hold buffers from 2,837 to 1,693,
while the top's hold and setup repair grew with the new counters and the
arrival-order registers. The project's check of the targets holds the
count within 5% of the planned total. The locked ``cells`` ceilings stand:
40,000 for the port and for the scheduler, and 24,000 at the top. The
scheduler places 14,028 cells, 3,638 under its planned count, because its
receive crossbar feeds the lane buffers from the ports' beat registers
without a buffer of its own for each port (about 3,300 cells).

5. Floorplan
============

The die is a strip of about 5:1 between the PHY row to the south and the
fabric to the north. From west to east it holds ``u_port0``, ``u_port1``, the
middle column, ``u_port2`` and ``u_port3``. The middle column holds the
scheduler under the fabric pins and the hub beneath it. ``u_port2`` and
``u_port3`` are mirrored about the vertical axis, so every port faces the
middle column with its scheduler and hub interface. The PHY pins beneath
every port run in lane order from west to east, so the PHY wires of the
mirrored ports cross along the south edge. Channels are 6 um between
partitions and at the die edges, and 3 um between the scheduler and the
hub.

The partition outlines follow from the 5:1 strip and the utilization
targets, 54% in the ports and 52% in the scheduler, measured on the routed
layout. The routed areas (cells with taps, plus macros) were about
5,480 um2 for a port and 2,820 um2 for the scheduler when the strip was
first sized, so the cores were about 10,150 um2 and 5,420 um2, and the hub
region took about 2,600 um2 under the scheduler. They are now 5,386 um2
and 2,193 um2, in cores of 9,999 um2 and 4,218 um2. With a port core
height ``h`` the strip is ``4 Ap / h + Am / h + 36`` um wide and ``h + 12``
um high, where ``Ap`` is the port's area and ``Am`` the middle column's,
and the 5:1 ratio gives ``h`` of about 96 um. The port core is 97.2 um high (360 rows, nine M4
strap pitches). The scheduler core keeps the full width of 83.538 um for
its fabric pins and is 50.49 um high (187 rows), and the hub region below
it is 44.52 um high. The tree, hold repair and buffering add area after
placement, so the floorplan sizes each core from the synthesized netlist
at 50.7% (port) from the growth measured on the layouts of release 1.2,
and the scheduler's height from its routed area at 52%, which placement
fills to 49%. The derivation and the measured outlines are given
in "Partition budgets and floorplans" and "Incheon-CTU top-level
floorplan", with the macro arrangement, pins and power grids of each level.

6. Clocks, resets and test
==========================

``core_clk`` enters on the west edge and runs as a trunk to a root buffer in
the hub region. A tree balanced to each partition's clock pin plus that
partition's own insertion delay reaches the five partitions and the hub's
registers. The scheduler's insertion delay is matched to the port's within
10 ps, so that paths between partitions see less than 20 ps of skew in flat
timing. ``apb_pclk`` reaches only the hub.

``core_rst_n`` is synchronized in the hub with asynchronous assertion and
leaves it as a register output, which each partition registers again and
uses as a synchronous reset. ``apb_presetn`` is synchronized for the APB
slave alone. In ``test_mode`` both synchronizers pass the raw pin, so scan
controls the resets. Registers have synchronous resets because ASAP7 has no
scan flop with an asynchronous reset, and datapath registers have none.

Scan is full and mux-D. Each partition has four chains, and the hub two on
``core_clk`` and one on ``apb_pclk``, so the top has 23. No chain mixes
clocks or ends on a synchronizer's first stage. Flops are swapped for scan
flops after the floorplan and stitched by location after global placement.
Clock gates are ASAP7 ICG cells with their test enable on ``scan_en``,
except the queue macros' gates, whose test enable is tied low and whose
enables are held low while ``scan_en`` is high, so that no macro is clocked
in shift ("Incheon-CTU interface", section 7.4).

Each queue macro's read and write clocks pass a gate of their own, enabled
by the macro's read or write enable ("Receive queue and MBIST units",
section 7). The layout flow takes these gates off the clock net before the
tree is built and then feeds each from the net that drives the leaf buffer
nearest its macro. The gate stands beside the macro clock pin that it
drives, and takes the size that brings that pin nearest the leaf buffer's
output, so that the macro is clocked with the registers around it.

7. Power
========

The supplies are VDD and VSS at 0.7 V typical. A partition's grid uses M1 and
M2 rails and M3 to M5 straps, and its M5 straps are its supply pins. The top
joins them through M6 and M7 from an M8 and M9 mesh, which is fed at the
bump sites. The static drop limit of 3% per rail is shared out as 0.5% inside
each partition and 2.5% at the top, because the drops of the levels add.

Sign-off counts each queue macro twice over: the memory team's 3.0 mW from
the specification, and the internal power that the macro's typical-only
Liberty view gives its ``rclk`` and ``wclk`` pins for each edge, with the
small switching and leakage power of its pins. The static-drop run draws
each macro's current from that sum, so both parts reach the grid, and every
macro figure is an estimate. The top's figure is its own cells plus the
whole-run power of each partition copy.

In release 1.0 both macro clocks were tied to ``core_clk``, so the Liberty
part was the same 5.5 mW on every macro whatever its accesses. The port's
43.1 mW held 34.1 mW of macros (4 x 3.0 mW from the specification and
4 x 5.5 mW from Liberty), and the top's 183.7 mW held 16 x 5.5 mW = 88 mW of
Liberty macro power. Release 1.1 gates each macro clock by its access
(section 6), so the Liberty part follows the accesses, 21% of the cycles in
the workload. The bump currents and the drop budget follow from the
measured power in
"Incheon-CTU top-level floorplan", section 5.2, and the figures of both
releases are in the run record "Power recovery".

The power and static drop of release 1.1 and later therefore rest on the
workload's access rate, a macro clock edge in 21% of the cycles. At a
higher rate the macros draw more, up to the always-clocked figures of
release 1.0, whose drop was 0.47% in the port and 0.97% at the top.
Those figures bound the drop at any traffic on the grid of releases 1.0
and 1.1, and both lie within the 0.5% and 2.5% shares. Release 1.2 has
the same straps on a strip 1.7% narrower, with one column of VDD bumps
less, so the bound holds for it only as an estimate. No drop run at full
access rate was made.

8. Timing budgets
=================

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS, TT and FF
for hold, with 5% OCV, 30 ps setup and 8 ps hold uncertainty and a 10%
derate on the macros, whose Liberty view is typical only. The port delays
at the die pins are PHY 350 ps, fabric 450 ps, ``dom_en`` 550 ps output,
APB 5 ns and scan ports 40% of their clock. A cycle between partitions is
shared as 20% in the launching partition, 20% of top-level wire and 60% in
the capturing partition. The release decision has a budget of its own, as
follows.

======================================================  ===========
Segment                                                 Budget (ps)
======================================================  ===========
``holds`` register and output buffer in the port        120
Wire from the farthest port to the scheduler            110
Compare, round-robin pick and setup in the scheduler    640
Uncertainty, OCV on data and clock, partition skew      130
======================================================  ===========

The scheduler's SDC therefore gives ``port_holds`` an input delay of 230 ps,
and the port's gives ``holds`` an output delay of 880 ps. The pops leave the
decision register through the port select with 300 ps in the scheduler and
200 ps of wire, so the port gives ``pop_valid`` and ``pop_domain`` an input
delay of 500 ps, where it had 265 ps of slack at 400 ps. ``fab_out_ready``
ends the delivery wait in the pick and gets an input delay of 540 ps in the
scheduler: 450 ps at the die pin, 30 ps for the top's buffer and wire, and
about 60 ps of 5% OCV on both sides of an insertion delay of 0.6 ns at SS,
between the top's reference register, from which the die budget counts, and
the scheduler's registers. The derivation of
every partition budget is in "Partition budgets and floorplans".

9. ECO readiness
================

A cluster of 30 spare gates, tied off and held with dont_touch, stands in
each bank channel of the port beside the bank's MBIST data generator, and
one in the scheduler. The data generator's background is one expression of
the address in ``ctu_mbist_bank``, so an address scramble changes one line.
Each partition flow ends with a scripted ECO stage on the routed database.
The spares are kept for that change alone. The logic added for the design
review is built from the RTL and uses none of them.

10. Verification
================

The specification and a reference model in SystemVerilog came before the
RTL. The self-checking top-level testbench is written from the
specification, with link partner models, fabric models and an APB master.
Its workload run measures the throughput of every port in both directions
and gives the activity for power. A separate uncontended run measures the
enable and credit latencies. Two protocol models in Murphi check the credit
and release protocol (``make model``). The runs and their cover of the
review findings are listed in "Incheon-CTU top-level testbench" and
"Incheon-CTU design review".

11. Status
==========

The RTL was frozen at the commit "Drop the queue control's internal
assertions", and every level reached SIGNOFF PASS on its routed layout. The
RTL was then reopened for the findings F-1 to F-6 of the review of that
first full pass and for the cases E-1 to E-12 of the review of the changed
specification ("Incheon-CTU design review"). Every level is rebuilt from the
changed RTL. The MBIST scramble is the one change made as an ECO, on the
routed databases of the rebuild, with its RTL change kept as a patch. The
outline of the first freeze is now a limit of the specification, so the
rebuild keeps it, and the scheduler's core was widened within its die to
hold the new logic at its target utilization. Release 1.0 is commit
94427ae, whose one clean run gave SIGNOFF PASS on every level before and
after the ECO, with the project's own checks passing (run record "Clean
sign-off run of release 1.0").

Release 1.1 changes one thing, the power of the queue macros. The RTL was
reopened for the macro clock gates of section 6 alone, and every level is
rebuilt from it. The MBIST scramble stays the one ECO: its script is
applied again to the new routed port, and ``ctu_port_eco`` and ``ctu_eco``
are signed off as before. Release 1.0 stays buildable from its commit. The
sizing of the rebuild gave 133,577 placed cells.

Release 1.2 recovers area. The partitions lost hold buffers and tie cells
and shrank to their target utilization, the PHY pins pass a hold buffer at
the die pin in place of chains of hold buffers behind it, and the strip and
its bump feed points follow the smaller outlines. The outlines of the RTL
freeze stay ceilings.

Release 1.4 releases a domain every 8 cycles. The scheduler loses its
input buffers for the port beats and is rebuilt at its target utilization
in a lower outline of the same width, which gives the hub region more
height. The die and the port outline stay as they were. The table below
gives the outlines and the utilization after routing of the release 1.4
layouts.

=====================  ==================  =========================================
Region                 Size (um)           Note
=====================  ==================  =========================================
Die                    536.544 x 110.700   4.85:1, channels 6.05 to 6.37 um
``ctu_port``           103.950 x 98.280    four copies, 53.9% after routing
``ctu_sched``          83.538 x 51.030     52.0% after routing
Hub region             83.808 x 44.520     under the scheduler, 3 um channel,
                                           35.3% after routing
=====================  ==================  =========================================

The strip is 3% short of 5:1, because its height follows the port core
of 97.2 um, which was kept while both partitions narrowed.
