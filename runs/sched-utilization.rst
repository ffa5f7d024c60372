.. ============================================================================
.. sched-utilization.rst : scheduler core within its fixed outline
.. ============================================================================

=======================================
Scheduler core within its fixed outline
=======================================

1. Cause
========

The outline of the RTL freeze is a limit of the specification (die area at
most 5,568 um2), so the scheduler keeps its die of 85.914 x 64.800 um. The
fabric-error drop of F-2 and the arrival order of F-4 grew the synthesized
scheduler from 12,781 to 13,505 cells, and in the clean run of commit
310d7da its routed utilization came out at 53.5% against the target of
52% +/- 1. The core then stood 0.54 um inside the die on every side
(84.834 x 63.72 um, 5,405.6 um2). That margin had been taken over from the
port, whose supply grid and macro rows need it, and the scheduler has no
macros.

No cell can be removed to reach a figure, so the three attempts below
change only how much of the fixed die the rows cover. Each was built from
the synthesized netlist of 310d7da with the flow of 922dc54 and the
settings given, with the port and top rebuilt where they took part.

2. Attempts
===========

The table below gives the scheduler's figures after routing, from the
flow's own final report, and the result at the top.

==================  ==================  ========  ======  ===========  ==================================
Run                 Core (um)           Core um2  Cells   Utilization  Top
==================  ==================  ========  ======  ===========  ==================================
clean-310d7da       84.834 x 63.72      5,405.6   18,702  53.5%        routed clean (310d7da)
sched-margin-row    85.374 x 64.26      5,486.1   18,963  53.1%        not built
sched-margin-none   85.914 x 64.80      5,567.2   18,895  52.6%        4,535 violations after routing
sched-margin-ends   85.914 x 64.26      5,520.8   18,699  52.8%        routed clean
==================  ==================  ========  ======  ===========  ==================================

A margin of one row (0.27 um) on every side still missed by a tenth of a
point. With no margin at all, the M1 and M2 rails of the first and last
rows stand out of the die by half their width, so the abstract's blockage,
grown over every used layer, reached 0.023 um past the south and north
edges. The top's router then could not reach the scheduler's pins there
and stopped with 4,535 violations, most of them at the scheduler's south
edge ("violations at obstructions, pins or supply wires do not move").
The rails run east and west and end at the core's west and east edges, so
the last attempt keeps one row of margin at the south and north edges and
none at the west and east ends of the rows. Its abstract stays within the
outline, and the top routes with no violation.

3. Result
=========

The kept floorplan has a core of 85.914 x 64.26 um (238 rows). Its routed
utilization is 52.8%, and the sign-off runs of the scheduler and of the
top, both whole and on the worktree build of these settings, passed every
check but the known ones (the scheduler's mutant check, and the top's
levels check through it), with figures as below.

=========================  ===================  ===================
Figure                     clean-310d7da        sched-margin-ends
=========================  ===================  ===================
Scheduler setup, SS        +21.1 ps             +34.3 ps
Scheduler hold             +9.8 ps              +9.4 ps
Top setup, SS              +51.7 ps             +33.5 ps
Top hold                   +10.2 ps             +10.2 ps
Flat setup, SS             +45.5 ps             +28.0 ps
Flat hold, FF              +9.6 ps              +9.5 ps
Cells over all levels      134,052              133,977
=========================  ===================  ===================

The record check of both runs failed, as it must after a change of the
core area. The top's power read 4.9 mW, because without the partitions'
sign-off reports beside it the check counts the partitions only by what
their Liberty views state, as its note says. The figures of record come from
the next clean run, which rebuilds every level with this floorplan.
