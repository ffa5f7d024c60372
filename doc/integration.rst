.. ============================================================================
.. integration.rst : Incheon-CTU integration notes
.. ============================================================================

================================
Incheon-CTU integration notes
================================

1. Design
=========

Incheon-CTU is delivered as one hardened block, ``ctu``, a strip of
536.544 x 110.700 um that stands between the PHY row to the south and the
fabric to the north. It holds four copies of the port partition
``ctu_port`` (``u_port0`` to ``u_port3``, west to east), the scheduler
partition ``ctu_sched`` at the north edge of the middle column and the hub
logic beneath it. ``u_port2`` and ``u_port3`` are mirrored about the
vertical axis. The behaviour at the pins is given in the Incheon-CTU
interface specification, and the structure in the Incheon-CTU
implementation plan. The picture in ``runs/ctu-layout.png`` shows the
outlines, macros, supply straps, feed points and pin groups of the routed
top.

2. Pins
=======

2.1 Edges
---------

Every signal pin stands on one edge of the strip, as the table below
gives. Positions are in um from the block's origin at its lower left corner,
at the pin's centre. The positions of this section are those of the routed
top of release 1.2 (commit 25eb4b9), and those of the PHY pins follow the
lane order of section 2.2.

========  =====  ====================================  ==========  ====================
Edge      Pins   Signals                               Layers      Span (um)
========  =====  ====================================  ==========  ====================
South     1,040  ``phyN_rx_data``, ``phyN_tx_data``,   M5          15.2 to 521.5
                 ``phyN_rx_lock``
North     1,044  ``fab_*``, ``dom_en``                 M5, M7      226.43 to 309.85
West      141    APB, ``irq``, clocks, resets, test    M4, M6      2.4 to 96.1
East      0
========  =====  ====================================  ==========  ====================

The block routes signals on M1 to M7 and keeps M8 and M9 for its supply
mesh. No chip-level wire may cross it below M8.

2.2 South edge
--------------

The PHY pins of port N stand beneath ``u_portN`` in lane order, lanes 0 to
3 from west to east, with the same bit order under every port. Each stands
on the M5 track nearest to the point beneath the port pin that it feeds,
taken in the port's own unmirrored outline, so the pins come in clusters
rather than at an even pitch. The PHY row is therefore not mirrored under
``u_port2`` and ``u_port3``. Within each lane the ``rx_data`` bits stand in
the west half and the ``rx_lock`` and ``tx_data`` bits in the east half. The
spans of each bus are given in the table below.

=========  ==================  ==================  ==================
Port       ``rx_data`` (um)    ``tx_data`` (um)    ``rx_lock`` (um)
=========  ==================  ==================  ==================
0          15.18 to 88.04      27.47 to 101.20     31.50 to 97.55
1          125.34 to 198.20    137.63 to 211.36    141.66 to 207.71
2          325.36 to 398.22    337.64 to 411.37    341.68 to 407.72
3          435.52 to 508.38    447.80 to 521.53    451.84 to 517.88
=========  ==================  ==================  ==================

2.3 North edge
--------------

The fabric pins stand over the scheduler, inside the middle third of the
edge (178.85 to 357.70 um), in the order lane 0, lane 1, ``dom_en``,
lane 2, lane 3 from west to east. ``fab_in_data`` is on M5 and
``fab_out_data`` on M7, the valid bits on M7 and the ready bits on M5. The
valid and ready bits of each lane stand at the west end of that lane's
span. The spans of the data lanes are given in the table below.

====  ======================  ======================
Lane  ``fab_in_data`` (um)    ``fab_out_data`` (um)
====  ======================  ======================
0     226.76 to 247.07        226.70 to 246.99
1     247.55 to 267.90        247.38 to 267.92
2     268.72 to 289.02        268.62 to 288.91
3     289.50 to 309.85        289.36 to 309.84
====  ======================  ======================

``dom_en[3:0]`` stands between lanes 1 and 2, at 268.04 to 268.24 um, on M5
and M7.

2.4 West edge
-------------

The west edge carries the APB port, ``irq``, both clocks and resets,
``test_mode``, ``scan_en`` and the 23 scan chain ports on M4 and M6, off the
M6 supply straps. The clock and reset pins are placed as follows.

===============  =============  =====
Pin              y (um)         Layer
===============  =============  =====
``core_clk``     22.54          M6
``apb_pclk``     28.81          M4
``apb_presetn``  35.72          M4
``core_rst_n``   35.86          M6
``test_mode``    58.00          M6
``scan_en``      62.22          M4
===============  =============  =====

3. Clocks
=========

