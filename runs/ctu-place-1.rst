.. ============================================================================
.. ctu-place-1.rst : top placement stopped on the grid over u_sched
.. ============================================================================

=======================================
ctu-place-1: grid straps over u_sched
=======================================

The first placement of the top legalized every cell and then failed the
placement check on the scheduler:

.. code-block:: text

   [WARNING DPL-0010] Blocked layers check failed (1).
    u_sched
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The top's M3 straps ran the full height of the die, across all five
partitions, together with their via stacks to M6 (289 M4 shapes over
``u_port1`` alone). The grid does not cut its straps at a block's outline, so
the straps would have shorted the partitions' own M3 to M5 wiring. Only the
scheduler was reported, but the ports were crossed in the same way.

The floorplan now puts obstructions on M3, M4 and M5 over each partition and
its keep-out while the grid is built, and removes them afterwards so that the
router can reach the partitions' pins. After the change no top supply shape
below M6 overlaps a partition, and each port is joined by 336 M5 to M6 vias.

=====================================  ===========  ==========
Check                                  Before       After
=====================================  ===========  ==========
M3 and M4 supply shapes over u_sched   37           0
M3 and M4 supply shapes over u_port1   339          0
check_placement                        failed       clean
=====================================  ===========  ==========

The grid's DRC and its IR drop were not checked.
