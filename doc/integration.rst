.. ============================================================================
.. integration.rst : Incheon-CTU integration notes
.. ============================================================================

================================
Incheon-CTU integration notes
================================

1. Design
=========

Incheon-CTU is delivered as one hardened block, ``ctu``, a strip of about
5:1 that stands between the PHY row to the south and the fabric to the
north. Its behaviour at the pins is given in the Incheon-CTU interface
specification, and its structure in the Incheon-CTU implementation plan.
This document gives what the chip needs to place, connect, time and power
the block.

2. Views
========

``make views`` writes the hand-off views of every level into
``build/handoff/LEVEL/``. They are built from the committed sources and are
never committed themselves. The views of each level are listed in the table
below.

=====================  =====================================================
View                   Contents
=====================  =====================================================
``LEVEL.gds``          layout, partitions merged into the top
``LEVEL.lef``          abstract: outline, pins, blockages
``LEVEL_SS.lib``       timing view at SS, 0.63 V, 100 C
``LEVEL_TT.lib``       timing view at TT
``LEVEL_FF.lib``       timing view at FF, for hold
``LEVEL.v``            final netlist
``CORNER.spef``        extracted parasitics, one file a corner
``LEVEL.sdc``          constraints, both modes
=====================  =====================================================

Each timing view is written in a session with one corner loaded, from
constraints without a driving cell on the clock pin, so the fast view holds
the fast clock-to-output delays.

3. Placement
============

The PHY interfaces leave the south edge beneath each port in lane order, on
M5. Ports 2 and 3 are mirrored inside the block, so their lanes run in
mirrored order and the PHY row beneath them must be mirrored in the same
way. The fabric lanes and ``dom_en`` stand on the middle third of the north
edge, lanes in order, on M5 and M7. APB, ``irq``, clocks, resets and test
pins stand on the west edge. The block routes signals up to M7 and keeps M8
and M9 for its supply mesh. No chip-level wire may cross it below M8.

4. Clocks and timing
====================

``core_clk`` runs at 1.0 GHz and is also the PHY parallel clock. It must
reach the PHY and the fabric with the phase that the port budgets assume:
inputs are sampled and outputs launched at the mean clock arrival of the
block's registers. ``apb_pclk`` runs at 100 MHz and is asynchronous to
``core_clk``. The port budgets that the chip must meet are given in section 9
of the interface specification. In scan shift both clock pins carry
100 MHz, ``scan_en`` and ``test_mode`` are high, and the 23 chains run
between ``scan_in`` and ``scan_out`` (chain 20 on ``apb_pclk``).

``dom_en`` pulses cross the fabric to its clock gates within 550 ps of the
edge. The fabric must gate each user domain's clock with the pulse of that
domain, and must present the signals of a released cycle after it has taken
every beat of that cycle from ``fab_out``.

5. Power
========

The block has one supply pair, VDD and VSS at 0.7 V typical. Its M9 mesh is
fed at the bump sites that the floorplan step writes to
``signoff/ctu_power.toml``: each rail's bumps stand on a 40 um grid,
offset by half a pitch from the other rail's, with a row of each rail over
the queue macros along the south edge. The static drop inside the block is
held to 2.5% at the top level plus 0.5% inside each partition. The drop in
the chip's own supply network above the bumps is not part of this budget.

6. Reset and bring-up
=====================

``core_rst_n`` and ``apb_presetn`` are asserted asynchronously and released
synchronously inside the block. After a core reset every link retrains on
its own, and software must preset the cycle counters and set the active
domains before traffic is released (section 7 of the interface
specification). A core reset is a link-down event for every partner.

7. Status
=========

The figures of the latest runs and what is not yet signed off are listed in
the project's README and in ``signoff/pending``.
