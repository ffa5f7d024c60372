.. ============================================================================
.. cell-growth.rst : cell growth after synthesis by class
.. ============================================================================

=================================
Cell growth after synthesis
=================================

1. Counts
=========

Each level grew after synthesis, by 26% in the port, 42% in the scheduler
and 85% at the top. The cells of each routed layout (``final.def`` of the
layouts built by commit d42eb53) and of its synthesized netlist were
counted by class with ``scripts/cell_classes.tcl``, which sorts cells by
master and by the instance names that the flow and the layout tool give
them. The table below gives the result. Rows that synthesis cannot write
are zero before layout. Flops are counted once, because the floorplan swaps
each synthesized flop for its scan twin, and the top's eight reset
synchronizer flops (no scan twin) are included in the flop row. Rebuilt
logic is logic that setup repair wrote anew in place of synthesized gates,
so it belongs with the logic row.

================================  ===============  ===============  ===============
Class                             Port             Scheduler        Top
================================  ===============  ===============  ===============
Logic, synthesized                14,192           8,390            6,932
Logic, routed (rebuilt)           13,228 (1,060)   8,268 (78)       6,808 (164)
Flops                             5,732            3,922            1,214
Clock gates                       317              468              19
Clock buffers and inverters       245              59               112
Hold buffers                      2,837            3,560            1,591
Setup repair buffers              1,378            685              2,499
Slew and wire length repair       5                1                455
Port buffers                      286              1,118            2,156
Scan pipeline flops               0                0                32
Spare cells                       62               31               31
Tie cells (synthesized)           267 (2)          12 (1)           5 (2)
Synthesized cells                 20,243           12,781           8,167
Routed cells                      25,417           18,202           15,086
Growth                            +5,174 (+26%)    +5,421 (+42%)    +6,919 (+85%)
Taps and end caps, apart          1,781            829              4,881
================================  ===============  ===============  ===============

The counts leave out taps, fill, the 16 macros and the five partitions at
the top. With the macros and partitions the total over all levels is the
134,977 that ``make check-targets`` reports, and without them 134,956.
Logic changed by less than 1% at every level, so the growth is buffers and
repair cells, and the hold buffers are the largest class below the top.

2. Causes
=========

2.1 Hold buffers
----------------

The script follows every chain of hold buffers to the pins that it feeds,
and back to where it starts. The table below gives the buffers by the kind
of end.

==============================  ==========  ==========  ==========
End of the chain                Port        Scheduler   Top
==============================  ==========  ==========  ==========
Scan input (SI) of a flop       1,133       197         95
Data input of a flop            937         2,815       91
Logic input                     656         548         722
Macro or partition input        61          --          420
Output port                     --          --          263
Several kinds                   50          --          --
==============================  ==========  ==========  ==========

In the port, 40% of the hold buffers stand in the scan chains. A chain is
stitched by location, so consecutive flops often sit behind different clock
gates. Of the 2,866 shift steps between flops of two different gates, 881
needed hold buffers (991 buffers), against 61 of the 2,503 steps between
flops of the same gate (65 buffers). A gate's branch of the tree arrives
later or earlier than its neighbour's by more than the few picoseconds
that a short Q to SI wire gives. The clock tree step reported it as follows.

::

  [WARNING CTS-0927] core_clk reaches a clock gate or divider 128.8 ps before its last register.
  [INFO RSZ-0046] Found 1721 endpoints with hold violations.
      0 |  0 |    0 | 0 | +0.0% | -44.693 | -7603.896 | u_tx.g_buffer\[0\].g_beat\[1\].signals\[83\]$_DFF_P_/SI
  [INFO RSZ-0032] Inserted 1701 hold buffers.

The port inserted 1,816 hold buffers at the clock tree, 990 at the route
and 31 in the ECO round. Of the route's, 570 come from the repair with the
10 ps margin on extracted wires, and 420 from the second call with a margin
of 0, in which the layout tool pads ends that meet hold narrowly
(``RSZ-9495``, 1,910 ends) for coupling and variation.

In the scheduler, 1,176 of the 2,069 hold chains start at an input port.
The partition SDC gives every input a minimum input delay of 0 from the
mean clock arrival, so every input register whose clock comes later than
the mean is padded by that difference, plus the 8 ps uncertainty and the
10 ps margin. The real earliest arrival from another partition is at least
a register's clock to output delay and one buffer, because every partition
output is driven that way. The port has 307 such chains. At the top, 430
chains start at die pins and 625 at partition outputs (415 from the
scheduler, 210 from ports), where the partitions' views give the earliest
output time.

2.2 Top-level buffers
---------------------

The top's setup repair added 2,499 buffers, mostly ``BUFx2`` to ``BUFx8``
on the wires between the partitions and the hub, and the slew and length
repair 455 more (416 ``load_slew`` and 39 ``max_length``). These are the
repeaters on the top-level wires. No top-level cell can stand over a
partition, so a repeater on a far port's wire is legalized into a channel
and placement repairs setup a second time (Incheon-CTU top-level
floorplan, section 4).

The 2,156 port buffers of the top are the input and output buffers that
placement puts on every die pin (``flow/ctu/place.tcl``, line 35). The PHY
pins (1,040) and the fabric and enable pins (1,044) are wired straight to
the partition pin beneath them, within a channel of 6 um, and the
partition already buffers that pin, so a second buffer at the die pin adds
delay and no drive. In the scheduler the 1,118 port buffers are the input
buffers of placement (``flow/common/place_stage.tcl``, line 43).

2.3 Other classes
-----------------

The clock trees are not over-built: 241 buffers for 5,732 sinks in the
port (depth 5, skew 16.7 ps at the tree step), 57 for 3,922 in the
scheduler, and at the top 105 tree buffers, the root, two trunk repeaters
and four balance buffers. The 259 tie cells in the port hold the write mask
pins of the four macros (one tie per pin, 256 pins). The spare cells are
the planned clusters.

