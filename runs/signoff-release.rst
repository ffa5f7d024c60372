.. ============================================================================
.. signoff-release.rst : clean sign-off run of release 1.0
.. ============================================================================

==================================
Clean sign-off run of release 1.0
==================================

1. Run
======

Commit 94427ae was cloned into a fresh folder with ``build/`` linked to an
empty folder, and ``make signoff SIGNOFF_THREADS=6`` ran once, from
04:44:45 to 06:24:58 UTC on 21 December 2026. It built every level to GDS
(the partitions at 8 layout threads, the top at 4), applied the MBIST
scramble ECO to the routed port and reassembled the top with the new port
views, then ran the sign-off command on the five configurations, two at a
time at 6 threads each, with ``--record``, and the project's own checks.
The summaries are in ``signoff-ctu_port.txt``, ``signoff-ctu_sched.txt``,
``signoff-ctu.txt``, ``signoff-ctu_port_eco.txt`` and ``signoff-ctu_eco.txt``,
written from each ``report.json`` by ``scripts/signoff_excerpt.py``, and
``signoff.csv`` holds the figures that the run recorded. Later runs
overwrite these files; the ones named here are those of commit 3bde54a.

Against the earlier clean run of commit 310d7da (record "Clean sign-off run
of commit 310d7da"), this commit widens the scheduler's core within its
fixed outline (record "Scheduler core within its fixed outline") and adds
the testbench parts ``fabout_resume`` and ``fabin_rate`` with the
lone-packet watch. The RTL and the other levels' flows are unchanged, and
the port's layout is the same byte for byte.

2. Verdicts
===========

The table gives each step of the run as ``make signoff`` printed it.

=================================  =======  =======
Step                               Verdict  Seconds
=================================  =======  =======
signoff-build                      PASS     377
signoff-wave-ctu_port,ctu_sched    PASS     1308
signoff-wave-ctu,ctu_port_eco      PASS     2295
signoff-wave-ctu_eco               PASS     1847
flat-timing                        PASS     53
check-floorplan                    PASS     3
check-scan-shift                   PASS     7
check-reset-x                      PASS     1
check-targets                      PASS     9
eco-mbist                          PASS     2
eco-mbist-frozen                   PASS     2
eco-equiv                          PASS     18
eco-flat                           PASS     45
handoff                            PASS     44
=================================  =======  =======

The run ended with 14 passed and 0 failed. The five configurations gave
these verdicts.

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

The main figures of the run are given below.

=================================  =============  =============  =============
Figure                             Port           Scheduler      Top
=================================  =============  =============  =============
Setup slack, worst mode, corner    +21.0 ps       +34.3 ps       +33.5 ps
Hold slack, worst mode, corner     +9.0 ps        +9.4 ps        +10.2 ps
Utilization                        53.4%          52.8%          --
Static drop                        0.47%          0.23%          0.97%
Power on the workload              43.1 mW        6.6 mW         183.7 mW
Placed cells                       24,759         18,699         16,242
Coverage, lines and branches       99.8%, 99.4%   100%, 100%     99.9%, 99.4%
Mutants caught, all and control    26, 17         27, 18         26, 17
=================================  =============  =============  =============

After the ECO the port's setup slack is +21.8 ps and its hold slack
+9.0 ps, and the top's figures are unchanged. Flat timing across both
levels, with extracted parasitics at every corner and in both modes, read
setup +28.0 ps at SS and hold +9.5 ps at FF, with the release path at
+178.7 ps at SS; after the ECO the same +28.0 ps and +9.5 ps. The target
check met 15 of 15 targets (placed cells 133,998 by the project's count,
SLVT share 5.5%, drop of a partition and the top 1.44%). The MBIST row
check passed on all 16 macros with the patch and refused the frozen
generator, the ECO netlist was proven equal to the patched RTL, and the
hand-off views of every level before and after the ECO were written with
their manifests.

4. Release runs
===============

``signoff run --release`` ran on each configuration in the same clone after
the clean run had recorded its figures, with its own output folder and
3 or 4 threads, beside the later steps of the clean run. The table gives
the verdicts.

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

5. After the run
================

A later commit (5b12cca) added testbench checks only: bad ``fab_in``
packets on every lane and beside lone packets, and other port and domain
fields in beats 1 to 3. It changes no RTL, constraint or flow file, so
every layout and timing figure above holds for it. Its bench and mutant
figures come from ``signoff run --only design,bench,mutants`` on that
commit (scheduler 28 of 30 and 20 of 20, top 27 of 30 and 17 of 20, port
26 of 30 and 17 of 20, every bench run passing), as given in the
testbench's README, section 7.2. A whole sign-off run of that commit was
not made.
