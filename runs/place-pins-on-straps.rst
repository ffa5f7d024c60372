.. ============================================================================
.. place-pins-on-straps.rst : pins on supply straps
.. ============================================================================

==========================
Pins on the supply straps
==========================

1. Cause
========

The pin placer takes the edge tracks of the pin layers as free, whatever the
power grid has drawn on them. Both partitions place pins on M5 (and the
scheduler also on M3) along edges that the vertical supply straps reach, so
some pins were laid on a strap or within its spacing. These are shorts to
VDD or VSS that only the router's check would show, once routing is done.

2. Fix
======

After the power grid is built, the floorplan stage closes every stretch of
an edge that a strap on M3, M4 or M5 reaches, with 0.1 um on each side, and
the pin placer then uses only what is left. The PHY pins of a lane and the
fabric pins of a lane no longer fit as one ordered group between two
straps, so lanes are kept in order by regions and bits are free inside a
lane.

3. Result
=========

The table gives the pins that lie on a strap, or within 40 nm of one on the
same layer, in the floorplan of the RTL.

=========  ==========  =================  ================
Level      Pins        Before the fix     After the fix
=========  ==========  =================  ================
ctu_port   600         18                 0
ctu_sched  2294        23                 0
=========  ==========  =================  ================

The count comes from the DEF of each floorplan. The router's own check has
not been run yet.
