.. ============================================================================
.. route-port.rst : port routing, pins beside a macro and macro pin access
.. ============================================================================

=============================================
Port routing: inner pins and macro pin access
=============================================

1. Pins beside the east macro
=============================

The first global route of the port, on M2 to M5 with no adjustment, left 17
edges short of tracks, all in the last gcell column at the inner (east) edge
between y = 13 and 36 um:

::

  violation type: Horizontal congestion
      srcs: net:rx_beat_data[28]
      comment: capacity:0 usage:1 congestion:1
      bbox = (100.8900, 13.6800) - (101.4600, 14.2500) on Layer -

The east macro stands flush with the core edge and blocks M1 to M4, so an M4
pin in front of it can leave only along the 0.55 um margin. The inner pins now
stand above the macro band, and the route has no overflow.

2. Macro pins off the M4 tracks
===============================

The first detailed route stopped before routing, with no access point on
any of the 840 macro pins:

::

  [ERROR DRT-0073] No access point for u_queue.g_bank\[1\].u_sram_low.u_macro/rdata_out[0]

The macro pins stand 0.144 um apart on M4 and are reached only on the M4
tracks, 0.048 um apart from the die origin. The macros stood at
y = 7.02 um, which is off that grid. They now stand where the grid meets a
row edge, every 2.16 um, at y = 6.48 um (22 rows above the core edge in
place of 24).

3. Vias onto macro pins
=======================

The next detailed route ended with 7 violations (a short, metal spacing and
end-of-line rules) at two pins, both on the two macros whose pins an M5 track
crosses:

::

  violation type: Short
      srcs: net:_05728_ net:VSS
      bbox = (93.3600, 6.5280) - (93.3850, 6.5520) on Layer M4

The router drops its via onto the pin there, and the via's M4 cover comes
within reach of the macro's own supply rails, which start 0.024 um from the
pins. Each macro is now moved by less than a track, away from the core edge,
so that its pins lie midway between two M5 tracks and are reached on M4 from
outside. The other two macros, whose pins already lay between tracks, had
no violation.

4. Layer adjustments
====================

Global routes of the clock-tree databases were compared with the following
capacity cuts. M2 loses tracks to the rails and had none to spare.

=================  ==================  ==================  ============================
Cuts               Port overflow       Scheduler overflow  Busiest layer, no cut
=================  ==================  ==================  ============================
none               0                   0                   M4, 35% (port), 51% (sched)
M2 0.2, M3 0.1     16                  5                   --
M2 0.5, M3 0.3     672                 --                  --
=================  ==================  ==================  ============================

The hot spots (up to 119% of what detailed routing can fill) are local, at
the mouths of the bank channels in the port and in the middle of the
scheduler, where no cut of a whole layer reaches. No capacity is held back.

5. Results
==========

The table gives the port at the end of each try. Slack is on estimated
wires at global route, and hold is the worst over both corners.

=========================  =========  ========  ========  ============  ==========
Try                        Overflow   WNS ps    Hold ps   DRC           Cells
=========================  =========  ========  ========  ============  ==========
Pins beside macro          17         -21.1     0.6       not run       23715
Macros off M4 tracks       0          1.4       -1.0      stopped       24811
Pins on M5 tracks          0          2.7       3.9       7             24775
Pins between M5 tracks     0          8.9       7.5       0             25126
=========================  =========  ========  ========  ============  ==========

Detailed routing of the port takes about 20 s at 8 threads, and the
scheduler's as long.
