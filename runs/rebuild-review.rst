.. ============================================================================
.. rebuild-review.rst : rebuild after the review of the first full pass
.. ============================================================================

===============================================
Rebuild after the review of the first full pass
===============================================

1. Cause
========

The findings F-1 to F-4 and the cases E-1 to E-4 of the fresh review changed
the RTL of both partitions and of the hub, and the fixes of F-7 changed the
scan stitch, the spare placement and the top's pin buffers. Every level was
built again from synthesis, one stage at a time in the working tree, with
the layout tool at 8 threads for the partitions and 4 for the top. Each
failure below was read from the stage reports or from a sign-off run with
``--only`` and fixed at its cause before the next build. The fixes landed
in commits f6f8712 (flow), bb47ea1 (RTL) and the commit of this record
(input buffers).

2. Failures and fixes
=====================

2.1 Outline
-----------

The floorplan sized each core from the synthesized area, and the new logic
widened the port to 106.110 um and the scheduler to 88.560 um. Since RTL
freeze the outlines are goals of the specification (at most 10,397 um2 and
5,568 um2), so each partition now fixes its core width at the freeze
outline and takes the utilization that follows: 49.5% of the port's core
at the floorplan, 53.4% after routing.

2.2 Output window of ``holds``
------------------------------

With the chains stitched per clock gate, hold repair put a buffer between a
``holds`` register and its output inverter, and the flow's window step
stopped: ``port_windows: holds[3] is not driven from a scan flop``. The step
now passes such buffers and sizes the register and the driver as before.
Sign-off then read the port at +11.2 ps setup and +9.6 ps hold.

2.3 Top pin buffers and the scheduler's ``fab_in`` hold
-------------------------------------------------------

With every die pin wired straight to a partition pin left unbuffered, the
top missed hold at the scheduler's ``fab_in`` inputs by 9.4 ps at FF::

  Startpoint: fab_in_data[115] (input port clocked by core_clk)
  Endpoint: u_sched (rising edge-triggered flip-flop clocked by core_clk)
                                -9.4   slack (VIOLATED)

The inputs kept their buffers, and only output pins went unbuffered. The
port and domain fields of each lane, which feed the arrival-order
registers, join ``fab_out_ready`` in the scheduler's input hold repair with
its own 30 ps margin. The unbuffered outputs later failed sign-off at the
top::

  fail port_buffers: 18 ports meet logic with no buffer or pad between: phy0_tx_data[89], ...

so every top pin has its buffer again, as at the first freeze.

2.4 Stale fast views
--------------------

The top's clock-tree stage read the partitions' fast views by content but
did not depend on them, so one top build used the fast views of the first
freeze. That build missed hold by 13.8 ps at the top and crashed the
sign-off timer on the scheduler's new ``fabric_error`` pins, which the old
typical view lacked. The stage now depends on the fast views.

2.5 Arrival order on the ``fab_in`` paths
-----------------------------------------

Flat timing across both levels then missed setup at SS on the key compare
of F-4, which ran from the ``fab_in`` fields through six gate levels into
``u_tx_xbar.older_q``, behind two hold buffers that the top added::

  Startpoint: fab_in_data[243] (input port clocked by core_clk)
  Endpoint: u_sched/u_tx_xbar.older_q[13]$_SDFF_PP0_
                              -34.8   slack (VIOLATED)

The compare now runs one cycle after beat 0 from registers (F-4b in the
design review), and the fields reach registers through at most four gate
levels.

2.6 Input buffer folded into logic
----------------------------------

The scheduler's sign-off then failed one electrical item::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: fab_in_valid[2]

Setup repair had folded the input buffer of ``fab_in_valid[2]`` into the
logic behind it. The place stage now holds the net between each input pin
and its buffer.

3. Results
==========

The table gives the figures of the build before the input-buffer fix, read
by the sign-off command with ``--only slack`` and by ``make flat-timing``.
The clean sign-off run of the final commit is recorded in
``runs/signoff-release.rst``.

===========================  ===============  ===============  ===============
Figure                       Port             Scheduler        Top
===========================  ===============  ===============  ===============
Setup, worst mode and corner +11.2 ps         +20.1 ps         +37.9 ps
Hold, worst mode and corner  +9.6 ps          +9.7 ps          +7.1 ps
Flat timing, both levels     --               --               setup +26.6 ps (SS), hold +4.5 ps (FF)
Release path, flat, SS       --               --               +148.8 ps
Routed cells                 24,759           18,635           16,721
===========================  ===============  ===============  ===============

4. Not checked
==============

These builds were not signed off whole. The clean run of the final commit
is the sign-off.
