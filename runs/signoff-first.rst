.. ============================================================================
.. signoff-first.rst : first sign-off runs of the routed partitions
.. ============================================================================

=========================================
First sign-off runs of routed partitions
=========================================

1. Parasitics and port buffers
==============================

The first run on the routed port, limited to the layout and timing checks,
failed two of them:

::

  FAIL  parasitics   0 of 3 items passed
          fail SS: 4 of 25675 loaded nets have no or partial parasitics
          (unrouted or open?): clock_macro_0, clock_macro_1, clock_macro_2, clock_macro_3
  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 29 ports meet logic with no buffer or pad between:
          cfg_preset_cycle[0], cfg_preset_cycle[1], ...

The macro clock buffers and their nets had the same names, so the timer read
a SPEF node of a net (``clock_macro_1:14``) as a pin of the buffer and left
the net unannotated. The buffers are now named ``clock_macro_buffer_N``, and
the scheduler's clock delay nets ``clock_delay_netN``.

The 29 inputs fed logic directly, beside buffers that hold repair and
rebuffering had added on the same nets. Every input now gets a buffer of its
own before global placement, which later repairs keep.

The table compares the two runs on the port.

=====================  ===============  ===============
Check                  First run        After the fix
=====================  ===============  ===============
parasitics             4 nets           pass
electrical             29 ports         pass
slack                  pass             pass
Setup slack            +36.0 ps         +29.4 ps
Hold slack             +7.6 ps          +9.4 ps
=====================  ===============  ===============

Placement, grid, macros, routing (no marker), corners, clocks, sdc,
constrained and exceptions passed in the first run already.

2. Whole runs
=============

One whole run of each partition was made on its final database, the port
after the grid fix (``grid-port.rst``). The table gives the main figures.

=========================  ====================  ====================
Figure                     ctu_port              ctu_sched
=========================  ====================  ====================
Setup slack (SS)           +28.4 ps              +24.0 ps
Hold slack (worst corner)  +9.5 ps (FF)          +8.8 ps (FF)
Router markers             0                     0
DRC, LVS                   pass                  pass
Static drop                0.47%                 0.22%
Clock latency, SS          242.5 ps              239.7 ps
Clock skew, port skew      30.8 ps, 17.4 ps      18.4 ps, 9.4 ps
Clock slew                 28.7 ps               29.4 ps
Power (workload)           43.4 mW               6.5 mW
Placed cells, cell area    25,438, 4,307.1 um2   18,140, 2,797.4 um2
Utilization                59.0%                 63.2%
=========================  ====================  ====================

Every layout, deck and timing check passed on both partitions. The checks
that failed are outside the layout:

* ``coverage``, ``mutants`` (port): the testbench covers 82% of the branches
  and catches 13 of 30 mutants.
* ``structure``: constant outputs and unread inputs (unused bits of
  ``rx_beat_data``, ``tx_beat_data`` and ``port_rx_beat_data``, and
  ``test_mode`` in the port) are not listed under ``[[allow]]``.
* ``bench``, ``gatesim``, ``power``, ``ir`` (scheduler): in the whole run
  the testbench did not build, because the configuration named no model for
  ``fakeregfile_128x64``, which the testbench instantiates through the
  ports. Once the configuration had it, a run of ``bench``, ``power`` and
  ``ir`` alone passed on the same database (0.22% of drop at 6.5 mW).
  ``gatesim`` was not run again.
* ``record``: ``runs/signoff.csv`` has no row for either partition yet.

The summaries are in ``signoff-ctu_port.txt`` and ``signoff-ctu_sched.txt``.
