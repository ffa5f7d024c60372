.. ============================================================================
.. place-dont-use.rst : dont-use cells from repair
.. ============================================================================

=================================
Dont-use cells brought by repair
=================================

1. Cause
========

Synthesis kept to the dont-use list, but the layout steps read none. Repair
in placement then sized cells down to the weak ``xp33`` variants that the
platform bars. The worst path of the port ran through two of them:

::

  _31078_/Y (NOR2xp33_ASAP7_75t_SL)        45.5
  _31136_/Y (INVxp33_ASAP7_75t_L)         109.1
  u_phy_rx.rx_training$_SDFF_PP0_/D       941.8
  slack (VIOLATED)                        -13.1

2. Fix
======

The dont-use list now stands once in the flow makefile and is read by every
layout stage as well as by synthesis, which adds the scan flops and the
larger clock gates to it.

3. Result
=========

The table compares the port before and after the fix, on the same RTL.

=============  ==========  ==========  ==============
Run            WNS (ps)    TNS (ps)    Barred cells
=============  ==========  ==========  ==============
Before         -13.1       -13.1       present
After          33.9        0.0         0
=============  ==========  ==========  ==============

The first clock tree trial (``cts-trial``) ran before this fix, so its
figures include barred cells. The second (``cts-second``) ran after it.
