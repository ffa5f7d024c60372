.. ============================================================================
.. signoff-release-1.2.rst : clean sign-off run of release 1.2
.. ============================================================================

==================================
Clean sign-off run of release 1.2
==================================

1. Run
======

Commit 25eb4b9 was cloned into a fresh folder with ``build/`` linked to an
empty folder, and ``make signoff SIGNOFF_THREADS=6`` ran once, from
17:38:04 UTC on 21 December 2026 to 20:11:37 UTC. It built every level to GDS,
applied the MBIST scramble ECO to the routed port by its script and
reassembled the top with the new port views, then ran the sign-off command
on the five configurations, two at a time at 6 threads each, with
``--record``, and the project's own checks. The summaries are in
``signoff-ctu_port.txt``, ``signoff-ctu_sched.txt``, ``signoff-ctu.txt``,
``signoff-ctu_port_eco.txt`` and ``signoff-ctu_eco.txt``, written from each
``report.json`` by ``scripts/signoff_excerpt.py``, and ``signoff.csv``
holds the figures that the run recorded. The layout pictures were drawn
from the same build. Every level's ``final.def`` of the build is the same,
byte for byte, as that of the development build that the run record "Area
recovery" counts.

Against release 1.1 (record "Clean sign-off run of release 1.1"), the
commit recovers area (record "Area recovery"): the hold repair pads no
ends that meet hold, the port's macro write mask pins share tie cells,
the partitions' minimum budgets are derived from the views, die inputs
enter the partitions through hold buffers, the top's PHY pins have hold
buffers, the top repairs hold at TT in its tree stage, and the outlines
shrank to their target utilization. The function, the pin order and the
ECO script are those of 1.1.

2. Verdicts
===========

The table gives each step of the run as ``make signoff`` printed it.

=================================  =======  =======
Step                               Verdict  Seconds
=================================  =======  =======
signoff-build                      PASS     653
signoff-wave-ctu_port,ctu_sched    PASS     1920
signoff-wave-ctu,ctu_port_eco      FAIL     3264
signoff-wave-ctu_eco               FAIL     2949
flat-timing                        PASS     88
check-budgets                      PASS     2
check-floorplan                    PASS     5
check-scan-shift                   PASS     10
check-reset-x                      PASS     2
check-targets                      PASS     13
check-macro-clocks                 PASS     4
eco-mbist                          PASS     3
eco-mbist-frozen                   PASS     2
eco-equiv                          PASS     63
eco-flat                           PASS     136
handoff                            PASS     97
=================================  =======  =======

The run ended with 14 passed and 2 failed. The second wave failed on
``ctu_port_eco`` alone, whose configuration repeats the port budgets of
``ctu_port`` and had not been given the minimum requirement of +11 ps on
the ``holds`` outputs that the derived budgets set::

  fail output_delay/func: holds[0], holds[1], holds[2] and 1 more: [0.011, 0.88] ns against the mean clock arrival at SS (min at most 0, max at least 0.88)

The third wave then failed on ``ctu_eco`` in one check, since no passing
run of its own had judged the ECO port's GDS::

  fail levels: ctu_port: no run of its own has judged this GDS; see 'signoff help levels'

In the same run the top's power counted no ECO port, so ``ctu_eco``
recorded 10.8 mW and a drop of 0.61% in place of the top's whole figures.
Commit 0922d11 gives ``ctu_port_eco`` the same ``holds`` entry as
``ctu_port``, and changes no file that the build reads. The clone was
moved to it after the second wave (the checks after the waves ran on its
files, where only the plan's cell count of the target check differs:
127,181 in place of 126,159, both met), and the whole runs of
``ctu_port_eco`` and then ``ctu_eco`` were repeated on the same build with
``--record`` (``make signoff-run-ctu_port_eco`` and
``make signoff-run-ctu_eco``). Release 1.2 is commit 0922d11.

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
                    (repeated)            record
``ctu_eco``         SIGNOFF PASS  30      antenna, rebuilt, faults, record
                    (repeated)
==================  ============  ======  =====================================

The record check is not applicable in a run that writes the record.
``signoff/pending`` is empty at this commit.

