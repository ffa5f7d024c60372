.. ============================================================================
.. sizing-num-domains.rst : choice of NUM_DOMAINS from placed counts
.. ============================================================================

=====================================
Sizing run: choice of NUM_DOMAINS
=====================================

1. Purpose
==========

``NUM_DOMAINS`` in ``ctu_pkg`` is set to the value whose placed cell count
over all levels (four ports, the scheduler and the top) comes nearest
112,000. Both partitions were synthesized and placed at 4, 6 and 8 domains
with the same flow and the same floorplan settings. Only the package
differed, in a copy of the RTL folder for each value.

2. Results
==========

The placed counts are given in the table below. They count placed
instances without taps. The top was placed only at 8 domains, so its count
at 4 and 6 is taken as the same 14,941 cells less the hub's share of the
per-domain state, which is about 2% of the hub.

========  ==========  ===========  ==========  ===========
Domains   Port        Scheduler    Top         All levels
========  ==========  ===========  ==========  ===========
4         21,776      13,433       ~14,700     ~115,200
6         23,244      13,789       ~14,800     ~121,600
8         24,071      14,187       14,941      125,412
========  ==========  ===========  ==========  ===========

The port grows by about 570 cells a domain (expected cycle, transmit cycle,
credit counters, freed-slot counts, slot list pointers and the wider
``holds`` and ``credit_avail`` registers), and the scheduler by about 190.
Four domains come nearest the target, 2.9% over it. The figure at 8
domains was 12% over.

3. Decision
===========

``NUM_DOMAINS`` is 4, so each port keeps 16 slots of four entries for each
domain. The credit return's count modulo 16 still suffices, because a
domain's return never waits long enough for 16 of its slots to be freed
(a slot is freed at most every second cycle, and each domain's pending
return leaves within 16 cycles). A preset that discards all 16 slots of a
domain at once is returned as two counts (15 and 1).

The throughput at 8 and 16 domains is measured outside sign-off with
copies of the package, as the specification asks for every accepted value.

3.1 Not checked
---------------

The top's count at 4 and 6 domains is an estimate. The partitions were
placed with ideal clocks, so the clock tree and hold repair will add cells.