The block has two clocks, with the periods that sign-off times in each
mode given in the table below.

=============  ===========  ===========  ==================================
Clock          ``func``     ``shift``    Use
=============  ===========  ===========  ==================================
``core_clk``   1.0 ns       10 ns        core logic, PHY parallel clock
``apb_pclk``   10 ns        10 ns        APB slave, scan chain 20
=============  ===========  ===========  ==================================

The two clocks are asynchronous. Every crossing between them goes through
the hub's synchronizers. Sign-off uses 30 ps of setup and 8 ps of hold
uncertainty and 5% OCV. ``core_clk`` enters on the west edge and is
buffered inside the block to all five partitions and the hub, with an
insertion delay of about 0.62 ns at SS and 0.35 ns at FF (section 5).

4. Resets
=========

``core_rst_n`` and ``apb_presetn`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer on its own
clock, and the registers behind it use synchronous resets. The clock must
therefore run while a reset is asserted. The sequence at power-up is as
follows.

1. Start ``core_clk`` and ``apb_pclk`` with ``test_mode`` and ``scan_en``
   low.
2. Assert both resets and hold each for at least four rising edges of its
   own clock, which reaches every register through the synchronizer and two
   register stages.
3. Release the resets in any order.
4. Wait until ``STATUS`` shows the links up and bring the domains up as the
   interface specification, section 7.1, describes.

A reset of either domain alone is allowed at any time, with the outcome
that the interface specification, section 8, gives. A core reset is a
link-down event for every link partner. An APB access whose setup phase is
sampled from the start of a core reset through the third ``apb_pclk`` edge
after it ends completes with ``apb_pslverr``, and one sampled at the fifth
edge or later is carried out (interface specification, section 8).

5. Timing at the pins
=====================

Inputs are sampled and outputs launched at the rising edge of their clock.
Every budget counts from the mean arrival of that clock at the block's
registers, not from the clock pin, so the PHY and the fabric must take
their clocks with the block's insertion delay. The hand-off SDC of each mode
names the register whose arrival stands for that mean (section 9). The
budgets for the logic outside the block, and the driver and load with which
sign-off times each interface, are given in the table below.

=========================  ============  ============  =================  =======
Interface                  Input (max)   Output (max)  Driver             Load
=========================  ============  ============  =================  =======
PHY (``phyN_*``)           350 ps        350 ps        ``BUFx4``          4 fF
Fabric (``fab_*``)         450 ps        450 ps        ``BUFx4``          10 fF
``dom_en``                 --            550 ps        --                 10 fF
APB and ``irq``            5 ns          5 ns          ``BUFx4``          4 fF
Scan                       40%           40%           ``BUFx4``          4 fF
=========================  ============  ============  =================  =======

The minimum delays are zero. The ``dom_en`` budget covers the crossing of
the fabric to its clock gates. In the ``shift`` mode the functional pins
keep their functional budgets.

The cells that stand at the die pins are given in the table below.

=================================================  ===============================================
Pins                                               Cell at the pin
=================================================  ===============================================
``phyN_rx_data``, ``phyN_rx_lock``,                 hold buffer ``HB4xp67_ASAP7_75t_R``
``phyN_tx_data``, the bits within 20 um of
their port pin
Inputs of ``phy2`` and ``phy3`` more than 20 um    ``BUFx4_ASAP7_75t_R`` or the size that repair
from their port pin (96 ``rx_data`` and 3          gave it
``rx_lock`` bits each)
Outputs of ``phy2`` and ``phy3`` more than 20 um   ``BUFx4_ASAP7_75t_R`` or the size that repair
from their port pin (96 ``tx_data`` bits each)     gave it, which stands beside the port pin and
                                                   drives the wire to the die pin, on 38 bits
                                                   through a second buffer
``scan_in[15:0]`` (west edge, more than 20 um      ``BUFx4_ASAP7_75t_R`` or the size that repair
from their port pins)                              gave it, ahead of buffers that repair added
``scan_out[15:0]``                                 hold buffer ``HB4xp67_ASAP7_75t_R``
``fab_*``, ``dom_en``, APB, ``irq``, the other     ``BUFx4_ASAP7_75t_R`` or the size that repair
scan pins, resets, ``test_mode``, ``scan_en``      gave it
``core_clk``, ``apb_pclk``                         first buffer of the clock's tree
=================================================  ===============================================

A PHY input therefore loads one hold buffer or one buffer, and a PHY
output is driven by a hold buffer or a buffer into the 4 fF of the PHY,
on the crossing bits of ``phy2`` and ``phy3`` through up to 100 um of wire. The block is timed
with these cells, so the PHY keeps its 350 ps and a minimum delay of zero.
The unused inputs ``apb_pprot[2:0]`` and ``apb_pwdata[15:11]`` reach no
cell.

6. Power
========

6.1 Supplies and feed points
----------------------------

The block has one supply pair, VDD and VSS at 0.7 V typical. It has no
supply pins on its edges. Its M9 straps, 4 um wide in columns every 20 um,
are fed at bump sites whose rails alternate from column to column. The feed
points of the release 1.2 strip are given in the table below. There are 12
VDD columns with 24 bumps and 13 VSS columns with 26 bumps.

====  ===================================  ==============
Rail  Column x (um)                        Rows y (um)
====  ===================================  ==============
VDD   48.272 + 40k, k = 0 to 11            20, 60
VSS   28.272 + 40k, k = 0 to 12            40, 80
====  ===================================  ==============

The lowest row of each rail lies over the macro band along the south edge
(y = 12.5 to 46.1 um). The package pads are not drawn in the layout, because
an M9 shape wider than the strap breaks the maximum width rule (M9.W.5). The
chip must put its bumps on these points.

6.2 Drop budget
---------------

The static drop limit is 3% of the supply for each rail, counted from the
bumps to the cells. It is shared out inside the block as 0.5% in each
partition and 2.5% at the top, because the drops of the levels add. The
chip's own network up to the bumps lies outside this budget. The shares and
the figures of the signed-off layouts of release 1.2 are given in the table
below.

=============  =======  ==========================================
Level          Share    Measured
=============  =======  ==========================================
Partition      0.5%     0.31%, worst rail of the port and scheduler
Top            2.5%     0.85% (VDD), 0.74% (VSS)
Block, summed  3.0%     1.16% (VDD)
=============  =======  ==========================================

The block leaves 1.84% of its 3% unused on the worse rail.

The workload run of release 1.2 draws 114.2 mW in all, or about 163 mA
from each rail, which is 6.8 mA for each VDD bump and 6.3 mA for each VSS
bump on average. These figures rest on 3 mW for each SRAM macro plus the
clock-pin power of the macro's typical-only view, so they are estimates.
Each macro clock is gated by its access, so the macros' share grows with
the traffic: in the workload each macro is read and written in 21% of the
cycles. At every cycle the macros drew about 68 mW more in release 1.0,
whose drop was 0.97% at the top on the grid of releases 1.0 and 1.1.

7. Test
=======

Scan is full and mux-D, with 23 chains between ``scan_in[22:0]`` and
``scan_out[22:0]``. In the ``shift`` mode ``test_mode`` and ``scan_en`` are
high and both clocks run at 100 MHz. ``test_mode`` makes both reset
synchronizers pass the raw reset pin, so scan controls the resets, and
``scan_en`` opens every clock gate but those of the queue macros, which it
closes, so that the shift clocks no macro and the macros keep their
contents ("Incheon-CTU interface", section 7.4). Both must be low in
functional operation, and both resets are applied after a scan test. The
chains are given in the table below.

=======  ==============  ============  ==================  =======
Chains   Partition       Clock         Flops a chain       Stages
=======  ==============  ============  ==================  =======
0-3      ``u_port0``     ``core_clk``  1,442 or 1,443      none
4-7      ``u_port1``     ``core_clk``  1,444 or 1,445      2
8-11     ``u_port2``     ``core_clk``  1,444 or 1,445      2
12-15    ``u_port3``     ``core_clk``  1,444 or 1,445      2
16-19    ``u_sched``     ``core_clk``  773 or 774          2
20       hub             ``apb_pclk``  88                  none
21-22    hub             ``core_clk``  629 or 630          none
=======  ==============  ============  ==================  =======

The stages are the plain pipeline flops that the top adds at each end of a
chain whose partition lies more than 200 um from the west edge. They are
counted in the chain's length. Every stage of a chain inverts, because the
scan flops drive only their inverted output, so a pattern arrives at
``scan_out`` inverted once for each stage. The order of every chain is
written to ``scan_chains.txt`` in the top's build folder. No chain mixes
clocks or ends on a synchronizer's first stage.

8. Memory test
==============

Each port holds four ``fakeregfile_128x64`` macros of 128 words by 64 bits,
two banks of two side by side, 16 in the block. Software reaches the memory
test through the ``MBIST`` register only. A write of 1 to ``MBIST[0]`` starts
March C- in every port at once, with a solid background and then a
checkerboard. ``MBIST[8]`` rises when every port is done, and
``MBIST[15:12]`` show the ports that saw a miscompare. The test takes about
2,600 cycles of ``core_clk`` and destroys the queue's contents, so it must
run with every domain inactive and the fabric idle, and every port must be
retrained after it (interface specification, section 7.2).

The macros swap each even and odd word pair in the upper half of the array:
word 2k is stored in physical row 2k+1 and word 2k+1 in row 2k, for words 64
to 127. A checkerboard written by address therefore has physical rows 63
and 64 equal. The late ECO adds a scramble to each bank's data generator,
which forms the background from the address with bit 0 inverted wherever
bit 6 is set, so that every macro holds a physical checkerboard. The ECO keeps the port's
outline and pins, and the registers and the procedure above stay as they
are. The frozen version has no scramble.

9. Hand-off views
=================

``make views`` packs the views of every level and version into
``build/handoff/LEVEL-VERSION/``, and ``make handoff-frozen`` or
``make handoff-eco`` packs one version alone. The views are copied or
written from a level's routed database and from the results of its
sign-off run, and are never committed. The versions are given in the table
below.

=======  ================================  =====================================
Version  Sign-off configuration            Database
=======  ================================  =====================================
frozen   ``ctu_port``, ``ctu_sched``,      the build of the RTL freeze
         ``ctu``
eco      ``ctu_port_eco``, ``ctu_eco``     the port after the MBIST scramble ECO,
                                           and the top that merges it
=======  ================================  =====================================

The scheduler has a frozen version only, because the ECO does not change
it. The ECO keeps the top's netlist, placement and wiring, so the top's
abstract and timing views of both versions are written from the one top
database, each with its own port views. make refuses the ECO top's views if
its DEF differs from the frozen top's. Each folder holds the files in the
table below.

=========================  ===========================================================
File                       Contents
=========================  ===========================================================
``LEVEL.gds``              layout, with the partitions merged at the top
``LEVEL.lef``              abstract: outline, pins, every used layer blocked
``LEVEL_SS.lib``           timing view at SS, 0.63 V, 100 C
``LEVEL_TT.lib``           timing view at TT
``LEVEL_FF.lib``           timing view at FF, for hold
``LEVEL.v``                routed netlist, as sign-off wrote it
``LEVEL_SS.spef``          extracted parasitics of the corner, as sign-off wrote them
``LEVEL_TT.spef``
``LEVEL_FF.spef``
``LEVEL_func.sdc``         constraints of the functional mode, MBIST included
``LEVEL_shift.sdc``        constraints of the scan shift mode
``manifest.txt``           commit, sources, sign-off verdict, SHA-256 of every file
=========================  ===========================================================

Each timing view is written with one corner loaded, from constraints
without a driving cell on the inputs, so the fast view holds the fast
clock-to-output delays. The SDC of each mode is written out with every
budget resolved, and names the register whose clock arrival stands for the
mean, so it needs no script of the project. The manifest gives the verdict
of the level's sign-off report and whether that report judged the GDS in
the folder. Without a report it says so.

10. Known limits and open points
================================

The block and its views have the limits below.

- The placed cell count over all levels is above the early estimate of
  about 112,000. The implementation plan, section 4.1, gives the planned
  size of each level, and the README gives the releases with their sign-off
  runs and cell counts.
- The SRAM macro has a typical-only view. Its timing carries a 10% derate,
  and the power and drop figures that rest on it are estimates.
- The platform has one set of extraction rules, so the three SPEF files of a
  level are identical. The corners differ in their cell views only.
- The top's timing views leave out path exceptions given with ``-to`` or
  ``-through``, which makes them tighter than the block. Flat timing with the
  netlists and SPEF of both levels is exact.
- The fabric may send the cycles of one domain for one port on several
  lanes only in the arrival order of the interface specification, section
  5.2 (each cycle's beat 0 before the next cycle's, or in the same cycle on a
  lower lane). Cycles whose beats 0 come out of that order are stamped in
  the order of their beats 0.
- A ``fab_in`` packet for a domain at or above ``NUM_DOMAINS`` (4 in this
  build) is dropped whole and reported in ``COUNT[P][7]`` and ``IRQ_STATUS``
  bit 10, and its cycle is lost at the partner until the domain is preset.
- One domain is released at most once every 8 cycles, so a port that
  carries a single active domain moves 56 Gb/s. Full rate needs two or
  more domains on each port.
- Software must preset a domain after changing its ``EXPECT`` bits, because
  the release does not compare cycle numbers across ports. The second preset
  of a restart must wait until no packet of the domain is staged or on a
  link, which software can judge only by time.

The open points of the design are listed in the design review, section 2.