After the ECO the port's setup slack is +32.7 ps and its hold slack
+9.5 ps, and the top's figures are those of ``ctu`` (+12.8 ps and
+11.0 ps, 114.2 mW, drop 0.85%). The ``frozen`` checks found no change to
the ports, pins, pin order, outline, clock tree, placement or base
layers: the ECO rewired two spare cells (``spare_0_22`` and
``spare_0_23``) and rerouted 7 nets, with no cell added, moved or resized.

3. Figures
==========

The main figures of the run are given below beside those of release 1.1.

=================================  ==================  ==================  ==================
Figure (1.2, with 1.1)             Port                Scheduler           Top
=================================  ==================  ==================  ==================
Setup slack, worst mode, corner    +33.6 (+38.1) ps    +29.4 (+34.0) ps    +12.8 (+84.1) ps
Hold slack at SS                   +17.4 (+23.9) ps    +14.2 (+24.6) ps    +27.8 (+28.6) ps
Hold slack at TT                   +12.9 (+15.0) ps    +8.0 (+15.2) ps     +20.6 (+18.0) ps
Hold slack at FF                   +9.5 (+9.1) ps      +6.0 (+9.4) ps      +11.0 (+11.5) ps
Utilization                        53.7% (53.7%)       52.6% (52.8%)       --
Die area                           10,216.2 um2        5,413.3 um2         59,395.4 um2
                                   (10,396.6)          (5,567.2)           (60,399.7)
Static drop, VDD and VSS           0.31%, 0.31%        0.25%, 0.22%        0.85%, 0.74%
Power on the workload              25.8 (26.2) mW      6.2 (6.6) mW        114.2 (116.3) mW
Placed cells                       23,724 (24,895)     17,666 (18,701)     14,598 (15,275)
Coverage, lines and branches       99.8%, 99.4%        100%, 100%          99.9%, 99.4%
Mutants caught, all and control    27, 17              28, 20              26, 17
=================================  ==================  ==================  ==================

Hold at SS and TT is that of the register checks, and the worst hold
figure of a run, which also counts the output checks, is the one at FF.
The top's figures count the top's own cells, and its power adds the
whole-run power of each partition copy.

4. Release runs
===============

``signoff run --release`` ran on each configuration in the same clone after
the clean run had recorded its figures, each with its own output folder
(``build/signoff/release/NAME``) and 3 threads, beside the later waves of
the clean run. The table gives the verdicts.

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
configuration passed within its 2% bounds. Nothing was open
in any of them. The release run of ``ctu_eco`` started at 20:34 UTC, beside
the repeated whole run of the same configuration, whose figures it
compares with, and passed at 21:50 UTC.

5. Observations
===============

The area recovery of the run record "Area recovery" cost timing margin at
the top: its setup slack fell from +84.1 ps to +12.8 ps. The worst path now
runs from ``fab_out_ready`` through the top's buffer and the scheduler's
hold buffer (``HB4xp67``, about 106 ps at SS) to
``u_release.outstanding``. The scheduler's hold slack at FF fell from
+9.4 ps to +6.0 ps, where its repair at a margin of 10 ps on estimated
wires leaves it. Every figure stays within its limit.

The top's power fell from 116.3 mW to 114.2 mW, with 4 x 0.4 mW less in
the ports and 0.4 mW less in the scheduler, and its drop rose from 0.83%
to 0.85% on VDD, on a strip with one column of VDD bumps less. Summed
with a partition's it is 1.16% (1.22% in release 1.1).

The RTL and the testbench are those of release 1.1, so the mutant draws
and their survivors are the same: the top's draw catches 26 of 30 and
keeps the survivor at one macro's ``wen_in`` pin (open point of
"Incheon-CTU design review", section 2). Sign-off's ``rtl`` check of each
port configuration again leaves 1,102 of 18,168 compare points, the macro
write data behind the ECC encoder, to random cycles, and the project's own
equivalence check of the placed port covers them.

The layouts of the clean build are the same files, byte for byte, as
those of the development build of the same commit, so each stage repeats
at its thread count, as the flow expects.
