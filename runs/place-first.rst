.. ============================================================================
.. place-first.rst : first placement of both partitions
.. ============================================================================

======================================
First placement of both partitions
======================================

1. Run
======

Both partitions were taken from the RTL through synthesis, floorplan, scan
swap, global placement, scan stitch, electrical and setup repair and
detailed placement with ``make -f flow/flow.mk place`` at 8 threads. The
RTL files under ``ctu_port`` had the SHA-256 ``b25feb3c092a...`` and those
under ``ctu_sched`` ``bd9b87d9ed4f...``, both with ``NUM_DOMAINS = 8``.

2. Results
==========

The figures of the placed partitions are given in the table below. Slack is
at the slow corner with ideal clocks, after setup repair.

=============================  ================  ================
Figure                         ctu_port          ctu_sched
=============================  ================  ================
Cells after synthesis          22,328            13,473
Registers                      6,109             4,082
Clock gates                    343               485
Placed cells (no taps)         24,071            14,187
Cell area                      4,302.0 um2       2,465.3 um2
Die                            113.67 x 89.10    89.48 x 54.00
Utilization                    55.2%             53.1%
Placement density              0.596             0.617
Setup WNS, TNS                 +35.5, 0.0 ps     +42.5, 0.0 ps
Hold WNS (ideal clocks)        -6.9 ps           -6.8 ps
SLVT share                     7.4%              0.1%
Scan chains                    4 x 1,527         4 x 1,020
Spare gates                    2 x 30            1 x 30
=============================  ================  ================

The port's ``holds`` outputs leave 57 ps after the clock edge against a
budget of 120 ps:

::

  u_queue_ctrl.holds[1]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)   42.9
  _23580_/Y (INVx3_ASAP7_75t_SL)                               14.2
  holds[1] (out)                                               57.4

3. Checks
=========

``make -f flow/flow.mk check-floorplan check-slvt`` passed on both
partitions. ``signoff run --early`` on both placed DEFs gave SIGNOFF PARTIAL
with lock, placement (taps), exceptions, constrained and sdc passed, under a
configuration that lists the port budgets of the partition SDC files as
``[[timing.port]]`` entries.

4. Findings
===========

The port is 26% larger than the plan's estimate (4,160 um2 of cells at scan
size against 3,300), so its die is 113.7 um wide instead of 92 um. The
scheduler is smaller, 89.5 um instead of 103 um. Four ports and the middle
column make the strip about 574 um wide against 507 um. The placed cells of
four ports and the scheduler come to 110,471, so with a hub of 12,000 cells
the design would be about 122,000 against the target of 112,000.

In the second clock tree trial (``cts-second``) the scheduler's mean
insertion delay was 191 ps against 257 ps in the port. The difference must
be brought under the 20 ps that the top allows between partitions, and the
port then missed setup by 1.1 ps.

5. Not checked
==============

Routing, overflow and the router's DRC count have not been run, nor hold
after the clock tree on this RTL, the power grid and IR drop, the scan shift
simulation of the chain files, and the equivalence of the placed netlist
with the RTL.
