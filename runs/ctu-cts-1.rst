.. ============================================================================
.. ctu-cts-1.rst : first clock tree of the top on placed partitions
.. ============================================================================

==========================================
ctu-cts-1: top clock tree, trial
==========================================

The top's trees were built once on the placed top (ctu-place-4), with the
partitions' views still from their placed databases, and the port budgets
then counted from the mean arrival at the hub's registers.

.. code-block:: text

   [INFO CTS-0010]  Clock net "core_clk" has 1148 sinks.
   [INFO CTS-0018]     Created 85 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 37.
   [INFO CTS-0010]  Clock net "apb_pclk" has 91 sinks.
   [INFO CTS-0018]     Created 8 clock buffers.

=====================  ==============  ==============
Figure                 Placed          Tree built
=====================  ==============  ==============
Setup WNS (ps)         -139.3          -310.8
Setup TNS (ps)         -626.6          -83,230.9
Hold WNS (ps)          +30.3           -297.0
Top cells              14,941          19,304
=====================  ==============  ==============

The partitions' views have ideal clocks, so their registers see only the
top's latency to their clock pin, while the port budgets count from the
hub's registers at the end of a 37-level tree. The figures are therefore not
a measure of the top. The trees must be balanced to each partition's pin
plus its own insertion delay, which needs views from the partitions after
their own trees. The top-cts step is kept, and was not judged further.
