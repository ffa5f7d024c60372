.. ============================================================================
.. ir-flat-port.rst : static drop with one port flat inside the top
.. ============================================================================

==========================================
Static drop with one port flat in the top
==========================================

1. Purpose
==========

The top's static drop (1.11% on VDD, 0.97% on VSS) is read with each
partition's M5 supply straps written to its abstract in pieces of 5.4 um.
With one pin shape a strap it read 4.2%. The argument for the pieces is
given in "Incheon-CTU top-level floorplan", section 5.2. A run with one
port analysed flat inside the top, its own grid and cells in place of the
abstract, would check that argument on the metal of both levels at once.

2. What was tried
=================

The drop check feeds a hardened block at its supply pins and spreads the
block's power, from the block's own run, over them. It has no mode that
opens a block and reads its cells and grid. A flat run therefore needs a
top database in which one port instance is replaced by the port's routed
cells, its M1 to M5 grid and its nets, mirrored for ``u_port2`` and
``u_port3``, with a netlist and an activity that match it. No such variant
was built. The merge of the port's layout into the top, and the power run
that its instances would need, did not fit the time given to this check.

3. Result
=========

The cross-check was not run, so the top's drop rests on the piece model
alone. The caveat that follows from it is stated in the plan: the pieces
take a partition's current as spread evenly along its straps, while a
port draws most of its current in the macro band along its south edge.
