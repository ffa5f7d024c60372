.. ============================================================================
.. eco-port.rst : MBIST row scramble ECO on the routed port
.. ============================================================================

=====================================
MBIST row scramble ECO on the port
=====================================

1. Change
=========

The queue macros swap each even/odd word pair in the upper half of the
array, so the checkerboard row of ``ctu_mbist_bank`` becomes
``mbist_address[0] ^ mbist_address[6]``. The RTL change is kept as a patch
under ``eco/`` and applied to a copy. The layout change is made by
``eco/port_eco.tcl`` on the routed database of the frozen port
(``build/ctu_port/final.odb``), whose two spare clusters stand beside the
MBIST data generator, and the top is reassembled from its own frozen layout
with the new port master (``make eco-port eco-views eco-top eco-equiv``).

The script traces the row logic by function. It follows each address bit
from its register through buffers and inverters, takes the combinational
fan-in of each bank's ``compare_row`` register and of its two macros'
``wdata_in`` pins, and moves only those gate inputs of that fan-in which
read bit 0. The macros' address pins keep the plain bit. The sink pins
found on the frozen port are listed in the table below.

===========  ===============  ================  ===================================
Gate         Cell             Sink pins         Role
===========  ===============  ================  ===================================
``_32174_``  AO32x1           A2, A3            bank 0 ``compare_row`` input
``_32177_``  AO32x1           A2, A3            bank 1 ``compare_row`` input
``_22283_``  AO332x1          A2, A3, B2        background, shared by both banks
``_22287_``  AND2x2           B                 background, shared by both banks
===========  ===============  ================  ===================================

2. Spares
=========

Each group of sinks (one bank's, or those shared by both banks) takes the
cluster nearest to the sinks, and within it the free XOR2 nearest to them.
An XOR2 of two inputs of equal polarity gives the row, and of opposite
polarity its inverse, so no inverter is needed. Both ``compare_row`` gates
lie at about (49.5, 13.8) um and are nearest to cluster 1 at (52.4, 26.7)
um, so they share one spare. The background gates lie at about (48.5, 40.3)
um and are nearest to cluster 0 at (44.7, 27.8) um.

Every spare is first wired where it stands, and only the nets whose pins
changed are routed again. A spare is moved beside its sinks only when the
worst setup path through its sinks keeps less than 10 ps at SS on
global-route parasitics. The spares, the slack that each kept in place and
the resulting decision are given in the table below.

==============  =======  =========================================  ============  =====
Spare           Cluster  Drives                                     Slack, SS     Moved
==============  =======  =========================================  ============  =====
``spare_1_20``  1        row, both ``compare_row`` gates            503.2 ps      no
``spare_0_23``  0        inverse row, ``_22283_`` A2 and A3,        91.9 ps       no
                         ``_22287_`` B
``spare_0_22``  0        row, ``_22283_`` B2                        139.0 ps      no
==============  =======  =========================================  ============  =====

No spare moved, so the change is metal-only. No cell is added, resized or
moved, and the fill stays as it was. Nine nets were routed again, exactly
those whose pins changed: the three row nets, ``_02424_``, ``_06355_`` and
``net1149`` (bit 0), ``_06464_`` (bit 6) and both clusters' tie nets. Their
wires changed on M1 to M5 and on VIA12 to VIA45, and the router left no
violation.

3. Results
==========

The ECO stage's own figures, on extracted wires with the flow's two-corner
timer, are given in the table below for the frozen port and the ECO port.

=========  ====================  =============  =============  ===============  ==================  =======================
Layout     Setup WNS, SS         Hold WNS, FF   Row slack, SS  Cells added /    Nets rerouted       Commit
                                                               resized / moved
=========  ====================  =============  =============  ===============  ==================  =======================
Frozen     -1.2 ps               3.4 ps         171.7 ps       --               --                  (integrator fills in)
ECO        -1.2 ps               3.4 ps         116.4 ps       0 / 0 / 0        9                   (integrator fills in)
=========  ====================  =============  =============  ===============  ==================  =======================

The setup WNS of -1.2 ps is the frozen port's own, on a path away from the
row logic, and the ECO leaves it as it is. The worst path through the row
gates loses 55 ps of slack, because it now starts at address bit 6 and
passes the XOR2, and keeps 116.4 ps.

The abstract of the new port equals the frozen one byte for byte, so the
top's DEF, netlist and SPEF are taken over unchanged and only the port's GDS
is merged anew into ``build/eco/ctu/final.gds``.

4. Equivalence and sign-off
===========================

``make eco-equiv`` proved the ECO's netlist equal to the patched RTL with
the project's equivalence rule. The rule keeps its result until the result
file is removed, so the result of an earlier ECO layout was removed first.

The sign-off checks of the layout were run alone (``--only
frozen,equiv,slack,routing,drc``, into its own folder). All five passed,
and their verdicts are given in the table below.

=========  ========  =====================================================
Check      Verdict   Items and figures
=========  ========  =====================================================
frozen     PASS      7 of 7, with base layers and placement held
equiv      PASS      6 of 6, compared with ``scan_en`` at 0
slack      PASS      36 of 36, setup 11.2 ps (func SS), hold 9.6 ps (FF)
routing    PASS      6 of 6
drc        PASS      3 of 3, on 36 of the die's 110 windows
=========  ========  =====================================================

The run ended as follows:

::

  SIGNOFF PARTIAL ctu_port_eco (not signed off): 5 passed; not run: lock, design, bench, ...

The worst setup path at func SS runs from the input ``pop_domain[2]`` to
``u_queue_ctrl.read_cycle[3][4]``, away from the row logic, and no row net
appears in the worst paths. The sign-off timer's worst slacks for each mode
and corner are given in the table below, with the frozen port's from a
``--only slack`` run of its own configuration.

=================  ==================  ==================
Mode and corner    Setup, frozen/ECO   Hold, frozen/ECO
=================  ==================  ==================
func SS            11.2 / 11.2 ps      18.3 / 18.3 ps
func TT            49.3 / 49.3 ps      14.7 / 14.7 ps
func FF            58.4 / 58.7 ps      9.6 / 9.6 ps
shift SS           30.7 / 30.8 ps      18.3 / 18.3 ps
=================  ==================  ==================

5. Checks of the flow
=====================

The move step was run once with a margin of 200 ps on the same start. It
moved ``spare_0_23`` and ``spare_0_22`` about 11 um north, beside the
background gates, kept ``spare_1_20`` in place, and reported two moved
cells and a change that is not metal-only. The router left no violation,
and one more net (``net1909``) beside the moved cells was routed again.

6. Not checked
==============

The whole sign-off runs of ``ctu_port_eco`` and ``ctu_eco`` were not made
with this layout, so the function group (bench, rtl, gatesim, coverage,
mutants) and the record are unchecked. The flat timing of the reassembled
top (``make eco-flat``) was not run again, and the MBIST simulation of the
physical rows simulates the RTL only. The DRC deck ran on 36 of the die's
110 windows, and the markers of the 10 rules that stock blocks also break
were not judged.
