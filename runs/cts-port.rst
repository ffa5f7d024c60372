.. ============================================================================
.. cts-port.rst : port clock tree, macro clocks and release registers
.. ============================================================================

=================================================
Port clock tree: macro clocks and release outputs
=================================================

1. Macro clock pins
===================

The clock stage takes the queue macros' clock pins off the clock net before
the tree is built and hangs them on the register tree afterwards, so that the
builder gives them no tree of their own. The first trial hung each macro on
the nearest leaf buffer. Each macro clock pin loads 25 fF, and two macros on
one BUFx6f leaf made its slew 173 ps at the registers it already drove:

::

  clkbuf_leaf_93_core_clk/Y (BUFx6f_ASAP7_75t_R)   19   62.8   173.0   90.8
  u_queue_ctrl.beat_valid[0]$_SDFF_PP0_/CLK              178.9   18.4   330.6
  slack (VIOLATED)                                                     -11.5

Each macro now gets a BUFx12f of its own, fed from the net that feeds the
nearest leaf buffer behind no clock gate, and is clocked like a leaf.

2. Release outputs
==================

``holds`` leaves the port with 120 ps inside it and must still arrive after
the hold check at the mean clock arrival. The 5% derates on a tree of about
250 ps take some 25 ps of the 120, and the worst path missed setup by 6.7 ps
with the register on an ordinary leaf. The registers behind ``holds`` are now
clocked from the net above their leaf buffer, and the inverter and register
in front of each pin are sized for the larger of the two slacks
(``flow/common/port_windows.tcl``). A buffer of their own between the two
levels was tried and was 4 ps worse, because a BUFx4 takes 47 ps at the slow
corner.

3. Tree depth
=============

Once the inner pins moved above the macro band (``route-port.rst``) the
same settings built an eight-level tree of 395 buffers with 293 ps of
insertion delay. Leaf clusters of 32 sinks within 60 um, in place of 24
within 40 um, give six levels. A BUFx16f root and a leaf slew of 50 ps were
tried beside it and left hold negative.

4. Results
==========

The table gives the port after the clock stage, on estimated wires, for
each step. Slack is the worst over both corners.

==========================  ========  ========  ========  ==========  ===========
Run                         WNS ps    TNS ps    Hold ps   Latency ps  Cell area
==========================  ========  ========  ========  ==========  ===========
Macros on a leaf            -11.5     -31.6     6.7       242.3       4185.7
Macro buffers               -6.7      -26.3     7.4       242.1       4157.0
Release registers           3.6       0.0       2.4       242.1       4145.4
Pins moved, 24 in 40 um     -2.5      -7.3      -2.2      292.8       4195.6
32 in 60 um                 2.4       0.0       0.2       237.1       --
==========================  ========  ========  ========  ==========  ===========

The window between setup and hold at ``holds`` stays narrow: on the final
layout the layout tool's timer reads -0.9 ps of setup and -0.1 ps of hold
there, while sign-off reads +29 ps and +9 ps for the whole port
(``signoff-ctu_port.txt``). The budget of 120 ps carries the port's own clock
OCV and the spread of the reference register, which sits behind a clock gate.
