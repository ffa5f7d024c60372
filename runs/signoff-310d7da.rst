.. ============================================================================
.. signoff-310d7da.rst : clean sign-off run of commit 310d7da
.. ============================================================================

=====================================
Clean sign-off run of commit 310d7da
=====================================

This was the first clean run after the review's rebuild. Its misses were
mended afterwards, and release 1.0 rests on the later clean run of record
"Clean sign-off run of release 1.0". The report excerpts that this record
cites were replaced by those of the later run and remain in the history of
``runs/``.

1. Run
======

Commit 310d7da was cloned into a fresh folder with ``build/`` linked to an
empty folder, and ``make signoff`` ran once, from 00:47:38 to 02:08:42 UTC. It
built every level to GDS (the port and the scheduler at 8 layout threads,
the top at 4), applied the MBIST scramble ECO to the routed port and
reassembled the top with the new port views, then ran the sign-off command
on the five configurations, two at a time at 7 threads each, with
``--record``, and the project's own checks. A rebuild of the same commit
in another folder gave the same layouts byte for byte, so the figures
repeat at these thread counts. The summaries are in
``signoff-ctu_port.txt``, ``signoff-ctu_sched.txt``, ``signoff-ctu.txt``,
``signoff-ctu_port_eco.txt`` and ``signoff-ctu_eco.txt``.

2. Verdicts
===========

The table gives each step of the run as ``make signoff`` printed it.

=================================  =======  =======
Step                               Verdict  Seconds
=================================  =======  =======
signoff-build                      PASS     371
signoff-wave-ctu_port,ctu_sched    FAIL     1076
signoff-wave-ctu,ctu_port_eco      FAIL     1609
signoff-wave-ctu_eco               FAIL     1593
flat-timing                        PASS     68
check-floorplan                    FAIL     4
check-scan-shift                   PASS     12
check-reset-x                      PASS     2
check-targets                      FAIL     12
eco-mbist                          PASS     2
eco-mbist-frozen                   PASS     2
eco-equiv                          PASS     22
eco-flat                           PASS     54
handoff                            PASS     33
=================================  =======  =======

The five configurations gave these verdicts.

==================  =========  ====================================================
Configuration       Verdict    Failed checks
==================  =========  ====================================================
``ctu_port``        PASS       none (28 passed)
``ctu_sched``       FAIL       mutants: 25 of 30 caught, at least 26 needed
``ctu``             FAIL       structure (a stale entry), levels (``ctu_sched``)
``ctu_port_eco``    PASS       none (29 passed, frozen included)
``ctu_eco``         FAIL       structure (the same entry), levels (``ctu_sched``)
==================  =========  ====================================================

The scheduler's survivors are listed in ``signoff-ctu_sched.txt``. One of
them, the domain bound of ``in_good`` in the transmit crossbar taken as 5,
changes nothing at the pins: a packet of domain 4 is still dropped by the
drop path, which reads the one-hot domain, and its key matches no other
packet's. The others lie in the crossbar's drop and order paths and in the
receive skid buffer, and no test reached them in the time of this run. The
top's structure check failed only on its list of unread inputs, which still
named ``apb_pwdata[10]``, read now by ``IRQ_ENABLE`` bit 10. The entry was
removed in commit 29d8249, and ``--only structure`` on the same layout then
passed 7 of 7 items. The floorplan check failed on the scheduler's placed utilization (47.6%)
against the 43% for which its core was once sized; the check's target
follows the fixed outline since commit f68a7bb, with the layout unchanged
byte for byte. The target check missed two items in the run: the
scheduler's utilization (53.5% against 52% +/- 1), which its fixed outline
and new logic give and which stands in ``signoff/pending``, and the
testbench figures, which it looked for only in ``make bench``'s logs; since
commit c88f58e it reads them from the top's sign-off report, and on the
same build it meets 14 of 15 targets.

3. Figures
==========

The main figures of the run are given below.

=================================  =============  =============  =============
Figure                             Port           Scheduler      Top
=================================  =============  =============  =============
Setup slack, worst mode, corner    +21.0 ps       +21.1 ps       +51.7 ps
Hold slack, worst mode, corner     +9.0 ps        +9.8 ps        +10.2 ps
Utilization                        53.4%          53.5%          --
Static drop                        0.47%          0.36%          1.01%
Power on the workload              43.1 mW        6.4 mW         183.5 mW
Placed cells                       24,759         18,702         16,293
Coverage, lines and branches       99.8%, 99.4%   100%, 100%     99.9%, 99.4%
Mutants caught, all and control    26, 17         25, 18         26, 17
=================================  =============  =============  =============

Flat timing across both levels, with extracted parasitics at every corner
and in both modes, read setup +45.5 ps at SS and hold +9.6 ps at FF, with
the release path at +157.2 ps; after the ECO, setup +36.8 ps at SS and hold
+9.6 ps at FF. The MBIST row check passed on all 16 macros with the patch
and refused the frozen generator at rows 63 and 64, the ECO netlist was
proven equal to the patched RTL, and the hand-off views of every level
before and after the ECO were written with their manifests.

4. Not run
==========

``signoff run --release`` was run on ``ctu_port`` only, beside the run
(SIGNOFF PASS, 29 checks passed, its record figures within 2% of the
clean run's); the other configurations were not run with it in the time of the
session.
