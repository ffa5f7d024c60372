.. ============================================================================
.. grid-port.rst : static drop of the port's power grid
.. ============================================================================

================================
Static drop of the port's grid
================================

1. Cause
========

The first whole sign-off run of the routed port found a static drop of
2.1% on VDD and 1.6% on VSS, against the partition's share of 0.5%
(3.5 mV):

::

  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.0891 % (at most 0.5), 14.6 mV at _22198_ (65.691, 19.71)
          fail drop/VSS: 1.6141 % (at most 0.5), 11.3 mV at clock_macro_buffer_0 (91.584, 37.8)

The grid joined the rails to the M5 straps through M3 and M4 straps 10.8 um
apart. Each crossing of an M3 and an M4 strap then fed a square of 10.8 um,
some 0.7 mA at 43 mW over the port, through one V3 cut of 17 ohm. That
alone accounts for about 13 mV, and the drop was highest where the macros
cut the M3 and M4 straps short.

2. Fix
======

The grid now also has a via stack from each rail to each M5 strap that it
crosses, every 0.54 um along the strap, which carries some 20 uA. The M5
straps and their pitch are unchanged, so the partition's supply pins stay as
the top expects them.

The stacks take M3 and M4 room where the macro pins leave the bank channels.
The first call of the router then left 35 to 40 violations there, and a
second call, which goes on from the same wires, closed them. The route stage
now calls the router again while violations remain, three times at most.

The second run placed the worst drop (0.60% on VSS) at the macro clock
buffer of bank 1, a BUFx12f that drives 50 fF at 1 GHz and stood at the end
of a row cut by the macro's keep-out, 3.4 um of rail from the nearest stack.
These buffers now stand 3 um further from the keep-out.

3. Result
=========

The table gives the drop that sign-off computes for the port at its
workload (43.4 mW, 12 mW of it in the macros).

=================================  ============  ============  ==========
Grid                               VDD           VSS           Worst
=================================  ============  ============  ==========
M3 and M4 straps only              2.09%         1.61%         14.6 mV
With rail to M5 stacks             under 0.5%    0.60%         4.17 mV
Macro clock buffers moved          0.47%         0.39%         3.29 mV
=================================  ============  ============  ==========

The worst point is now at a macro's own supply pins (bank 0, VDD), which
sign-off feeds with 3 mW for each macro. The margin is small (0.2 mV). The scheduler's grid is built alike, and its
figure is in ``signoff-ctu_sched.txt``. Current density was not judged.
