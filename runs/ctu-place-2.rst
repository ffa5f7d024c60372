.. ============================================================================
.. ctu-place-2.rst : first placed top, reset bound and scan ports
.. ============================================================================

=================================================
ctu-place-2 to 4: reset bound and far scan ports
=================================================

The first placed top (ctu-place-2) missed in two groups:

.. code-block:: text

   path delay | core_rst_n -> u_hub.u_regfile.u_counters.value[759] | -121.5
   core_clk   | u_port3 -> scan_out[14] (output port)             | -224.1
   core_clk   | u_port2 -> scan_out[9] (output port)              | -218.2

The reset paths pass the synchronizers' clear arcs into every register with a
synchronous reset. Those registers take the reset at their next edge or the
one after, so the bound on the reset inputs was set to two periods of the
faster clock in place of one (ctu-place-3). The synchronizers themselves keep
a recovery slack of more than 1.3 ns.

The remaining misses are the scan outputs of ``u_port2`` and ``u_port3``.
Their chains end at the east half of the strip and their pins stand on the
west edge, more than 500 um away, with 40% of the 1 ns functional period
left outside. ``repair_design`` left those wires as slew-limited repeater
strings, so the placement step now runs ``repair_timing -setup`` after it
(ctu-place-4).

===========================  ===========  ===========  ===========
Figure                       place-2      place-3      place-4
===========================  ===========  ===========  ===========
Setup WNS (ps)               -224.1       -363.5       -139.3
Setup TNS (ps)               -9,309.0     -1,553.5     -626.6
Failing endpoints            not counted  not counted  10
Top cells                    15,147       15,139       14,941
===========================  ===========  ===========  ===========

The ten endpoints that still miss are all scan outputs of the far ports in
the functional mode. They cannot meet while the scan pins stay on the west
edge, because the wire alone takes most of the 570 ps that the budget
leaves. The shift mode (10 ns) was not run at the top.
