.. ============================================================================
.. ctu-signoff-1.rst : sign-off of the routed top and flat timing
.. ============================================================================

==============================================
ctu-signoff-1: routed top and flat timing
==============================================

1. Runs
=======

The routed top was judged with ``signoff run signoff/ctu.toml --only
placement,macros,grid,routing,corners,parasitics,slack,clocks,electrical,
sdc,constrained,exceptions``, first on partition views from the partitions'
clock tree databases and then on views from their routed databases.

2. First run
============

Seven of twelve checks passed. The five failures were:

.. code-block:: text

   FAIL parasitics  2 of 18575 loaded nets have no or partial parasitics: clock_trunk_0, clock_trunk_1
   FAIL electrical  slew/func/SS: 11 pins over; worst u_port3/test_mode 0.5423 ns (at most 0.32)
   FAIL constrained 4 endpoints are unconstrained: u_sched/port_rx_beat_data[127], ...
   FAIL exceptions  set_max_delay at constraints/ctu.sdc:163, set_false_path at :164 have no reason
   FAIL sdc         irq: no [[timing.port]] gives output_ns; shift: phy, fab, apb, dom_en ports likewise

The trunk nets had the names of their buffers, which a SPEF name map reads
as pins, so the nets now have names of their own. ``test_mode`` and
``scan_en`` are held by case analysis, which kept port buffering and repair
off their nets across the whole strip. Both are now freed until the
electrical repair after placement. Bit 127 of each receive beat is a
constant of the port, and its view has no arc for it, so the top's SDC now
states the constant at the scheduler's four pins. The reset exceptions now
stand right under their comment.

3. Second run
=============

With the partitions' routed views ten of twelve checks passed: placement,
grid, parasitics, electrical, slack (42 items), corners, routing, macros,
clocks and exceptions.

.. code-block:: text

   figures: setup_slack_ns=0.036821 hold_slack_ns=0.006745 timed_endpoints=9536
   FAIL sdc         output_delay/func: irq: no [[timing.port]] gives output_ns
   FAIL constrained input_delay/shift: 1093 inputs have no set_input_delay

For this run the SDC had dropped the PHY, fabric and APB budgets in shift,
which the ``sdc`` check had refused in the first run. The ports were then
unconstrained in shift, so the budgets were put back for both modes. A run
of ``sdc``, ``constrained`` and ``exceptions`` on the same layout then
passed the last two:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  sdc          18 of 21 items passed
         fail output_delay/func: irq: no [[timing.port]] gives output_ns
         fail input_delay/shift: apb_paddr[0], ... fab_in_data[0], ... phy0_rx_data[0], ...
         fail output_delay/shift: apb_prdata[0], ... dom_en[0], ... fab_in_ready[0], ...

Both remaining failures come from the specification's limits. Its port
entries for the PHY, fabric, ``dom_en`` and APB pins hold in the func mode
only, and ``irq`` is in none of them, while the interface specification
gives it the APB budget of 5 ns. The check can pass only once the limits
name ``shift`` for these entries and add ``irq``.

The same twelve checks on the final top, on views from the partitions'
latest routed databases, passed eleven and failed only ``sdc`` on the same
three items:

.. code-block:: text

   figures: setup_slack_ns=0.000728 hold_slack_ns=0.01362 timed_endpoints=11698
   SIGNOFF FAIL ctu (not signed off): 11 passed; failed: sdc

Setup holds by 0.7 ps there, against +7.2 ps on the flow's own extraction.

4. Flat timing
==============

``make -f flow/top.mk flat-timing`` read the routed netlists of the top and
both partitions with their extracted parasitics, one session per corner
and mode. It was run on two sets of partition databases, the second after
the partitions' insertion delays had been matched. Every session passed,
with every loaded net annotated. The figures of the second set are given in
the table below, with the first set's in parentheses.

=======  ======  =====================  =====================  ========================
Corner   Mode    Setup WNS (ps)         Hold WNS (ps)          Release decision, setup
=======  ======  =====================  =====================  ========================
SS       func    +2.6 (+29.7)           +15.7 (+9.7)           +210.2 (+220.9)
TT       func    +166.9 (+198.7)        +13.1 (+3.7)           +452.5 (+453.8)
FF       func    +255.3 (+266.3)        +8.5 (+0.7)            +585.6 (+584.1)
SS       shift   +4,483 (+5,501)        +15.7 (+23.1)          --
TT       shift   +4,653 (+5,643)        +13.1 (+14.5)          --
FF       shift   +4,733 (+5,726)        +8.5 (+9.6)            --
=======  ======  =====================  =====================  ========================

The worst release path runs from ``u_port3/u_queue_ctrl.holds[1]`` to
``u_sched/u_release.decision_q[2]``. The worst setup path of the second set
runs from ``fab_out_ready[3]`` into the scheduler, through two hold buffers
that the top added on the input:

.. code-block:: text

                      646.1  646.1   clock network delay (propagated)
                      450.0 1096.1 ^ input external delay
     1    1.2   15.0   30.5 1131.5 ^ hold7349/Y (BUFx2_ASAP7_75t_R)
     1    1.0    7.4   15.0 1146.5 ^ input567/Y (BUFx6f_ASAP7_75t_SL)
     1    5.5   31.3   41.0 1187.6 ^ hold9396/Y (BUFx4_ASAP7_75t_R)
                      580.1 1580.1   clock network delay (propagated)
                               2.6   slack (MET)

5. Not checked
==============

Antennas, IR drop, power, DRC and LVS of the merged GDS were not run, and
neither were the function, equivalence and crossing checks of the top.
