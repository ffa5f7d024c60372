.. ============================================================================
.. rebuild-utilization.rst : rebuild of every level for the utilization
.. ============================================================================

==========================================
Rebuild of every level for the utilization
==========================================

1. Cause
========

The routed partitions came out at 59.0% (port) and 63.2% (scheduler) against
the targets of 54% and 52%, measured as sign-off's ``utilisation_pct`` on the
final layout. The floorplan had sized each core for the target from the
synthesized netlist, and the clock tree, hold repair and buffering then
added 9.7% of area in the port and 22.4% in the scheduler. The RTL had also
changed after the last partition build (``rtl/ctu_link.sv``), so both
partitions, their views and the top were built again from synthesis.

2. Fix
======

The cores are now sized from the routed areas of the previous layouts
(5,480 um2 for a port and 2,819 um2 for the scheduler, cells with taps plus
macros). At the targets these need 10,150 um2 and 5,420 um2 of core. The
5:1 strip then gives a port core height of 96.5 um, which is rounded up to
97.2 um (360 rows, nine M4 strap pitches), and leaves the scheduler core
63.72 um (236 rows) with a hub region of 30.48 um under it. The floorplan
sizes the width at 49.4% (port) and 43% (scheduler) of the synthesized area,
so that the growth after placement lands on the targets. The derivation is
given in "Partition budgets and floorplans", section 2.1.

Both routed figures came within one point of the target on the first route
(53.7% and 51.3%), so the sizing utilization was not adjusted.

3. Failures on the way
======================

The first detailed route of the port left three violations on M4 (two of
spacing, one of end of line) at pin ``rdata_out[34]`` of
``u_queue.g_bank[1].u_sram_low``, the east macro of bank 1, at
(96.89, 11.45). The router had come down from M5 onto the pin, and the M4
cover of its via came within the spacing of the macro's VDD rail.

The route stage and the ECO round now block M5 over a strip of 0.10 um
along the pin edge of each macro while the router runs
(``flow/common/pin_strips.tcl``, ``macro_pin_strip`` in the port's
settings), and remove the blockages before the database is written. The
next route was clean on the first call.

The first sign-off run of the new port failed the electrical check on the
scan enable tree:

::

  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 14 pins over; worst u_queue_ctrl.holds[0]$_SDFF_PP0_/SE 0.3323 ns (at most 0.32)

The SDC holds ``scan_en`` at a constant, and a constant net shows no slew to
the layout tool, so neither the placement repair nor the ECO round saw it
once the wider core had stretched the tree. The ECO round now frees
``scan_en`` and ``test_mode`` while it counts and repairs slew and
capacitance, and reads the SDC again for hold. It found the same 14 pins
(349 ps on its own extraction) and rebuilt those branches, and the next run
gave 0.280 ns.

At the top, the tightest flat path had been ``fab_out_ready[3]`` into the
scheduler (+2.6 ps at SS), because the top's hold repair had put 72 ps of
buffers on that input against the 30 ps that the scheduler's budget leaves
for the top wire. The registers behind ``fab_out_ready``
(``u_rx_xbar.g_lane[*].u_out``) are clocked about 50 ps after the top's
reference register at FF, against about 20 ps in the scheduler's own
timing, and the scheduler's repair had left them only 14 ps of hold. The
scheduler now repairs hold on these inputs with a margin of 30 ps of its
own (``input_hold_ports`` and ``input_hold_margin`` in its settings), which
puts the delay on the branches to those registers. The top then added no
buffer to the four nets, and their flat setup rose to +49.3 ps.

The first whole sign-off run of the top, the first to include the layout
decks and the static drop at that level, failed these items of the layout:

::

  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 4.1876 % (at most 2.5), 29.3 mV at u_port2 (374.076, 55.188)
          fail drop/VSS: 4.0684 % (at most 2.5), 28.5 mV at u_port3 (486.156, 55.188)
  FAIL  drc          3 of 4 items passed
          fail rule/M9.W.5: 14 of 'Max. width of M9 : 2000nm' at (242.81, 20.00) in ctu, ...
  FAIL  equiv        5 of 6 items passed
          fail macros: 16 of 2345 macro inputs differ from the synthesised netlist: u_sched/scan_in[0], ...

