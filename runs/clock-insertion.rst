.. ============================================================================
.. clock-insertion.rst : scheduler insertion delay matched to the port's
.. ============================================================================

==============================================
Scheduler insertion delay against the port's
==============================================

1. Method
=========

Paths between partitions see the difference of the two insertion delays as
skew, and the top leaves 20 ps for it, so the scheduler's mean clock arrival
is held within 10 ps of the port's. The scheduler has fewer sinks and a
shorter tree, 180 ps against about 240 ps in the port. A chain of BUFx4
stages between its clock pin and the root of its tree makes up the
difference in two steps:

* In the clock stage the chain grows until the scheduler's mean arrival at
  the slow corner is within half a stage of the port's, as the port's clock
  stage reports it (``flow/ctu_sched/clock.tcl``).
* In the routed round the port's final, extracted figure is read again. The
  chain gains or loses whole stages, then its buffers are resized until the
  estimate is within 5 ps (``flow/ctu_sched/eco.tcl``).

Both figures come from ``build/LEVEL/final.rpt`` (``clock_latency_slow_ps``
and ``clock_latency_fast_ps``), the mean arrival at the registers as the
port budgets count it.

2. Why the second step
======================

Estimates before routing miss the two trees by different amounts. With the
chain matched in the clock stage alone the two partitions ended 12.3 ps
apart on extracted wires:

=====================  ============  ==============  =============
Partition              Clock stage   Global route    Extracted
=====================  ============  ==============  =============
ctu_port               248.8         253.2           225.8
ctu_sched              243.6         251.0           238.1
=====================  ============  ==============  =============

One stage takes 39 ps, too coarse to close 12 ps, which the resizing
does.

3. Result
=========

The table gives the final insertion delays in ps, the mean arrival at the
registers, from each partition's own report (slow and fast corners) and from
the sign-off runs (each corner timed on its own).

=====================  ===========  ===========  ============  ============  ============
Partition              Own, SS      Own, FF      Sign-off SS   Sign-off TT   Sign-off FF
=====================  ===========  ===========  ============  ============  ============
ctu_port               243.2        133.0        242.5         172.1         133.1
ctu_sched              240.9        128.0        239.7         168.0         127.6
Difference             2.3          5.0          2.8           4.1           5.5
=====================  ===========  ===========  ============  ============  ============

In the last build the clock stage left the scheduler 30 ps above the port on
extracted wires. The routed round took one stage out and resized the other
two, and rerouted 43 nets with no violation left. The chain is matched at
SS, and the difference stays within 10 ps at the other corners. The
matching assumes that both partitions' clock pins are fed alike by the top.
