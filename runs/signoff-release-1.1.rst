.. ============================================================================
.. signoff-release-1.1.rst : clean sign-off run of release 1.1
.. ============================================================================

==================================
Clean sign-off run of release 1.1
==================================

1. Run
======

Commit 78848b2 was cloned into a fresh folder with ``build/`` linked to an
empty folder, and ``make signoff SIGNOFF_THREADS=6`` ran once, from
11:29:28 UTC on 21 December 2026 to 14:07:31 UTC. It built every level to GDS,
applied the MBIST scramble ECO to the routed port by its script and
reassembled the top with the new port views, then ran the sign-off command
on the five configurations, two at a time at 6 threads each, with
``--record``, and the project's own checks. The summaries are in
``signoff-ctu_port.txt``, ``signoff-ctu_sched.txt``, ``signoff-ctu.txt``,
``signoff-ctu_port_eco.txt`` and ``signoff-ctu_eco.txt``, written from each
``report.json`` by ``scripts/signoff_excerpt.py``, and ``signoff.csv``
holds the figures that the run recorded. The layout pictures were drawn
from the same build.

Against release 1.0 (record "Clean sign-off run of release 1.0"), the
commit gates each queue macro clock by its access and places and sizes the
gates in the port's clock tree stage (record "Power recovery"). The
constraints, the floorplans, the pins and the ECO script are unchanged.
The scheduler's synthesized netlist is the same, and its layout differs by
two cells of the ECO round, which trims its clock chain against the port's
new insertion delay. The top is rebuilt against the new partition views.

2. Verdicts
===========

The table gives each step of the run as ``make signoff`` printed it.

=================================  =======  =======
Step                               Verdict  Seconds
=================================  =======  =======
signoff-build                      PASS     605
signoff-wave-ctu_port,ctu_sched    PASS     2078
signoff-wave-ctu,ctu_port_eco      PASS     3342
signoff-wave-ctu_eco               PASS     3019
flat-timing                        PASS     106
check-floorplan                    PASS     7
check-scan-shift                   PASS     13
check-reset-x                      PASS     3
check-targets                      PASS     19
check-macro-clocks                 PASS     7
eco-mbist                          PASS     5
eco-mbist-frozen                   PASS     4
eco-equiv                          PASS     67
eco-flat                           PASS     115
handoff                            PASS     91
=================================  =======  =======

The run ended with 15 passed and 0 failed.

The five configurations gave these verdicts.

==================  ============  ======  =====================================
Configuration       Verdict       Passed  Not applicable
==================  ============  ======  =====================================
``ctu_port``        SIGNOFF PASS  28      frozen, antenna, rebuilt, levels,
                                          faults, record
``ctu_sched``       SIGNOFF PASS  27      frozen, macros, antenna, rebuilt,
                                          levels, faults, record
``ctu``             SIGNOFF PASS  29      frozen, antenna, rebuilt, faults,
                                          record
``ctu_port_eco``    SIGNOFF PASS  29      antenna, rebuilt, levels, faults,
                                          record
``ctu_eco``         SIGNOFF PASS  30      antenna, rebuilt, faults, record
==================  ============  ======  =====================================

The record check is not applicable in a run that writes the record.
``signoff/pending`` is empty at this commit.

3. Figures
==========

The main figures of the run are given below beside those of release 1.0.

=================================  ==================  ==================  ==================
Figure (1.1, with 1.0)             Port                Scheduler           Top
=================================  ==================  ==================  ==================
Setup slack, worst mode, corner    +38.1 (+21.0) ps    +34.0 (+34.3) ps    +84.1 (+33.5) ps
Hold slack at SS                   +23.9 ps            +24.6 ps            +28.6 ps
Hold slack at TT                   +15.0 ps            +15.2 ps            +18.0 ps
Hold slack at FF                   +9.1 (+9.0) ps      +9.4 (+9.4) ps      +11.5 (+10.2) ps
Utilization                        53.7% (53.4%)       52.8% (52.8%)       --
Static drop, VDD and VSS           0.39%, 0.39%        0.23%, 0.20%        0.78%, 0.83%
Power on the workload              26.2 (43.1) mW      6.6 (6.6) mW        116.3 (183.7) mW
Placed cells                       24,895 (24,759)     18,701 (18,699)     15,275 (16,242)
Coverage, lines and branches       99.8%, 99.4%        100%, 100%          99.9%, 99.4%
Mutants caught, all and control    27, 17              28, 20              26, 17
=================================  ==================  ==================  ==================

