.. ============================================================================
.. eco-mbist.rst : MBIST checkerboard scramble, RTL and simulation
.. ============================================================================

=================================================
MBIST checkerboard scramble, RTL and simulation
=================================================

1. Cause
========

The queue macros swap each even/odd word pair in the upper half of the
array, so word ``2k`` lies in physical row ``2k+1`` there and the reverse.
The bank's data generator took the checkerboard row from address bit 0
alone. The MBIST simulation of the top (``eco/mbist_rows_tb.sv``) reads
every row of the 16 macros as it lies, through the row view that the macro
model gains with this change, once after the checkerboard write element and
once after the next element. With the frozen generator every macro holds
the same word in physical rows 63 and 64 in both passes, and the upper half
carries the checkerboard in the opposite phase to the lower half. The
engine still reports no miscompare, because the comparator expects exactly
what the generator wrote. The output of ``make eco-mbist-frozen``, with the
middle lines left out:

::

  mbist_rows: u_port0 bank 0 low, write pass: physical rows 63 and 64 both hold 5555555555555555, rows must alternate
  mbist_rows: u_port0 bank 0 high, write pass: physical rows 63 and 64 both hold 5555555555555555, rows must alternate
  ...
  mbist_rows: u_port3 bank 1 high, next pass: physical rows 63 and 64 both hold aaaaaaaaaaaaaaaa, rows must alternate
  mbist_rows: MBIST done without miscompare, MBIST reads 00000100
  mbist_rows: 32 of 32 macro checks failed, 32 ran
  eco-mbist-frozen: refused for physical rows 63 and 64 in both passes of all 16 macros

2. Fix
======

The generator takes the row from address bit 0 XOR address bit 6, which is
one gate in each bank's generator (``eco/rtl.patch``). The comparator uses
the same row, so a fault-free macro still passes. The macro model gains the
function ``physical_row`` (``eco/macro_model.patch``), which returns the word
stored in a physical row. ``rtl/`` and ``tb/`` stay as frozen.
``make eco-rtl`` copies both to ``build/eco/src`` and applies the two
patches there, and copies them to ``build/eco/frozen-src`` with the model
patch alone. A patch that does not apply exactly stops the target.

3. Result
=========

The table lists the simulations of the change with the commit and run of
each. The MBIST simulation runs are those of ``make eco-mbist`` and ``make
eco-mbist-frozen``, which every ``make signoff`` runs after the sign-off
waves. The first rows come from the commit that added the ECO. The rows
marked "tree after 7bb27f8" ran on an uncommitted working tree of that
time with five more testbench runs, from one copy of ``rtl/`` and ``tb/``,
and are kept for their finding only.

=======================  =====================  ===============================  ====================================
Run                      Commit and run         Sources                          Result
=======================  =====================  ===============================  ====================================
eco-mbist-frozen         7bb27f8, by hand       frozen generator, row view       32 of 32 checks fail, all at rows
                                                                                 63 and 64
eco-mbist                7bb27f8, by hand       both patches                     32 of 32 checks pass
bench, Verilator         7bb27f8, by hand       RTL of 04183fb, both patches     10 of 10 pass
bench, simulator         7bb27f8, by hand       RTL of 04183fb, both patches     10 of 10 pass
eco-bench, Verilator     tree after 7bb27f8     working tree, both patches       14 of 15 pass, ``link_up`` fails
bench, Verilator         tree after 7bb27f8     working tree, frozen             14 of 15 pass, ``link_up`` fails
eco-mbist-frozen         94427ae, clean run     frozen generator, row view       refused at rows 63 and 64 of all
                         of release 1.0                                          16 macros, both passes
eco-mbist                94427ae, clean run     both patches                     32 of 32 checks pass
                         of release 1.0
ctu_port_eco, ctu_eco    94427ae, clean run     patched RTL, routed ECO          SIGNOFF PASS, the whole testbench
                         of release 1.0         database                         on the patched sources included
eco-equiv, eco-flat      94427ae, clean run     ECO netlist and layout           pass; flat setup +28.0 ps (SS),
                         of release 1.0                                          hold +9.5 ps (FF)
=======================  =====================  ===============================  ====================================

The working tree's ``link_up`` run failed in the same way with and without
the patches, at its retrain step (``RETRAIN: the ports do not train``), so
the failure was not part of this change. In the clean run of release 1.0
every testbench run, ``link_up`` included, passed on the patched sources
(sign-off ``bench`` of ``ctu_port_eco`` and ``ctu_eco``). The
testbench's figures are the same on every source: 112.0 Gb/s a port, 8
cycles of enable latency and 4 of credit latency. Release 1.1 applies the
same script to its own routed port; its runs are in the record "Clean
sign-off run of release 1.1".

4. Not checked
==============

The row view follows the memory team's description of the word order. The
macro's layout is not part of the kit, so the order could not be read from
it, and the bit order inside a row is taken as the pin order. The MBIST
simulation runs on the RTL only, not on the ECO netlist; the netlist is
tied to that RTL by the ECO equivalence check and by sign-off's ``equiv``
and ``gatesim`` checks of ``ctu_port_eco``. The MBIST simulation reaches
inside the design, so it is not one of the sign-off testbench runs and does
not count toward coverage or mutants.