The M9 markers were the 12 um bump pads, which are no longer drawn. The
feed points that sign-off reads lie on the 4 um strap and are unchanged.
The scan inputs of the far partitions come through the top's pipeline
flops, which the RTL lacks, so the top's ``[[inserted]]`` entry now also
holds ``u_*/scan_in*`` at 0, which matters only with ``scan_en`` high.

The drop was traced with sign-off's own solver script on the exported
layout, with the resistance of groups of layers scaled, and then in the
currents that it writes. The table below gives the worst VDD drop for each
case.

=====================================  ==============
Case                                   Drop (mV)
=====================================  ==============
As built                               29.3
M5, V5 and M6 at a tenth               10.1
V6 to M9 at a tenth                    20.4
M5 at half                             21.5
M6 and V5 at half                      27.0
M7 and V6 at half                      26.8
M6 straps every 5.4 um (rebuilt)       27.5
Supply pins in pieces of 5.4 um        7.8
=====================================  ==============

The solver takes a partition's current at the centre of each of its supply
pin shapes. Each M5 strap was one pin shape of the full height, so each of
a port's 20 VDD straps put about 3 mA into the top's grid at mid-height,
through the one or two vias nearest the middle:

::

  M5,371.3760,50.7800,M5,371.3760,55.1880,8.531e-04
  M5,371.3760,55.1880,M5,371.3760,56.1800,2.340e-03
  M5,371.3760,56.1800,M6,371.3760,56.1800,1.807e-03

The abstract LEF now writes each supply strap as abutting pieces, cut at
every multiple of 5.4 um from the partition's origin, which cover the same
metal. A first version cut the straps into equal pieces, and some cuts in
the scheduler fell under the top's M6 straps, where the grid then dropped no
via (128 of 176 on VDD). With the cuts on the 5.4 um grid every crossing has
its via again. The denser M6 straps were kept, since they cost nothing in
timing or routing.

4. Result
=========

The table below compares the previous routed levels with the rebuilt ones.
Slack and drop are sign-off's, at the worst corner.

=============================  ===================  ===================
Figure                         Before               After
=============================  ===================  ===================
Port die (um)                  102.222 x 92.880     105.786 x 98.280
Port utilization               59.0%                53.7%
Port cells                     25,438               25,417
Port setup / hold (ps)         +28.4 / +9.5         +32.1 / +8.9
Port static drop, VDD          0.47%                0.47%
Scheduler die (um)             79.758 x 57.780      85.914 x 64.800
Scheduler utilization          63.2%                51.3%
Scheduler cells                18,140               18,202
Scheduler setup / hold (ps)    +24.0 / +8.8         +31.6 / +8.5
Top die (um)                   525.744 x 105.300    545.616 x 110.700
Strip ratio                    5.0:1                4.93:1
Hub region utilization         45.8%                44.5%
Cells over all levels          135,660              134,956
Flat setup, SS func (ps)       +2.6                 +32.1
Flat hold, FF func (ps)        +8.5                 +7.6
Top setup / hold (ps)          +0.7 / +13.6         +40.6 / +7.6
Top static drop, VDD / VSS     not run              1.11% / 0.97%
Top DRC                        not run              0
=============================  ===================  ===================

5. Open items
=============

The layout, deck and timing checks pass at every level. The whole sign-off
runs still fail on the items below, none of which the layout decides.

==============  ===========================================================
Level           Failing item
==============  ===========================================================
``ctu_port``    mutants: 22 of 30 caught (73%, at least 85%)
``ctu_sched``   mutants: 21 of 30 caught (70%, at least 85%)
``ctu``         crossings: ``core_rst_n`` reaches the partitions' ``rst_n``
                pins and 1,021 more pins outside its synchronizers
``ctu``         gatesim: 20 runs stop on the assertion
                ``write_into_full_domain`` (``ctu_queue_ctrl.sv`` line 589)
                in ``u_port3`` from the random start seed2, in the
                synthesized and the final netlist alike
``ctu``         levels: the two partition reports say FAIL (mutants)
==============  ===========================================================

The port's static drop is 0.47% against 0.5%, as before the rebuild, and the
scheduler's rose to 0.47% (from 0.19%) at a register near its east edge.
Between the partitions the clock arrivals spread by 18.6 ps at SS, against
the 20 ps that the budgets allow, because the top's balance buffers were
chosen on estimated wires. Current density was not judged.