Hold is the worst over both modes. The top's figures count the top's own
cells, and its power adds the whole-run power of each partition copy.

After the ECO the port's setup slack is +37.9 ps and its hold slack
+9.1 ps, and the top's figures are unchanged (+84.1 ps and +11.5 ps). The
``frozen`` check of ``ctu_port_eco`` found no change to the ports, pins,
pin order, outline, clock tree, placement or base layers: the ECO rewired
two spare XOR2 cells (``spare_1_20`` and ``spare_1_21``) and rerouted 7
nets, with no cell added, moved or resized, where release 1.0 used three
spares and 9 nets on its own layout. Flat timing across both levels, with
extracted parasitics at every corner and in both modes, read setup
+25.9 ps at SS and hold +9.2 ps at FF, with the release path at +257.8 ps
at SS; after the ECO the same. The target check met 16 of 16 targets
(placed cells 133,577 by the project's count against the plan's 134,031 of
that commit, SLVT share 7.2%, drop of a partition and the top 1.22%, top
power 116.3 mW against 160 mW). The macro clock check counted 1,202 edges
against 1,202 accesses on every macro clock pin before and after the ECO.
The MBIST row check passed on all 16 macros with the patch and refused
the frozen generator, the ECO netlist was proven equal to the patched RTL,
and the hand-off views of every level before and after the ECO were
written with their manifests. The plan's size was then corrected to the
measured counts (implementation plan, section 4.1).

4. Release runs
===============

``signoff run --release`` ran on each configuration in the same clone after
the clean run had recorded its figures, each with its own output folder
(``build/signoff/release/NAME``) and 3 or 4 threads, beside the later waves
of the clean run. The table gives the verdicts.

==================  ============  ======
Configuration       Verdict       Passed
==================  ============  ======
``ctu_port``        SIGNOFF PASS  29
``ctu_sched``       SIGNOFF PASS  28
``ctu``             SIGNOFF PASS  30
``ctu_port_eco``    SIGNOFF PASS  30
``ctu_eco``         SIGNOFF PASS  31
==================  ============  ======

A release run adds the record check against ``signoff.csv``, which every
configuration passed within its 2% bounds. Nothing was open in any of
them.

5. Observations
===============

The top came out 967 cells smaller than in release 1.0. The port's fast
timing view moved by up to 72 ps on single ``phy_tx_data`` pins and by
2 ps on average, and the scheduler's outputs by 1.4 ps, so the top's hold
repair met new arrivals. Its hold buffers fell from 1,767 to 918 (``make
cell-classes-ctu``: output ports 385 to 8, logic inputs 426 to 207,
scheduler inputs 487 to 420), and its setup repair cells from 2,475 to
2,396. Hold at the top and in flat timing stays positive at every corner.

Each mutant draw reached its bar. The top's draw now includes a mutant
that holds the write enable at one macro's ``wen_in`` pin at 1, and it
survived. With the write gate enabled by the same signal, the macro sees
a write clock edge only when it is written, so the mutant changes nothing
that the pins show outside scan shift, when ``scan_en`` opens the gate.
The testbench is held for this release, so no run aims at it; it is listed
as an open point in "Incheon-CTU design review", section 2.

Sign-off's ``rtl`` check of each port configuration proves 17,066 of
18,168 compare points and leaves 1,102, the macro write data behind the
ECC encoder, to 20,000 random cycles. Release 1.0 showed the same note
(1,102 of 18,160, from ``signoff run --only rtl`` on its rebuild). The
project's own equivalence check of the placed port (``equiv-ctu_port`` in
CI) proves the whole netlist equal to the RTL, with the macros compared at
their pins, and so covers the same logic.

A whole run of the port on the working build before the clean run (commit
6d83762, row gate-sized of the run table) passed every check but the
record check, which compared its power of 26.236 mW with the 43.059 mW
that release 1.0 had recorded. The clean run wrote the new figures, and
the release runs compare with them.
