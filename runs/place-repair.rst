.. ============================================================================
.. place-repair.rst : setup repair after placement
.. ============================================================================

=====================================
Setup repair after global placement
=====================================

1. Cause
========

After the first placement of the RTL the worst paths of both partitions ran
from a register to an output port. An output leaves 800 ps of the cycle to
the top-level wire and the capturing partition, and the 30 ps of setup
uncertainty come off the rest, so only 170 ps remain for the register and
its output inverter. A scan flop of the smallest drive also feeds the next
flop of its chain, and at the slow corner it took up to 140 ps alone.

::

  u_release.port_pop_domain[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   138.9
  _12112_/Y (INVx1_ASAP7_75t_L)                                     71.8
  port_pop_domain[11] (out)                                        212.6
  output external delay                                           -800.0
  slack (VIOLATED)                                                 -42.6

2. Fix
======

The place stage now runs setup repair against ideal clocks after the
electrical repair, so that the registers behind outputs are sized before the
clock tree. Hold repair stays with the clock tree.

3. Result
=========

The table compares the two placements of the same RTL.

=========  ==================  ==================  ==================  ==================
Level      WNS without (ps)    TNS without (ps)    WNS with (ps)       Cell area change
=========  ==================  ==================  ==================  ==================
ctu_port   -26.3               -37.0               35.3                +0.3%
ctu_sched  -9.4                -15.6               43.4                +0.2%
=========  ==================  ==================  ==================  ==================

The path quoted above comes from an earlier version of the scheduler RTL,
on which the miss was -42.6 ps.
