.. ============================================================================
.. ctu-place-5.rst : new strip and scan pipeline flops
.. ============================================================================

==============================================
ctu-place-5: new strip and scan pipeline flops
==============================================

1. Change
=========

With four domains the partitions shrank to 102.222 x 92.880 um (port) and
79.758 x 57.780 um (scheduler), so the floorplan was taken again from
their abstracts. The die is now 525.744 x 105.300 um, a 5.0:1 strip, and
the hub region 79.920 x 32.424 um.

The previous top missed setup by 139 ps on the scan outputs of ``u_port2``
and ``u_port3`` in the functional mode. The scan stitch now puts a plain
flop on ``core_clk`` beside every partition scan pin that lies more than
200 um from its die pin, 32 flops in all (``u_port1`` to ``u_port3`` and
``u_sched``, inputs and outputs). With the threshold at 240 um ``u_port1``
kept no stage and its scan outputs met by only 25 ps:

.. code-block:: text

   scan_out[4] (output)                  570.0  544.8   25.2 (MET)
   scan_pipe_in_u_port3_0/D              944.9  897.2   47.7 (MET)
   u_port3/scan_in[0] (ctu_port)         709.8  150.4  559.4 (MET)

The second line shows that an input stage is needed as well: 400 ps of
input delay and 420 um of wire leave 48 ps, where the port's own 260 ps of
setup at ``scan_in`` would not fit.

2. Repair after legalization
============================

With all 32 stages the first placement missed by 58 ps on a hub chain
(``scan_out[22]``). Repair had met the path, but a repeater that it put over
``u_port1`` was legalized into the channel on the far side, 110 um away:

.. code-block:: text

   rebuffer6401/Y (BUFx2)   at x 113   then   load_slew6256/Y (BUFx12f) at x 223
   max_length6307/Y (BUFx2) 205.8 ps   at x 5
   max displacement          109.6 u

The placement step now repairs setup a second time after legalization and
legalizes again.

3. Results
==========

The figures at the slow corner with ideal clocks are given in the table
below. The partitions were placed views, so the top's timing is an
estimate.

============================  ==============  ==============  ==============
Figure                        ctu-place-4     One repair      Two repairs
============================  ==============  ==============  ==============
Setup WNS (ps)                -139.3          -57.9           +89.2
Setup TNS (ps)                -626.6          -57.9           0.0
Hold WNS (ps)                 +30.3           +26.3           +26.5
Top cells                     14,941          14,401          14,305
============================  ==============  ==============  ==============

The shift mode was not timed at placement.
