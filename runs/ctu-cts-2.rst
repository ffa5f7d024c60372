.. ============================================================================
.. ctu-cts-2.rst : clock trunk and partition balance
.. ============================================================================

============================================
ctu-cts-2: clock trunk and partition balance
============================================

1. Trunk and tree
=================

``core_clk`` now runs from the west pin through one ``BUFx12`` in each
channel that it crosses to a ``BUFx16f`` root at the top of the hub region,
and the tree builder builds the tree on the root's net. The partitions'
views carry their own insertion delay, and the builder balanced each
partition's latest register (the view's longest clock path) against the
hub's registers. Paths between the levels see the partition's mean latency,
which is shorter, so the partitions' registers ended up 16 to 33 ps early
and 17.6 ps apart:

.. code-block:: text

   instance  before_ps  hub_ps      (pin arrival + mean latency, SS, estimated)
   u_port0       695.3   711.4
   u_port1       690.3   711.4
   u_port2       684.4   711.4
   u_port3       695.6   711.4
   u_sched       678.0   711.4

2. Balance
==========

After the tree each partition pin gets delay buffers until its arrival plus
the partition's mean latency, from the partition's own report, comes
closest to the hub's mean arrival at the slow corner. A single buffer into a
port's clock pin (9.9 fF) adds 25 to 50 ps, so a fixed cell overshot: one
``BUFx2`` left 42.7 ps between the levels and one ``BUFx8`` 32.1 ps after
extraction. Every size is now tried at each step and the best kept.

3. Results
==========

The skew between the levels is the spread of the partitions' totals and
the hub's mean arrival. The table gives it after extraction of the routed
top, with the partitions' routed views.

=====================================  ===========  ===========  ===========
Figure                                 BUFx2 only   BUFx8 only   Best size
=====================================  ===========  ===========  ===========
Spread between partitions, SS (ps)     32.1         32.0         3.5
Spread with the hub, SS (ps)           42.7         32.1         19.4
Spread with the hub, FF (ps)           21.6         17.3         12.5
Delay buffers                          5            4            5
=====================================  ===========  ===========  ===========

The estimate at the tree put the totals within 10.4 ps of each other. After
extraction the hub's registers come 16 to 19 ps ahead of the partitions',
because the placement estimate prices the long partition branches higher
than extraction does.

Once the partitions' own mean latencies matched within 1.3 ps, the tree
builder left the levels 12.9 ps apart at SS after extraction (6.4 ps
between the partitions), and the balance added no buffer.
