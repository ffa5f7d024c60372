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

The table lists the simulations of the change. The MBIST simulation runs
are those of ``make eco-mbist`` and ``make eco-mbist-frozen``. The testbench
ran twice: on the committed sources with both patches, and on a later
working tree with five more testbench runs, once patched (``make
eco-bench``) and once as frozen, from one copy of ``rtl/`` and ``tb/``.

=======================  =====================  ===============================  ====================================
Run                      Commit                 Sources                          Result
=======================  =====================  ===============================  ====================================
eco-mbist-frozen         (integrator fills in)  frozen generator, row view       32 of 32 checks fail, all at rows
                                                                                 63 and 64
eco-mbist                (integrator fills in)  both patches                     32 of 32 checks pass
bench, Verilator         (integrator fills in)  04183fb, both patches            10 of 10 pass
bench, simulator         (integrator fills in)  04183fb, both patches            10 of 10 pass
eco-bench, Verilator     (integrator fills in)  working tree, both patches       14 of 15 pass, ``link_up`` fails
bench, Verilator         (integrator fills in)  working tree, frozen             14 of 15 pass, ``link_up`` fails
eco-bench, simulator     (integrator fills in)  working tree, both patches       14 of 15 end in BENCH PASS,
                                                                                 ``link_up`` fails
bench, simulator         (integrator fills in)  working tree, frozen             14 of 15 end in BENCH PASS,
                                                                                 ``link_up`` fails
=======================  =====================  ===============================  ====================================

The working tree's ``link_up`` run fails in the same way with and without
the patches, at its retrain step (``RETRAIN: the ports do not train``), so
the failure is not part of this change. In the simulator the testbench's
verdict rule marked all 15 runs of that tree failed, on both sources,
because the simulator's closing summary line now follows ``BENCH PASS``.
The counts above are read from the logs. The testbench's figures are the
same on every source: 112.0 Gb/s a port, 8 cycles of enable latency and 4
of credit latency.

4. Not checked
==============

The row view follows the memory team's description of the word order. The
macro's layout is not part of the kit, so the order could not be read from
it, and the bit order inside a row is taken as the pin order. The MBIST
simulation runs on the RTL only. The netlist of the changed port, its
layout and its sign-off are recorded with the layout change. The MBIST
simulation reaches inside the design, so it is not one of the sign-off
testbench runs and does not count toward coverage or mutants.
