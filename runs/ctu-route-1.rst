.. ============================================================================
.. ctu-route-1.rst : first detailed routes of the top
.. ============================================================================

======================================
ctu-route-1: first routes of the top
======================================

1. Mirrored ports off the M5 tracks
===================================

The first detailed route, on views from the partitions' clock tree
databases, stopped with 2,127 violations, all but a few under ``u_port2``
and ``u_port3``:

.. code-block:: text

   Lef58EolKeepOut M6  890     Cut Spacing V5  177
   SpacingEndOfLine M6 353     Cut Spacing V6  162
   Metal Spacing M6    262     Short M9         50
   [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over
   blocks (most over u_port3)

A port's PHY pins stand on M5 tracks at 0.012 + 0.048 k um of its own
outline. Mirrored, a pin lands at x + 102.222 - x_pin, which is 6 nm off the
top's tracks unless x + 102.222 is 0.024 um past a multiple of 0.048. Ports
2 and 3 now move east by 0.042 um, and the PHY and fabric die pins are set
on the track grid with its offset, which they had left out.

The 50 M9 shorts were the bump pads. The grid builder puts the first M9
strap, VSS, with its centre at the offset, while the bumps had assumed VDD
with its edge there. The floorplan now centres the straps on the bump
columns and takes each column's rail from the strap under it.

2. Abstracts of the routed partitions
=====================================

On the partitions' routed databases the route stopped again, with 74
violations, and extraction refused the layout:

.. code-block:: text

   Short net:_02239_ inst:u_port2  (308.874, 88.896) - (308.981, 88.920) M4
   [ERROR RCX-0577] 11 faults of the layout; no parasitics are kept.

The abstract grows each shape of the partition by ten spacings, and on a
routed partition that covers its own pins: the obstruction at the pin of
``holds[0]`` spans 85.44 to 90.74 um across the pin at 86.78 um. The
abstracts now block every layer that the partition uses over its whole
outline. The top routes no signal below M6 over a partition, so nothing is
lost.

3. Results
==========

The routes are compared in the table below.

==========================  ============  ============  ============
Figure                      Off track     Grown OBS     Blocked OBS
==========================  ============  ============  ============
Partition views from        clock tree    routed        routed
Violations after route      2,127         74            0
Extraction                  not run       refused       done
==========================  ============  ============  ============

Antenna rules, DRC and LVS of the merged GDS were not checked.