3. Proposed flow changes
========================

The table below lists, for each large class, whether it can be avoided at
its cause, the change and its expected effect. Only the first change was
run.

=====================  ================================================  ===================  =================
Class                  Change                                            Expected effect      Status
=====================  ================================================  ===================  =================
Port SI hold           ``flow/common/scan_stitch.tcl``, Order: stitch    -940 port,           routed, see 4
                       the flops of one clock gate together inside       about -100 sched.
                       each band, groups in snake order                  and top
Input hold             partition SDCs: minimum input delay on            about -2,000 sched., not run
                       partition inputs from the earliest register       -400 port
                       and buffer, less the 20 ps partition skew;
                       fabric and die inputs keep 0
Route padding          ``flow/common/route_stage.tcl`` line 47 and       about -420 port      not run
                       ``flow/common/cts_stage.tcl`` line 182: add
                       ``-hold_missed_only`` to the margin 0 call,
                       which is there for the window ends only
Top port buffers       ``flow/ctu/place.tcl`` line 35: remove the        about -2,080 top     not run
                       buffers on die pins wired to a partition pin
                       (``remove_buffers`` on those instances)
Top repeaters          not avoidable at their cause: the channels        --                   --
                       leave no closer place
=====================  ================================================  ===================  =================

The changes to the minimum input delay and to the die pin buffers move
margin that flat timing then holds: hold across both levels must stay
positive at FF with the real launching registers, and the PHY and fabric
budgets at the die pins stay as they are. The sum of the expected effects
is about 5,800 cells, or 4% of the total, which is not enough to reach
112,000 on its own.

4. Trial: stitching by clock gate
=================================

The port was placed, given its clock tree and routed again from the same
synthesized netlist and floorplan, with the chains ordered by clock gate
inside each band (a private build, 4 threads against the 8 of the
reference). The stage reports and the class counts of ``cts.def`` and
``routed.def`` give the figures below.

==============================  ==============  ==============  ==============  ==============
Figure (port)                   Tree, before    Tree, after     Routed, before  Routed, after
==============================  ==============  ==============  ==============  ==============
Cells                           24,382          23,381          25,385          23,962
Hold buffers                    1,816           1,023           2,806           1,595
Hold buffers on SI              704             75              1,109           170
Cell area (um2)                 4,208.8         4,118.4         4,283.7         4,175.3
Utilization                     52.90%          52.02%          53.64%          52.58%
Setup WNS (ps)                  +5.7            -3.3            +5.8            -4.0
Hold WNS (ps)                   +5.3            -3.4            +4.7            -2.0
Router violations               --              --              0               0
==============================  ==============  ==============  ==============  ==============

The hold buffers on the scan inputs fell by 85% after routing, and the
routed port by 1,423 cells. The setup and hold misses are both on the
``holds`` outputs, whose window between the 880 ps output budget and hold
is a few picoseconds wide and is sized by the flow's window step, which
left them short on this tree:

::

  Endpoint: holds[1] (output port clocked by core_clk)
                              -4.0   slack (VIOLATED)

The clock tree runs in ``runs/README.rst`` ended between -11.5 and +5.7 ps
on these ports, and the ECO round sizes them once more, but this trial
stops before it, so the change is not proven on timing. Part of the
difference in cells (rebuilt logic fell from 1,060 to 231) comes from the
other thread count, not from the stitching.

5. Rebuild with the fixes
=========================

Two causes were taken on in commit f6f8712: the scan chains are stitched
per clock gate inside each band, and a top output pin wired straight to a
partition pin got no buffer. The top's input pins kept theirs, because
without them the scheduler's ``fab_in`` inputs missed hold by 9.4 ps at FF.
The unbuffered outputs then failed sign-off's ``port_buffers`` item at 18
pins whose partition driver is logic, so every top pin has its buffer
again; the stitching stays. The minimum input delay of zero is the specification's
port budget and stays, so its hold padding stays too, and the margin-0
hold pass was left as it is, since its padding guards the narrow
``holds`` window. The table gives the routed classes of the rebuild
(``make cell-classes`` on the layouts of commit f6f8712, which also carry
the RTL of the review's findings).

========================================  ========  ==========  ========
Class, routed                             Port      Scheduler   Top
========================================  ========  ==========  ========
Synthesized                               20,623    13,505      9,143
Logic and logic rebuilt by repair         14,413    8,804       7,791
Flops and clock gates                     6,082     4,610       1,369
Clock buffers and inverters               344       70          140
Hold buffers                              1,693     3,320       2,149
Setup repair buffers and inverters        1,610     668         3,513
Slew, capacitance and wire repair         2         3           560
Port buffers                              286       1,112       1,131
Scan pipeline flops, spares, tie cells    329       48          68
Routed, without taps and fill             24,759    18,635      16,721
Growth                                    1.201     1.380       1.829
========================================  ========  ==========  ========

The port's hold buffers fell from 2,837 to 1,693 and its routed count from
25,417 to 24,759, about 2,600 cells over the four copies, with the new RTL
in. The top's port buffers fell from 2,156 to 1,131 in this build, but the
buffers came back with the fix above, and the top's hold and setup repair
grew with the four new 32-bit counters of the hub and with the scheduler's
arrival-order registers on the ``fab_in`` fields. The planned size of the
implementation plan, section 4.1, follows from the final build.

6. Not checked
==============

The trial did not go through the ECO round, sign-off or the scan shift
simulation, and its ``holds`` window misses stand. The other changes were
not run, so their effects
are estimates from the counts above. The reference and the trial ran at
different thread counts, so the runs do not repeat exactly.
